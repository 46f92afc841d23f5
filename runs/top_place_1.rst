Top, first floorplan and placement on the bank's views (top_place_1)
=====================================================================

The top's RTL (commit 654b4ad) was synthesised with the flow's synthesis script, the bank a black box read through
its slow view: 11,087 cells, 2,527 of them registers. The bank's abstract came from the bank's final run of the same
evening: LEF of 79.92 x 118.80 um and Liberty at the slow, typical and fast corners. The top's floorplan and
placement ran with the block scripts of commit 72565df on four threads. The flow library does not yet read a
hardened block's views for the top, so the run used copies of the library's two stage scripts with four changes:
the bank's LEF and Liberty read before linking, the scan swap ahead of the block floorplan (a swapped flop is a new
instance and leaves its placement region otherwise), the library's grid left out (the top builds its own), and the
scan stitch and the end-of-stage design check left out, since the top's own chains 24 to 26 are not stitched yet.
Floorplan and placement took about 80 s, the congestion estimate 32 s more.

.. image:: top_place_1.png
   :width: 300

The picture shows the cell density of the placement: the banks, T1 between the west columns, S1 across the middle,
T2 in the south arm.

Results
-------

===================================  ======================================
figure                               value
===================================  ======================================
die                                  460.08 x 421.20 um, L
notch                                219.89 x 239.76 um, 27.2% of the box
cells (no taps), area                48,076, 4,917 um2
utilisation (cells, taps, banks)     41.9% of the core
setup WNS, func, slow                -840.9 ps, 193 failing endpoints
setup WNS, func, fast                -317.1 ps
hold WNS, func, slow / fast          +20.3 ps / +4.9 ps (ideal clocks)
setup WNS, shift, slow               -3068.7 ps (constraints, below)
global-route overflow                1,803 gcell edges, worst 158% at the
                                     hub's north-east corner
floorplan checker                    8 floorplan targets pass, the 5 scan
                                     targets miss (no chains)
===================================  ======================================

Slack is at placement, with ideal clocks and wires estimated from the placement, and without the clock stage's
timing repair: the placement stage only repairs slew, load and long wires. The wire budget of each trunk cut and the
global route's use of each part of the L are in the floorplan document ("Floorplan and clocking").

The failing endpoints fall into three groups:

=====================================  =========  ===========  ==================================================
endpoints                              count      worst        cause
=====================================  =========  ===========  ==================================================
``u_bank0``, ``u_bank1`` inputs        59         -841 ps      broadcasts from the hub into the banks of T1's
                                                               south row; repair left a BUFx2 driving 63 fF
``u_sel`` (select, read grant)         93         -587 ps      search results of all eight banks, about 20
                                                               levels of logic, up to 350 um from the far banks
``u_merge``, ``u_alloc``, scan outs    41         -147 ps      drain lane into T1's north end, branch into
                                                               allocation
=====================================  =========  ===========  ==================================================

The search path is the one the floorplan cannot close: the bank's search results leave its register about 195 ps
after the edge (its clock-to-output less its own tree), and the select and grant take about 750 ps of logic, so even
the nearest banks leave little for the wires. The plan keeps one spare cycle of the forwarding latency for a wire
stage; a register on the search results at the hub's inputs, or a split of the select over two cycles, would take
it. The broadcasts need the bank's inputs by about 640 ps (the branch inputs have 257 ps of setup inside the bank),
which the clock stage's repair can reach over 350 um only with strong buffers.

The shift mode misses by 3.07 ns on the scan enable into the rp_clk registers: the constraints bound every path
from clk to rp_clk by one core period, and the scan enable's input delay of 4 ns counts from clk.

What was tried
--------------

Before the bank's views existed, with a stand-in abstract of the bank's planned size (80.95 x 120.42 um), trunks of
40 and 30 um (the plan's) left 58,279 gcell edges over capacity and trunks of 60 um left 2. With an abstract written
from the bank's final database, still without timing views, the cut above the hub took 90% of T1's tracks at 60 um
and 77% at 70 um, with no overflow. With the bank's timing views the placer's repairs multiplied the cell count (18,000 without views,
48,000 with), and the following floorplan changes took the overflow down:

===================================================================  ========  =========
change                                                               overflow  setup WNS
===================================================================  ========  =========
registers in regions at their pins, as the plan places them          20,999    -408 ps
soft 5 um strips in front of the bank pin edges                      13,339    -413 ps
broadcasts to the south arm through one buffer at T2's head          14,278    -577 ps
the dead-end channel between u_bank1 and u_bank2 closed to wires     11,484    -815 ps
no rows between stacked banks                                        1,803     -841 ps
===================================================================  ========  =========

Most of the overflow before the last two changes lay over the banks of column c1: cells placed in the 2 um rows
between u_bank5 and u_bank7, and routes taken down the closed channel, could only reach T1 across a bank. The
setup figures move by a few hundred ps between runs of the same netlist, since the timing-driven placer spends most
of its repairs on the search path that no placement can close; they rank nothing here.

Wider regions, which let the placer put the hub's select and the store registers between the banks they serve,
made the timing-driven placement diverge (130,000 cells, millions of gcell edges over capacity) and were dropped. Without
timing-driven placement the overflow was 37,741 and WNS -1.4 ns.

A trial of the clock stage on this placement built the trunk and its taps and padded the taps to equal mean
latency. With one tap for a region's registers and its clock gates together, the gated registers lagged and the
latencies spread from 322 to 959 ps, the banks' own trees counted; with a tap of their own for the gates, the taps
ended within 28 ps (530 to 558 ps) and the top's registers between 500 and 700 ps, with 238 ps of skew between
registers joined by a path. The plain tree builder from the port spread them from 285 to 742 ps. After that stage's
repair the functional mode stood at -371 ps setup and -7.6 ps hold at the slow corner.

The sign-off command's early run on the placed DEF (``signoff run signoff/stq_top.toml --early``) passed its five
groups: the placement's taps over the polygon's rows, and the constraints in both modes, with the 2,527 scan inputs
still undriven. The placement stage's own legality check passed on the L as well.

What was not run
----------------

No detailed routing, extraction or whole sign-off run of the top. The static IR figures in the floorplan document are
from the grid analysis of the open tools with assumed bank powers. The top's scan chains are not stitched.
