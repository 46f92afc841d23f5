# Greisen-STQ top level (stq_top): the specification's limits.
# Source: the requirements document, sections 1 (function), 2 (size),
# 3 (fixed latencies), 4 (timing and power), 5 (I/O budgets) and 6 (floorplan).
kind = "block"
kit = "asap7"
# Planned size of the top's own logic: about 16,000 cells; the ceiling is
# twice that, since synthesis settings alone move the count by half.
cells = 32000

[limits]
ir_drop_pct = 3.0            # static IR drop, per rail

[routing]
top_layer = "M7"             # the top routes M1 to M7
top_supply_layer = "M9"      # M8 and M9 carry power

[timing]
max_delay_ns = 1.111         # register-port and reset crossings: one core period at most

# Core clock 900 MHz and register-port clock 100 MHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Functional-mode port budgets, from the mean clock arrival at the registers.
# Load search in: 445 ps (west edge).
[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Forward response out: 500 ps (west edge).
[[timing.port]]
name = "fwd*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Store address, store data and allocation in: 390 ps (inner edges of the notch).
[[timing.port]]
name = "sta*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "std*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "alloc*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Drain out: 500 ps (north edge of the west arm); its credit return in: 500 ps.
[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Branch resolution, untaint and commit in: 610 ps (south edge).
[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "untaint*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "commit*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register port: 4 ns in and out, on rp_clk (south edge).
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port in the functional mode (scan ports, readies): 500 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz: every port 4 ns in and out.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained rate and forwarding latency, measured by the bench's workload run.
[[goal]]
figure = "bench_drains_per_kcycle"
min = 1000

[[goal]]
figure = "bench_searches_per_kcycle"
min = 2000

[[goal]]
figure = "bench_fwd_latency_max"
max = 8

# Outline at RTL freeze: the L's bounding box (486.0 x 438.5 um) around the
# eight partitions, trunks and spine. It may not grow.
[[goal]]
figure = "die_area_um2"
max = 213200
