Top, clock tree balanced across clock gates and the banks (top_cts_3)
=====================================================================

The clock stage ran through ``make stq_top-cts`` on the placement of ``top_place_3`` (run g). The top's trunk and taps
are as before; two things changed in ``flow/blocks/stq_top/clock.tcl``.

- The tree builder makes a tree under each clock gate, as deep as the gate's registers are many, and balances none
  of them against the others. The top's 369 clock gates on ``clk`` spread their registers over 130 ps (534 to
  665 ps at SS), the small gates early and the hub's large ones late. Each gate whose registers come early now gets
  pad buffers in front of its clock pin until their mean latency reaches that of the latest gate (two rounds,
  2,670 ``BUFx2`` in all).
- A bank's registers see its pin's clock plus its own tree, which the bank's slow view gives as a table over the
  slew at the pin (206 to 239 ps). The taps were padded with the table's largest value; they now read it at the
  pin's slew (29 to 32 ps, 213 ps), so the banks' registers are no longer 25 ps early.

Results (functional mode, SS, estimated wires)
----------------------------------------------

=========================================  =====================  =====================
figure                                     gates not padded       top_cts_3
=========================================  =====================  =====================
top registers on clk, latency              525 to 665 ps          550 to 608 ps
(99% of them)                              550 to 656 ps          555 to 598 ps
bank clock pins                            370 to 376 ps          366 to 373 ps
bank registers (pin plus the view's tree)  about 585 to 615 ps    about 580 to 590 ps
setup WNS / TNS                            -94.6 ps / -1.39 ns    -78.0 ps / -2.29 ns
hold WNS                                   +5.1 ps                +6.8 ps
cells                                      56,774                 60,580
=========================================  =====================  =====================

The spread of the clock over every register of ``clk``, the banks' own 30 ps included, is thus about 60 ps at SS
against the 100 ps that the requirements allow, by the tree's estimate before routing. The timer's own skew report
(``reports/cts.skew.rpt``) takes a bank's clock pin for a register and so reads the bank's tree as skew; it is not
the figure to hold to the limit.

Failing ends after the stage: the banks' chain outputs to ``scan_out[18..23]`` (-78 ps, held to the functional
500 ps output budget across the whole die from the banks of row r2 to T1's foot) and the branch inputs into
``u_alloc.lane_we`` (-68 ps).

What was not measured
---------------------

The fast corner's spread was not read per register. The 2,670 pad buffers sit on nets above the last buffer level,
so the rules route them on M6 and M7 (3,318 such nets).
