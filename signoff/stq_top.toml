include = "signoff/stq_top.limits.toml"
design = "design.json"

# the bank's abstract views, as the flow writes them; -D bank_views=FOLDER reads others
[vars]
bank_views = "build/stq_bank/abstract"

[files]
synth = "build/stq_top/synth/synth.v"
def = "build/stq_top/final/final.def"
gds = "build/stq_top/final/final.gds"

# register files inside the banks
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# hardened bank partition, eight copies
[[macro]]
name = "stq_bank"
lef = "$bank_views/stq_bank.lef"
gds = "build/stq_bank/final/final.gds"
lib = { slow = "$bank_views/stq_bank_slow.lib", typical = "$bank_views/stq_bank_typical.lib", fast = "$bank_views/stq_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/stq_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/stq_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain wiring are added in the layout; the RTL declares the scan ports and ties the outputs low"

# register port: request level into clk
[[crossing]]
scheme = "synchroniser"
from = ["rp_req"]
modes = ["func"]
reason = "the request level of the four-phase register port, asynchronous to clk, passes a two-flop synchroniser"

# register port: acknowledge level back into rp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level*"]
modes = ["func"]
reason = "the acknowledge level goes back to rp_clk through a two-flop synchroniser"

# register port: write enable, address and data captured in clk
[[crossing]]
scheme = "qualified"
from = ["rp_we", "rp_addr", "rp_wdata"]
modes = ["func"]
reason = "the requester holds them while rp_req is high, and clk registers take them once, as the synchronised request rises"

# register port: held read word captured in rp_clk
[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold*"]
modes = ["func"]
reason = "the read word is held from before the acknowledge level rises, and rp_clk registers take it as the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input is sampled by one two-flop synchroniser in each clock domain"

# In shift the chains pass through the synchronisers' stages, and scan_en is free, so the structure rules of the
# functional mode do not hold; the crossings are then the same wires, idle while the chains shift.
[[crossing]]
scheme = "other"
from = ["rp_req", "rp_we", "rp_addr", "rp_wdata", "u_regs.ack_level*", "u_regs.read_hold*", "rst_n"]
modes = ["shift"]
reason = "scan shift runs the chains through the synchronisers with scan_en free; the register port and reset are idle then"
