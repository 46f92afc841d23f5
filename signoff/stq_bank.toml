include = "signoff/stq_bank.limits.toml"
design = "designs/stq_bank.json"

[files]
synth = "build/stq_bank/synth/synth.v"
def = "build/stq_bank/final/final.def"
gds = "build/stq_bank/final/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/stq_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/stq_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain wiring are added in the layout; the RTL declares the scan ports and ties the outputs low"

# Port budgets of the partition, split with the top in the constraints document (bank budgets and hold budgets
# sections). Broadcast, read grant, release and reset act in the cycle they arrive: 450 ps spent in the top. The
# broadcasts arrive no earlier than 12 ps after the bank's mean clock; a bank's own wires at 0.
[[timing.port]]
name = ["rd_*", "rel_we", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["br_*", "rel_slot*"]
modes = ["func"]
input_ns = [0.012, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Allocation, store writes, untaint and search keys are registered at the bank's edge: 650 ps in the top. The
# bank's own enables, selects and injection mask at 0, the broadcasts no earlier than 12 ps.
[[timing.port]]
name = ["alloc_we*", "sta_we*", "std_sel*", "std_perr_inject*", "untaint_we"]
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["alloc*", "sta*", "std*", "untaint_*", "ld*"]
modes = ["func"]
input_ns = [0.012, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Search results, read response and drain-ready bits leave bank flops: 750 ps left to the top.
[[timing.port]]
name = ["srch*", "resp_*", "drain_rdy"]
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports and the clock in the functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz: every port 4 ns in and out; the broadcasts keep their earliest arrival of 12 ps.
[[timing.port]]
name = ["br_*", "rel_slot*", "alloc0_*", "alloc1_*", "alloc_gen*", "sta0_*", "sta1_*", "std0_*", "std1_*",
        "untaint_slot*", "untaint_seq*", "untaint_gen*", "untaint_addr", "untaint_data", "ld*"]
modes = ["shift"]
input_ns = [0.012, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
