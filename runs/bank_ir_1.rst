Bank, static IR drop and the new supply grid (bank_ir_0, bank_ir_1)
====================================================================

The requirements ("Greisen-STQ: requirements", section 4) allow 3% static drop per rail across the hierarchy, and the
plan gives the bank about 0.5% of it ("Greisen-STQ: architecture and implementation plan", section 6; "Greisen-STQ:
design review", DR-9). The bank's sign-off read far more than that on its old grid:

::

   fail drop/VDD: 6.6567 % (at most 3), 46.6 mV at u_data.g_sram[3].u_sram.u_macro (74.374, 66.96)

bank_ir_0 is the same flow run again at the current netlist, with ``signoff run --only power,ir``:

::

   fail drop/VDD: 5.8747 % (at most 3), 41.1 mV at u_data.g_sram[2].u_sram.u_macro (75.778, 51.12)
   fail drop/VSS: 3.7143 % (at most 3), 26 mV at u_data.g_sram[3].u_sram.u_macro (75.778, 67.152)

Cause
-----

The bank draws 43.9 mW, 37.2 mW of it in the six register files (5.0 mW each from their Liberty view and the
1.2 mW that the limits file adds), so each one takes about 9 mA from each rail at 0.7 V. The sign-off feeds every M6 pin
over its whole length and puts each macro's current in at the middle of its M4 supply pins. We solved the network
of bank_ir_0 from the sign-off's segment currents and resistances and followed the worst path back to its pin:

=====================================  ==========
Part of the worst VDD path             Drop
=====================================  ==========
V5, one cut (11.8 ohm, 2.8 mA)         32.8 mV
M5 strap, 0.12 um                      5.1 mV
V4, two cuts onto an SRAM pin          3.3 mV
=====================================  ==========

Only the core's 0.12 um M5 strap that happened to cross a register file reached its eleven VDD pins, and the
minimum-width M6 straps, one a rail every 5.12 um, met that strap with a single cut each: three or four V5 cuts
carried a whole macro. The standard cells were worse than the 0.5% share as well in places (up to 4.3 mV): rails
beside the column fed the macros' strap, and the port buffers at the west edge hung on rails 2.6 um from their
nearest strap.

Fix
---

``flow/lib/power.tcl`` now draws, with the bank's settings in ``flow/blocks/stq_bank/setup.tcl``:

==============================  =====================================  ============================================
Part                            Before                                 After
==============================  =====================================  ============================================
M5 over the logic               0.12 um, VDD and VSS in turn 2.56 um   0.12 um VDD/VSS pairs 0.072 um apart, 29
                                apart                                  pairs 2.51 um apart from 0.2 um inside the
                                                                       west core edge to the SRAMs' halo
M5 over the register files      the core strap that crossed them       6 VDD and 6 VSS straps of 0.312 um, 0.072 um
                                                                       apart, centred on the supply pins, 0.75 um
                                                                       clear of the signal pin edge
V4 onto the SRAM pins           two cuts at one strap a pin            a 2 x 5 cut array at each of 6 straps a pin
M6 across the bank              one VDD and one VSS wire of 0.032 um   one VDD and one VSS wire of 0.032 um every
                                every 5.12 um                          2.56 um, on the two free tracks that hold no
                                                                       signal pin
M6 over the register files      none                                   a 0.144 um strap in every other gap between
                                                                       reserved tracks, VDD and VSS in turn
V5                              one cut a crossing                     as many cuts as fit (1 x 2 to 2 x 5)
M6 supply pins                  22 shapes                              124 VDD and 123 VSS shapes, each a whole
                                                                       strap
==============================  =====================================  ============================================

The widest M6 strap between two reserved tracks follows from the spacing table of M6: a wire wider than 0.032 um
needs 0.072 um to any other, also to a minimum-width wire on the reserved track, so 0.32 - 0.032 - 2 x 0.072 =
0.144 um. The script computes it from the technology LEF and stops if nothing wider than the minimum fits. The
grid generator now draws only the rails and the logic's M5 pairs; it is kept off the register files by an M5
obstruction for its run. Straps over the macros, M6 straps, pins and via arrays are drawn by the script, each via
array as one generated via with the enclosures of the kit's single-cut via and the kit's 34 nm cut spacing.

The signal routing pays for it in tracks. The M6 pairs take two of the four free tracks in every eighth gap, 6% of
the free M6 tracks outside the register files (3% before), and keep clear of the tracks of the west edge's M6 pins.
The M5 pairs with their spacing take about a fifth of the M5 tracks over the logic, against about a ninth before.
Over the register files the middle 4.5 um of M5 is supply, and M6 is free in every other gap.

On the way, quick solves of the grid with bank_ir_0's instance powers ranked the variants. M6 pairs every 1.28 um
read about 0.2%, but in both runs with them the router left a short piece of a clock net on M4, which the
manufacturability checker flags. Pairs every 2.56 um with M5 pairs every 5 um read 0.3% at two clock leaf buffers
side by side, and halving the M5 pitch brought that to 0.15%. A 0.144 um strap in every gap over the register
files gained only 0.1 mV there, and that run too had clock wire on M4, so every other gap was kept.

Results
-------

Both runs are the flow at four threads from the same synthesised netlist, judged by sign-off from their own
build folder.

=================================  ======================  ======================
Figure                             bank_ir_0               bank_ir_1
=================================  ======================  ======================
Static drop, VDD (sign-off)        5.87%, 41.1 mV          0.153%, 1.07 mV
Static drop, VSS (sign-off)        3.71%, 26.0 mV          0.153%, 1.07 mV
Worst point                        register files          clock buffers
Register files' own drop           35 to 41 mV (VDD)       0.96 to 1.02 mV
Power (workload, typical)          43.86 mW                43.91 mW
Setup slack (sign-off)             +79.6 ps                +83.9 ps
Hold slack (sign-off)              +4.8 ps                 +2.2 ps
Router violations                  0                       0
Wire on M5 / M6                    54.9 / 31.7 mm          53.1 / 33.8 mm
Cells after the final stage        25,366                  25,517
Manufacturability checker          PASS (0, 0, 0)          PASS (0, 0, 0)
=================================  ======================  ======================

bank_ir_1's worst points:

::

   PASS  ir  drop/VDD: 0.15286 % (at most 3), 1.07 mV at clkbuf_leaf_72_clk (71.55, 58.05)
             drop/VSS: 0.15343 % (at most 3), 1.07 mV at clkbuf_2_0__f_clk (11.934, 79.92)

On bank_ir_1 the sign-off's routing, drc, lvs, grid, macros, placement and slack checks passed as well. drc ran on
36 of the die's 96 windows, among them windows over the register files, and found no rule beyond the stock ones;
its stock markers are mostly V4.M5.AUX.2 and V5.M6.AUX.2 under the via arrays. The floorplan checker met its 13
targets.

Open points
-----------

- 0.144 um is not in the M6 width table of the technology LEF (0.032, 0.16, 0.288 um), from which the rules script
  takes a widest strap of 0.032 um. The router's checker and the kit's deck accept it; a deck that holds the width
  table would need minimum-width straps there instead.
- Hold slack is thin in both runs (+2.2 and +4.8 ps), on the ``ld0_line`` inputs to the key registers at the fast
  corner, and moves with each new tree.
- The power is an estimate: the register files' power is only their Liberty view's and the limits' 1.2 mW. At
  43.9 mW a bank it lies above the 20 to 30 mW that the top's first drop estimate assumed.
- Not run: the rest of sign-off on bank_ir_1, the bank's abstract and timing views for the top, the top's drop and
  the sum of both levels.
