include = "signoff/stq_top.limits.toml"
design = "design.json"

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
lef = "build/stq_bank/views/stq_bank.lef"
gds = "build/stq_bank/final/final.gds"
lib = { slow = "build/stq_bank/views/stq_bank_slow.lib", typical = "build/stq_bank/views/stq_bank_typical.lib", fast = "build/stq_bank/views/stq_bank_fast.lib" }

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
