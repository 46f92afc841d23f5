# Greisen-STQ bank partition (stq_bank): the specification's limits.
# Source: the requirements document, sections 2 (size), 4 (timing and power) and 6 (floorplan).
kind = "block"
kit = "asap7"
# Planned size: about 24,000 cells a bank; the ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 48000

[limits]
ir_drop_pct = 3.0            # static IR drop, per rail

[routing]
top_layer = "M6"             # partitions route M1 to M6

[power]
macro_mw.fakeregfile_32x46 = 1.2   # each SRAM macro, for IR drop

# Core clock 900 MHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: the 1.5:1 partition at 48% starting utilisation
# (79.92 x 118.80 um die). It may not grow.
[[goal]]
figure = "die_area_um2"
max = 9500
