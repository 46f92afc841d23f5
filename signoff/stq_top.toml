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

# Supply bumps: each rail on a 50 um grid, the rails offset by half a pitch; a bump feeds its rail's M9 straps
# at four points each under its 16 um pad. The floorplan writes these points (make stq_top-sources).
[power]
sources.VDD = [
  ["M9", 29.600, 19.000],
  ["M9", 29.600, 23.000],
  ["M9", 29.600, 27.000],
  ["M9", 29.600, 31.000],
  ["M9", 23.200, 19.000],
  ["M9", 23.200, 23.000],
  ["M9", 23.200, 27.000],
  ["M9", 23.200, 31.000],
  ["M9", 80.800, 19.000],
  ["M9", 80.800, 23.000],
  ["M9", 80.800, 27.000],
  ["M9", 80.800, 31.000],
  ["M9", 74.400, 19.000],
  ["M9", 74.400, 23.000],
  ["M9", 74.400, 27.000],
  ["M9", 74.400, 31.000],
  ["M9", 68.000, 19.000],
  ["M9", 68.000, 23.000],
  ["M9", 68.000, 27.000],
  ["M9", 68.000, 31.000],
  ["M9", 132.000, 19.000],
  ["M9", 132.000, 23.000],
  ["M9", 132.000, 27.000],
  ["M9", 132.000, 31.000],
  ["M9", 125.600, 19.000],
  ["M9", 125.600, 23.000],
  ["M9", 125.600, 27.000],
  ["M9", 125.600, 31.000],
  ["M9", 119.200, 19.000],
  ["M9", 119.200, 23.000],
  ["M9", 119.200, 27.000],
  ["M9", 119.200, 31.000],
  ["M9", 176.800, 19.000],
  ["M9", 176.800, 23.000],
  ["M9", 176.800, 27.000],
  ["M9", 176.800, 31.000],
  ["M9", 170.400, 19.000],
  ["M9", 170.400, 23.000],
  ["M9", 170.400, 27.000],
  ["M9", 170.400, 31.000],
  ["M9", 228.000, 19.000],
  ["M9", 228.000, 23.000],
  ["M9", 228.000, 27.000],
  ["M9", 228.000, 31.000],
  ["M9", 221.600, 19.000],
  ["M9", 221.600, 23.000],
  ["M9", 221.600, 27.000],
  ["M9", 221.600, 31.000],
  ["M9", 279.200, 19.000],
  ["M9", 279.200, 23.000],
  ["M9", 279.200, 27.000],
  ["M9", 279.200, 31.000],
  ["M9", 272.800, 19.000],
  ["M9", 272.800, 23.000],
  ["M9", 272.800, 27.000],
  ["M9", 272.800, 31.000],
  ["M9", 330.400, 19.000],
  ["M9", 330.400, 23.000],
  ["M9", 330.400, 27.000],
  ["M9", 330.400, 31.000],
  ["M9", 324.000, 19.000],
  ["M9", 324.000, 23.000],
  ["M9", 324.000, 27.000],
  ["M9", 324.000, 31.000],
  ["M9", 381.600, 19.000],
  ["M9", 381.600, 23.000],
  ["M9", 381.600, 27.000],
  ["M9", 381.600, 31.000],
  ["M9", 375.200, 19.000],
  ["M9", 375.200, 23.000],
  ["M9", 375.200, 27.000],
  ["M9", 375.200, 31.000],
  ["M9", 368.800, 19.000],
  ["M9", 368.800, 23.000],
  ["M9", 368.800, 27.000],
  ["M9", 368.800, 31.000],
  ["M9", 426.400, 19.000],
  ["M9", 426.400, 23.000],
  ["M9", 426.400, 27.000],
  ["M9", 426.400, 31.000],
  ["M9", 420.000, 19.000],
  ["M9", 420.000, 23.000],
  ["M9", 420.000, 27.000],
  ["M9", 420.000, 31.000],
  ["M9", 477.600, 19.000],
  ["M9", 477.600, 23.000],
  ["M9", 477.600, 27.000],
  ["M9", 477.600, 31.000],
  ["M9", 471.200, 19.000],
  ["M9", 471.200, 23.000],
  ["M9", 471.200, 27.000],
  ["M9", 471.200, 31.000],
  ["M9", 29.600, 69.000],
  ["M9", 29.600, 73.000],
  ["M9", 29.600, 77.000],
  ["M9", 29.600, 81.000],
  ["M9", 23.200, 69.000],
  ["M9", 23.200, 73.000],
  ["M9", 23.200, 77.000],
  ["M9", 23.200, 81.000],
  ["M9", 80.800, 69.000],
  ["M9", 80.800, 73.000],
  ["M9", 80.800, 77.000],
  ["M9", 80.800, 81.000],
  ["M9", 74.400, 69.000],
  ["M9", 74.400, 73.000],
  ["M9", 74.400, 77.000],
  ["M9", 74.400, 81.000],
  ["M9", 68.000, 69.000],
  ["M9", 68.000, 73.000],
  ["M9", 68.000, 77.000],
  ["M9", 68.000, 81.000],
  ["M9", 132.000, 69.000],
  ["M9", 132.000, 73.000],
  ["M9", 132.000, 77.000],
  ["M9", 132.000, 81.000],
  ["M9", 125.600, 69.000],
  ["M9", 125.600, 73.000],
  ["M9", 125.600, 77.000],
  ["M9", 125.600, 81.000],
  ["M9", 119.200, 69.000],
  ["M9", 119.200, 73.000],
  ["M9", 119.200, 77.000],
  ["M9", 119.200, 81.000],
  ["M9", 176.800, 69.000],
  ["M9", 176.800, 73.000],
  ["M9", 176.800, 77.000],
  ["M9", 176.800, 81.000],
  ["M9", 170.400, 69.000],
  ["M9", 170.400, 73.000],
  ["M9", 170.400, 77.000],
  ["M9", 170.400, 81.000],
  ["M9", 228.000, 69.000],
  ["M9", 228.000, 73.000],
  ["M9", 228.000, 77.000],
  ["M9", 228.000, 81.000],
  ["M9", 221.600, 69.000],
  ["M9", 221.600, 73.000],
  ["M9", 221.600, 77.000],
  ["M9", 221.600, 81.000],
  ["M9", 279.200, 69.000],
  ["M9", 279.200, 73.000],
  ["M9", 279.200, 77.000],
  ["M9", 279.200, 81.000],
  ["M9", 272.800, 69.000],
  ["M9", 272.800, 73.000],
  ["M9", 272.800, 77.000],
  ["M9", 272.800, 81.000],
  ["M9", 330.400, 69.000],
  ["M9", 330.400, 73.000],
  ["M9", 330.400, 77.000],
  ["M9", 330.400, 81.000],
  ["M9", 324.000, 69.000],
  ["M9", 324.000, 73.000],
  ["M9", 324.000, 77.000],
  ["M9", 324.000, 81.000],
  ["M9", 381.600, 69.000],
  ["M9", 381.600, 73.000],
  ["M9", 381.600, 77.000],
  ["M9", 381.600, 81.000],
  ["M9", 375.200, 69.000],
  ["M9", 375.200, 73.000],
  ["M9", 375.200, 77.000],
  ["M9", 375.200, 81.000],
  ["M9", 368.800, 69.000],
  ["M9", 368.800, 73.000],
  ["M9", 368.800, 77.000],
  ["M9", 368.800, 81.000],
  ["M9", 426.400, 69.000],
  ["M9", 426.400, 73.000],
  ["M9", 426.400, 77.000],
  ["M9", 426.400, 81.000],
  ["M9", 420.000, 69.000],
  ["M9", 420.000, 73.000],
  ["M9", 420.000, 77.000],
  ["M9", 420.000, 81.000],
  ["M9", 477.600, 69.000],
  ["M9", 477.600, 73.000],
  ["M9", 477.600, 77.000],
  ["M9", 477.600, 81.000],
  ["M9", 471.200, 69.000],
  ["M9", 471.200, 73.000],
  ["M9", 471.200, 77.000],
  ["M9", 471.200, 81.000],
  ["M9", 29.600, 119.000],
  ["M9", 29.600, 123.000],
  ["M9", 29.600, 127.000],
  ["M9", 29.600, 131.000],
  ["M9", 23.200, 119.000],
  ["M9", 23.200, 123.000],
  ["M9", 23.200, 127.000],
  ["M9", 23.200, 131.000],
  ["M9", 80.800, 119.000],
  ["M9", 80.800, 123.000],
  ["M9", 80.800, 127.000],
  ["M9", 80.800, 131.000],
  ["M9", 74.400, 119.000],
  ["M9", 74.400, 123.000],
  ["M9", 74.400, 127.000],
  ["M9", 74.400, 131.000],
  ["M9", 68.000, 119.000],
  ["M9", 68.000, 123.000],
  ["M9", 68.000, 127.000],
  ["M9", 68.000, 131.000],
  ["M9", 132.000, 119.000],
  ["M9", 132.000, 123.000],
  ["M9", 132.000, 127.000],
  ["M9", 132.000, 131.000],
  ["M9", 125.600, 119.000],
  ["M9", 125.600, 123.000],
  ["M9", 125.600, 127.000],
  ["M9", 125.600, 131.000],
  ["M9", 119.200, 119.000],
  ["M9", 119.200, 123.000],
  ["M9", 119.200, 127.000],
  ["M9", 119.200, 131.000],
  ["M9", 176.800, 119.000],
  ["M9", 176.800, 123.000],
  ["M9", 176.800, 127.000],
  ["M9", 176.800, 131.000],
  ["M9", 170.400, 119.000],
  ["M9", 170.400, 123.000],
  ["M9", 170.400, 127.000],
  ["M9", 170.400, 131.000],
  ["M9", 228.000, 119.000],
  ["M9", 228.000, 123.000],
  ["M9", 228.000, 127.000],
  ["M9", 228.000, 131.000],
  ["M9", 221.600, 119.000],
  ["M9", 221.600, 123.000],
  ["M9", 221.600, 127.000],
  ["M9", 221.600, 131.000],
  ["M9", 279.200, 119.000],
  ["M9", 279.200, 123.000],
  ["M9", 279.200, 127.000],
  ["M9", 279.200, 131.000],
  ["M9", 272.800, 119.000],
  ["M9", 272.800, 123.000],
  ["M9", 272.800, 127.000],
  ["M9", 272.800, 131.000],
  ["M9", 330.400, 119.000],
  ["M9", 330.400, 123.000],
  ["M9", 330.400, 127.000],
  ["M9", 330.400, 131.000],
  ["M9", 324.000, 119.000],
  ["M9", 324.000, 123.000],
  ["M9", 324.000, 127.000],
  ["M9", 324.000, 131.000],
  ["M9", 381.600, 119.000],
  ["M9", 381.600, 123.000],
  ["M9", 381.600, 127.000],
  ["M9", 381.600, 131.000],
  ["M9", 375.200, 119.000],
  ["M9", 375.200, 123.000],
  ["M9", 375.200, 127.000],
  ["M9", 375.200, 131.000],
  ["M9", 368.800, 119.000],
  ["M9", 368.800, 123.000],
  ["M9", 368.800, 127.000],
  ["M9", 368.800, 131.000],
  ["M9", 426.400, 119.000],
  ["M9", 426.400, 123.000],
  ["M9", 426.400, 127.000],
  ["M9", 426.400, 131.000],
  ["M9", 420.000, 119.000],
  ["M9", 420.000, 123.000],
  ["M9", 420.000, 127.000],
  ["M9", 420.000, 131.000],
  ["M9", 477.600, 119.000],
  ["M9", 477.600, 123.000],
  ["M9", 477.600, 127.000],
  ["M9", 477.600, 131.000],
  ["M9", 471.200, 119.000],
  ["M9", 471.200, 123.000],
  ["M9", 471.200, 127.000],
  ["M9", 471.200, 131.000],
  ["M9", 29.600, 169.000],
  ["M9", 29.600, 173.000],
  ["M9", 29.600, 177.000],
  ["M9", 29.600, 181.000],
  ["M9", 23.200, 169.000],
  ["M9", 23.200, 173.000],
  ["M9", 23.200, 177.000],
  ["M9", 23.200, 181.000],
  ["M9", 80.800, 169.000],
  ["M9", 80.800, 173.000],
  ["M9", 80.800, 177.000],
  ["M9", 80.800, 181.000],
  ["M9", 74.400, 169.000],
  ["M9", 74.400, 173.000],
  ["M9", 74.400, 177.000],
  ["M9", 74.400, 181.000],
  ["M9", 68.000, 169.000],
  ["M9", 68.000, 173.000],
  ["M9", 68.000, 177.000],
  ["M9", 68.000, 181.000],
  ["M9", 132.000, 169.000],
  ["M9", 132.000, 173.000],
  ["M9", 132.000, 177.000],
  ["M9", 132.000, 181.000],
  ["M9", 125.600, 169.000],
  ["M9", 125.600, 173.000],
  ["M9", 125.600, 177.000],
  ["M9", 125.600, 181.000],
  ["M9", 119.200, 169.000],
  ["M9", 119.200, 173.000],
  ["M9", 119.200, 177.000],
  ["M9", 119.200, 181.000],
  ["M9", 176.800, 169.000],
  ["M9", 176.800, 173.000],
  ["M9", 176.800, 177.000],
  ["M9", 176.800, 181.000],
  ["M9", 170.400, 169.000],
  ["M9", 170.400, 173.000],
  ["M9", 170.400, 177.000],
  ["M9", 170.400, 181.000],
  ["M9", 228.000, 169.000],
  ["M9", 228.000, 173.000],
  ["M9", 228.000, 177.000],
  ["M9", 228.000, 181.000],
  ["M9", 221.600, 169.000],
  ["M9", 221.600, 173.000],
  ["M9", 221.600, 177.000],
  ["M9", 221.600, 181.000],
  ["M9", 279.200, 169.000],
  ["M9", 279.200, 173.000],
  ["M9", 279.200, 177.000],
  ["M9", 279.200, 181.000],
  ["M9", 272.800, 169.000],
  ["M9", 272.800, 173.000],
  ["M9", 272.800, 177.000],
  ["M9", 272.800, 181.000],
  ["M9", 330.400, 169.000],
  ["M9", 330.400, 173.000],
  ["M9", 330.400, 177.000],
  ["M9", 330.400, 181.000],
  ["M9", 324.000, 169.000],
  ["M9", 324.000, 173.000],
  ["M9", 324.000, 177.000],
  ["M9", 324.000, 181.000],
  ["M9", 381.600, 169.000],
  ["M9", 381.600, 173.000],
  ["M9", 381.600, 177.000],
  ["M9", 381.600, 181.000],
  ["M9", 375.200, 169.000],
  ["M9", 375.200, 173.000],
  ["M9", 375.200, 177.000],
  ["M9", 375.200, 181.000],
  ["M9", 368.800, 169.000],
  ["M9", 368.800, 173.000],
  ["M9", 368.800, 177.000],
  ["M9", 368.800, 181.000],
  ["M9", 426.400, 169.000],
  ["M9", 426.400, 173.000],
  ["M9", 426.400, 177.000],
  ["M9", 426.400, 181.000],
  ["M9", 420.000, 169.000],
  ["M9", 420.000, 173.000],
  ["M9", 420.000, 177.000],
  ["M9", 420.000, 181.000],
  ["M9", 477.600, 169.000],
  ["M9", 477.600, 173.000],
  ["M9", 477.600, 177.000],
  ["M9", 477.600, 181.000],
  ["M9", 471.200, 169.000],
  ["M9", 471.200, 173.000],
  ["M9", 471.200, 177.000],
  ["M9", 471.200, 181.000],
  ["M9", 29.600, 219.000],
  ["M9", 29.600, 223.000],
  ["M9", 29.600, 227.000],
  ["M9", 29.600, 231.000],
  ["M9", 23.200, 219.000],
  ["M9", 23.200, 223.000],
  ["M9", 23.200, 227.000],
  ["M9", 23.200, 231.000],
  ["M9", 80.800, 219.000],
  ["M9", 80.800, 223.000],
  ["M9", 80.800, 227.000],
  ["M9", 80.800, 231.000],
  ["M9", 74.400, 219.000],
  ["M9", 74.400, 223.000],
  ["M9", 74.400, 227.000],
  ["M9", 74.400, 231.000],
  ["M9", 68.000, 219.000],
  ["M9", 68.000, 223.000],
  ["M9", 68.000, 227.000],
  ["M9", 68.000, 231.000],
  ["M9", 132.000, 219.000],
  ["M9", 132.000, 223.000],
  ["M9", 132.000, 227.000],
  ["M9", 132.000, 231.000],
  ["M9", 125.600, 219.000],
  ["M9", 125.600, 223.000],
  ["M9", 125.600, 227.000],
  ["M9", 125.600, 231.000],
  ["M9", 119.200, 219.000],
  ["M9", 119.200, 223.000],
  ["M9", 119.200, 227.000],
  ["M9", 119.200, 231.000],
  ["M9", 176.800, 219.000],
  ["M9", 176.800, 223.000],
  ["M9", 176.800, 227.000],
  ["M9", 176.800, 231.000],
  ["M9", 170.400, 219.000],
  ["M9", 170.400, 223.000],
  ["M9", 170.400, 227.000],
  ["M9", 170.400, 231.000],
  ["M9", 228.000, 219.000],
  ["M9", 228.000, 223.000],
  ["M9", 228.000, 227.000],
  ["M9", 228.000, 231.000],
  ["M9", 221.600, 219.000],
  ["M9", 221.600, 223.000],
  ["M9", 221.600, 227.000],
  ["M9", 221.600, 231.000],
  ["M9", 29.600, 269.000],
  ["M9", 29.600, 273.000],
  ["M9", 29.600, 277.000],
  ["M9", 29.600, 281.000],
  ["M9", 23.200, 269.000],
  ["M9", 23.200, 273.000],
  ["M9", 23.200, 277.000],
  ["M9", 23.200, 281.000],
  ["M9", 80.800, 269.000],
  ["M9", 80.800, 273.000],
  ["M9", 80.800, 277.000],
  ["M9", 80.800, 281.000],
  ["M9", 74.400, 269.000],
  ["M9", 74.400, 273.000],
  ["M9", 74.400, 277.000],
  ["M9", 74.400, 281.000],
  ["M9", 68.000, 269.000],
  ["M9", 68.000, 273.000],
  ["M9", 68.000, 277.000],
  ["M9", 68.000, 281.000],
  ["M9", 132.000, 269.000],
  ["M9", 132.000, 273.000],
  ["M9", 132.000, 277.000],
  ["M9", 132.000, 281.000],
  ["M9", 125.600, 269.000],
  ["M9", 125.600, 273.000],
  ["M9", 125.600, 277.000],
  ["M9", 125.600, 281.000],
  ["M9", 119.200, 269.000],
  ["M9", 119.200, 273.000],
  ["M9", 119.200, 277.000],
  ["M9", 119.200, 281.000],
  ["M9", 176.800, 269.000],
  ["M9", 176.800, 273.000],
  ["M9", 176.800, 277.000],
  ["M9", 176.800, 281.000],
  ["M9", 170.400, 269.000],
  ["M9", 170.400, 273.000],
  ["M9", 170.400, 277.000],
  ["M9", 170.400, 281.000],
  ["M9", 228.000, 269.000],
  ["M9", 228.000, 273.000],
  ["M9", 228.000, 277.000],
  ["M9", 228.000, 281.000],
  ["M9", 221.600, 269.000],
  ["M9", 221.600, 273.000],
  ["M9", 221.600, 277.000],
  ["M9", 221.600, 281.000],
  ["M9", 29.600, 319.000],
  ["M9", 29.600, 323.000],
  ["M9", 29.600, 327.000],
  ["M9", 29.600, 331.000],
  ["M9", 23.200, 319.000],
  ["M9", 23.200, 323.000],
  ["M9", 23.200, 327.000],
  ["M9", 23.200, 331.000],
  ["M9", 80.800, 319.000],
  ["M9", 80.800, 323.000],
  ["M9", 80.800, 327.000],
  ["M9", 80.800, 331.000],
  ["M9", 74.400, 319.000],
  ["M9", 74.400, 323.000],
  ["M9", 74.400, 327.000],
  ["M9", 74.400, 331.000],
  ["M9", 68.000, 319.000],
  ["M9", 68.000, 323.000],
  ["M9", 68.000, 327.000],
  ["M9", 68.000, 331.000],
  ["M9", 132.000, 319.000],
  ["M9", 132.000, 323.000],
  ["M9", 132.000, 327.000],
  ["M9", 132.000, 331.000],
  ["M9", 125.600, 319.000],
  ["M9", 125.600, 323.000],
  ["M9", 125.600, 327.000],
  ["M9", 125.600, 331.000],
  ["M9", 119.200, 319.000],
  ["M9", 119.200, 323.000],
  ["M9", 119.200, 327.000],
  ["M9", 119.200, 331.000],
  ["M9", 176.800, 319.000],
  ["M9", 176.800, 323.000],
  ["M9", 176.800, 327.000],
  ["M9", 176.800, 331.000],
  ["M9", 170.400, 319.000],
  ["M9", 170.400, 323.000],
  ["M9", 170.400, 327.000],
  ["M9", 170.400, 331.000],
  ["M9", 228.000, 319.000],
  ["M9", 228.000, 323.000],
  ["M9", 228.000, 327.000],
  ["M9", 228.000, 331.000],
  ["M9", 221.600, 319.000],
  ["M9", 221.600, 323.000],
  ["M9", 221.600, 327.000],
  ["M9", 221.600, 331.000],
  ["M9", 29.600, 369.000],
  ["M9", 29.600, 373.000],
  ["M9", 29.600, 377.000],
  ["M9", 29.600, 381.000],
  ["M9", 23.200, 369.000],
  ["M9", 23.200, 373.000],
  ["M9", 23.200, 377.000],
  ["M9", 23.200, 381.000],
  ["M9", 80.800, 369.000],
  ["M9", 80.800, 373.000],
  ["M9", 80.800, 377.000],
  ["M9", 80.800, 381.000],
  ["M9", 74.400, 369.000],
  ["M9", 74.400, 373.000],
  ["M9", 74.400, 377.000],
  ["M9", 74.400, 381.000],
  ["M9", 68.000, 369.000],
  ["M9", 68.000, 373.000],
  ["M9", 68.000, 377.000],
  ["M9", 68.000, 381.000],
  ["M9", 132.000, 369.000],
  ["M9", 132.000, 373.000],
  ["M9", 132.000, 377.000],
  ["M9", 132.000, 381.000],
  ["M9", 125.600, 369.000],
  ["M9", 125.600, 373.000],
  ["M9", 125.600, 377.000],
  ["M9", 125.600, 381.000],
  ["M9", 119.200, 369.000],
  ["M9", 119.200, 373.000],
  ["M9", 119.200, 377.000],
  ["M9", 119.200, 381.000],
  ["M9", 176.800, 369.000],
  ["M9", 176.800, 373.000],
  ["M9", 176.800, 377.000],
  ["M9", 176.800, 381.000],
  ["M9", 170.400, 369.000],
  ["M9", 170.400, 373.000],
  ["M9", 170.400, 377.000],
  ["M9", 170.400, 381.000],
  ["M9", 228.000, 369.000],
  ["M9", 228.000, 373.000],
  ["M9", 228.000, 377.000],
  ["M9", 228.000, 381.000],
  ["M9", 221.600, 369.000],
  ["M9", 221.600, 373.000],
  ["M9", 221.600, 377.000],
  ["M9", 221.600, 381.000]
]
sources.VSS = [
  ["M9", 52.000, 44.000],
  ["M9", 52.000, 48.000],
  ["M9", 52.000, 52.000],
  ["M9", 52.000, 56.000],
  ["M9", 45.600, 44.000],
  ["M9", 45.600, 48.000],
  ["M9", 45.600, 52.000],
  ["M9", 45.600, 56.000],
  ["M9", 103.200, 44.000],
  ["M9", 103.200, 48.000],
  ["M9", 103.200, 52.000],
  ["M9", 103.200, 56.000],
  ["M9", 96.800, 44.000],
  ["M9", 96.800, 48.000],
  ["M9", 96.800, 52.000],
  ["M9", 96.800, 56.000],
  ["M9", 154.400, 44.000],
  ["M9", 154.400, 48.000],
  ["M9", 154.400, 52.000],
  ["M9", 154.400, 56.000],
  ["M9", 148.000, 44.000],
  ["M9", 148.000, 48.000],
  ["M9", 148.000, 52.000],
  ["M9", 148.000, 56.000],
  ["M9", 205.600, 44.000],
  ["M9", 205.600, 48.000],
  ["M9", 205.600, 52.000],
  ["M9", 205.600, 56.000],
  ["M9", 199.200, 44.000],
  ["M9", 199.200, 48.000],
  ["M9", 199.200, 52.000],
  ["M9", 199.200, 56.000],
  ["M9", 192.800, 44.000],
  ["M9", 192.800, 48.000],
  ["M9", 192.800, 52.000],
  ["M9", 192.800, 56.000],
  ["M9", 256.800, 44.000],
  ["M9", 256.800, 48.000],
  ["M9", 256.800, 52.000],
  ["M9", 256.800, 56.000],
  ["M9", 250.400, 44.000],
  ["M9", 250.400, 48.000],
  ["M9", 250.400, 52.000],
  ["M9", 250.400, 56.000],
  ["M9", 244.000, 44.000],
  ["M9", 244.000, 48.000],
  ["M9", 244.000, 52.000],
  ["M9", 244.000, 56.000],
  ["M9", 301.600, 44.000],
  ["M9", 301.600, 48.000],
  ["M9", 301.600, 52.000],
  ["M9", 301.600, 56.000],
  ["M9", 295.200, 44.000],
  ["M9", 295.200, 48.000],
  ["M9", 295.200, 52.000],
  ["M9", 295.200, 56.000],
  ["M9", 352.800, 44.000],
  ["M9", 352.800, 48.000],
  ["M9", 352.800, 52.000],
  ["M9", 352.800, 56.000],
  ["M9", 346.400, 44.000],
  ["M9", 346.400, 48.000],
  ["M9", 346.400, 52.000],
  ["M9", 346.400, 56.000],
  ["M9", 404.000, 44.000],
  ["M9", 404.000, 48.000],
  ["M9", 404.000, 52.000],
  ["M9", 404.000, 56.000],
  ["M9", 397.600, 44.000],
  ["M9", 397.600, 48.000],
  ["M9", 397.600, 52.000],
  ["M9", 397.600, 56.000],
  ["M9", 455.200, 44.000],
  ["M9", 455.200, 48.000],
  ["M9", 455.200, 52.000],
  ["M9", 455.200, 56.000],
  ["M9", 448.800, 44.000],
  ["M9", 448.800, 48.000],
  ["M9", 448.800, 52.000],
  ["M9", 448.800, 56.000],
  ["M9", 52.000, 94.000],
  ["M9", 52.000, 98.000],
  ["M9", 52.000, 102.000],
  ["M9", 52.000, 106.000],
  ["M9", 45.600, 94.000],
  ["M9", 45.600, 98.000],
  ["M9", 45.600, 102.000],
  ["M9", 45.600, 106.000],
  ["M9", 103.200, 94.000],
  ["M9", 103.200, 98.000],
  ["M9", 103.200, 102.000],
  ["M9", 103.200, 106.000],
  ["M9", 96.800, 94.000],
  ["M9", 96.800, 98.000],
  ["M9", 96.800, 102.000],
  ["M9", 96.800, 106.000],
  ["M9", 154.400, 94.000],
  ["M9", 154.400, 98.000],
  ["M9", 154.400, 102.000],
  ["M9", 154.400, 106.000],
  ["M9", 148.000, 94.000],
  ["M9", 148.000, 98.000],
  ["M9", 148.000, 102.000],
  ["M9", 148.000, 106.000],
  ["M9", 205.600, 94.000],
  ["M9", 205.600, 98.000],
  ["M9", 205.600, 102.000],
  ["M9", 205.600, 106.000],
  ["M9", 199.200, 94.000],
  ["M9", 199.200, 98.000],
  ["M9", 199.200, 102.000],
  ["M9", 199.200, 106.000],
  ["M9", 192.800, 94.000],
  ["M9", 192.800, 98.000],
  ["M9", 192.800, 102.000],
  ["M9", 192.800, 106.000],
  ["M9", 256.800, 94.000],
  ["M9", 256.800, 98.000],
  ["M9", 256.800, 102.000],
  ["M9", 256.800, 106.000],
  ["M9", 250.400, 94.000],
  ["M9", 250.400, 98.000],
  ["M9", 250.400, 102.000],
  ["M9", 250.400, 106.000],
  ["M9", 244.000, 94.000],
  ["M9", 244.000, 98.000],
  ["M9", 244.000, 102.000],
  ["M9", 244.000, 106.000],
  ["M9", 301.600, 94.000],
  ["M9", 301.600, 98.000],
  ["M9", 301.600, 102.000],
  ["M9", 301.600, 106.000],
  ["M9", 295.200, 94.000],
  ["M9", 295.200, 98.000],
  ["M9", 295.200, 102.000],
  ["M9", 295.200, 106.000],
  ["M9", 352.800, 94.000],
  ["M9", 352.800, 98.000],
  ["M9", 352.800, 102.000],
  ["M9", 352.800, 106.000],
  ["M9", 346.400, 94.000],
  ["M9", 346.400, 98.000],
  ["M9", 346.400, 102.000],
  ["M9", 346.400, 106.000],
  ["M9", 404.000, 94.000],
  ["M9", 404.000, 98.000],
  ["M9", 404.000, 102.000],
  ["M9", 404.000, 106.000],
  ["M9", 397.600, 94.000],
  ["M9", 397.600, 98.000],
  ["M9", 397.600, 102.000],
  ["M9", 397.600, 106.000],
  ["M9", 455.200, 94.000],
  ["M9", 455.200, 98.000],
  ["M9", 455.200, 102.000],
  ["M9", 455.200, 106.000],
  ["M9", 448.800, 94.000],
  ["M9", 448.800, 98.000],
  ["M9", 448.800, 102.000],
  ["M9", 448.800, 106.000],
  ["M9", 52.000, 144.000],
  ["M9", 52.000, 148.000],
  ["M9", 52.000, 152.000],
  ["M9", 52.000, 156.000],
  ["M9", 45.600, 144.000],
  ["M9", 45.600, 148.000],
  ["M9", 45.600, 152.000],
  ["M9", 45.600, 156.000],
  ["M9", 103.200, 144.000],
  ["M9", 103.200, 148.000],
  ["M9", 103.200, 152.000],
  ["M9", 103.200, 156.000],
  ["M9", 96.800, 144.000],
  ["M9", 96.800, 148.000],
  ["M9", 96.800, 152.000],
  ["M9", 96.800, 156.000],
  ["M9", 154.400, 144.000],
  ["M9", 154.400, 148.000],
  ["M9", 154.400, 152.000],
  ["M9", 154.400, 156.000],
  ["M9", 148.000, 144.000],
  ["M9", 148.000, 148.000],
  ["M9", 148.000, 152.000],
  ["M9", 148.000, 156.000],
  ["M9", 205.600, 144.000],
  ["M9", 205.600, 148.000],
  ["M9", 205.600, 152.000],
  ["M9", 205.600, 156.000],
  ["M9", 199.200, 144.000],
  ["M9", 199.200, 148.000],
  ["M9", 199.200, 152.000],
  ["M9", 199.200, 156.000],
  ["M9", 192.800, 144.000],
  ["M9", 192.800, 148.000],
  ["M9", 192.800, 152.000],
  ["M9", 192.800, 156.000],
  ["M9", 256.800, 144.000],
  ["M9", 256.800, 148.000],
  ["M9", 256.800, 152.000],
  ["M9", 256.800, 156.000],
  ["M9", 250.400, 144.000],
  ["M9", 250.400, 148.000],
  ["M9", 250.400, 152.000],
  ["M9", 250.400, 156.000],
  ["M9", 244.000, 144.000],
  ["M9", 244.000, 148.000],
  ["M9", 244.000, 152.000],
  ["M9", 244.000, 156.000],
  ["M9", 301.600, 144.000],
  ["M9", 301.600, 148.000],
  ["M9", 301.600, 152.000],
  ["M9", 301.600, 156.000],
  ["M9", 295.200, 144.000],
  ["M9", 295.200, 148.000],
  ["M9", 295.200, 152.000],
  ["M9", 295.200, 156.000],
  ["M9", 352.800, 144.000],
  ["M9", 352.800, 148.000],
  ["M9", 352.800, 152.000],
  ["M9", 352.800, 156.000],
  ["M9", 346.400, 144.000],
  ["M9", 346.400, 148.000],
  ["M9", 346.400, 152.000],
  ["M9", 346.400, 156.000],
  ["M9", 404.000, 144.000],
  ["M9", 404.000, 148.000],
  ["M9", 404.000, 152.000],
  ["M9", 404.000, 156.000],
  ["M9", 397.600, 144.000],
  ["M9", 397.600, 148.000],
  ["M9", 397.600, 152.000],
  ["M9", 397.600, 156.000],
  ["M9", 455.200, 144.000],
  ["M9", 455.200, 148.000],
  ["M9", 455.200, 152.000],
  ["M9", 455.200, 156.000],
  ["M9", 448.800, 144.000],
  ["M9", 448.800, 148.000],
  ["M9", 448.800, 152.000],
  ["M9", 448.800, 156.000],
  ["M9", 52.000, 194.000],
  ["M9", 52.000, 198.000],
  ["M9", 52.000, 202.000],
  ["M9", 52.000, 206.000],
  ["M9", 45.600, 194.000],
  ["M9", 45.600, 198.000],
  ["M9", 45.600, 202.000],
  ["M9", 45.600, 206.000],
  ["M9", 103.200, 194.000],
  ["M9", 103.200, 198.000],
  ["M9", 103.200, 202.000],
  ["M9", 103.200, 206.000],
  ["M9", 96.800, 194.000],
  ["M9", 96.800, 198.000],
  ["M9", 96.800, 202.000],
  ["M9", 96.800, 206.000],
  ["M9", 154.400, 194.000],
  ["M9", 154.400, 198.000],
  ["M9", 154.400, 202.000],
  ["M9", 154.400, 206.000],
  ["M9", 148.000, 194.000],
  ["M9", 148.000, 198.000],
  ["M9", 148.000, 202.000],
  ["M9", 148.000, 206.000],
  ["M9", 205.600, 194.000],
  ["M9", 205.600, 198.000],
  ["M9", 205.600, 202.000],
  ["M9", 205.600, 206.000],
  ["M9", 199.200, 194.000],
  ["M9", 199.200, 198.000],
  ["M9", 199.200, 202.000],
  ["M9", 199.200, 206.000],
  ["M9", 192.800, 194.000],
  ["M9", 192.800, 198.000],
  ["M9", 192.800, 202.000],
  ["M9", 192.800, 206.000],
  ["M9", 52.000, 244.000],
  ["M9", 52.000, 248.000],
  ["M9", 52.000, 252.000],
  ["M9", 52.000, 256.000],
  ["M9", 45.600, 244.000],
  ["M9", 45.600, 248.000],
  ["M9", 45.600, 252.000],
  ["M9", 45.600, 256.000],
  ["M9", 103.200, 244.000],
  ["M9", 103.200, 248.000],
  ["M9", 103.200, 252.000],
  ["M9", 103.200, 256.000],
  ["M9", 96.800, 244.000],
  ["M9", 96.800, 248.000],
  ["M9", 96.800, 252.000],
  ["M9", 96.800, 256.000],
  ["M9", 154.400, 244.000],
  ["M9", 154.400, 248.000],
  ["M9", 154.400, 252.000],
  ["M9", 154.400, 256.000],
  ["M9", 148.000, 244.000],
  ["M9", 148.000, 248.000],
  ["M9", 148.000, 252.000],
  ["M9", 148.000, 256.000],
  ["M9", 205.600, 244.000],
  ["M9", 205.600, 248.000],
  ["M9", 205.600, 252.000],
  ["M9", 205.600, 256.000],
  ["M9", 199.200, 244.000],
  ["M9", 199.200, 248.000],
  ["M9", 199.200, 252.000],
  ["M9", 199.200, 256.000],
  ["M9", 192.800, 244.000],
  ["M9", 192.800, 248.000],
  ["M9", 192.800, 252.000],
  ["M9", 192.800, 256.000],
  ["M9", 52.000, 294.000],
  ["M9", 52.000, 298.000],
  ["M9", 52.000, 302.000],
  ["M9", 52.000, 306.000],
  ["M9", 45.600, 294.000],
  ["M9", 45.600, 298.000],
  ["M9", 45.600, 302.000],
  ["M9", 45.600, 306.000],
  ["M9", 103.200, 294.000],
  ["M9", 103.200, 298.000],
  ["M9", 103.200, 302.000],
  ["M9", 103.200, 306.000],
  ["M9", 96.800, 294.000],
  ["M9", 96.800, 298.000],
  ["M9", 96.800, 302.000],
  ["M9", 96.800, 306.000],
  ["M9", 154.400, 294.000],
  ["M9", 154.400, 298.000],
  ["M9", 154.400, 302.000],
  ["M9", 154.400, 306.000],
  ["M9", 148.000, 294.000],
  ["M9", 148.000, 298.000],
  ["M9", 148.000, 302.000],
  ["M9", 148.000, 306.000],
  ["M9", 205.600, 294.000],
  ["M9", 205.600, 298.000],
  ["M9", 205.600, 302.000],
  ["M9", 205.600, 306.000],
  ["M9", 199.200, 294.000],
  ["M9", 199.200, 298.000],
  ["M9", 199.200, 302.000],
  ["M9", 199.200, 306.000],
  ["M9", 192.800, 294.000],
  ["M9", 192.800, 298.000],
  ["M9", 192.800, 302.000],
  ["M9", 192.800, 306.000],
  ["M9", 52.000, 344.000],
  ["M9", 52.000, 348.000],
  ["M9", 52.000, 352.000],
  ["M9", 52.000, 356.000],
  ["M9", 45.600, 344.000],
  ["M9", 45.600, 348.000],
  ["M9", 45.600, 352.000],
  ["M9", 45.600, 356.000],
  ["M9", 103.200, 344.000],
  ["M9", 103.200, 348.000],
  ["M9", 103.200, 352.000],
  ["M9", 103.200, 356.000],
  ["M9", 96.800, 344.000],
  ["M9", 96.800, 348.000],
  ["M9", 96.800, 352.000],
  ["M9", 96.800, 356.000],
  ["M9", 154.400, 344.000],
  ["M9", 154.400, 348.000],
  ["M9", 154.400, 352.000],
  ["M9", 154.400, 356.000],
  ["M9", 148.000, 344.000],
  ["M9", 148.000, 348.000],
  ["M9", 148.000, 352.000],
  ["M9", 148.000, 356.000],
  ["M9", 205.600, 344.000],
  ["M9", 205.600, 348.000],
  ["M9", 205.600, 352.000],
  ["M9", 205.600, 356.000],
  ["M9", 199.200, 344.000],
  ["M9", 199.200, 348.000],
  ["M9", 199.200, 352.000],
  ["M9", 199.200, 356.000],
  ["M9", 192.800, 344.000],
  ["M9", 192.800, 348.000],
  ["M9", 192.800, 352.000],
  ["M9", 192.800, 356.000],
  ["M9", 52.000, 394.000],
  ["M9", 52.000, 398.000],
  ["M9", 52.000, 402.000],
  ["M9", 52.000, 406.000],
  ["M9", 45.600, 394.000],
  ["M9", 45.600, 398.000],
  ["M9", 45.600, 402.000],
  ["M9", 45.600, 406.000],
  ["M9", 103.200, 394.000],
  ["M9", 103.200, 398.000],
  ["M9", 103.200, 402.000],
  ["M9", 103.200, 406.000],
  ["M9", 96.800, 394.000],
  ["M9", 96.800, 398.000],
  ["M9", 96.800, 402.000],
  ["M9", 96.800, 406.000],
  ["M9", 154.400, 394.000],
  ["M9", 154.400, 398.000],
  ["M9", 154.400, 402.000],
  ["M9", 154.400, 406.000],
  ["M9", 148.000, 394.000],
  ["M9", 148.000, 398.000],
  ["M9", 148.000, 402.000],
  ["M9", 148.000, 406.000],
  ["M9", 205.600, 394.000],
  ["M9", 205.600, 398.000],
  ["M9", 205.600, 402.000],
  ["M9", 205.600, 406.000],
  ["M9", 199.200, 394.000],
  ["M9", 199.200, 398.000],
  ["M9", 199.200, 402.000],
  ["M9", 199.200, 406.000],
  ["M9", 192.800, 394.000],
  ["M9", 192.800, 398.000],
  ["M9", 192.800, 402.000],
  ["M9", 192.800, 406.000]
]

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["ld0_addr[0]", "ld0_addr[1]", "ld0_addr[2]", "ld0_addr[3]", "ld0_addr[4]", "ld1_addr[0]", "ld1_addr[1]", "ld1_addr[2]", "ld1_addr[3]", "ld1_addr[4]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "a search compares 32-byte blocks (address bits 43 to 5) and selects bytes by its mask, so the load address's low five bits are not used; no register holds more than 16 writable bits"
