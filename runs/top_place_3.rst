Top, placement through make with a free-of-overflow estimate (top_place_3)
==========================================================================

The top now runs through ``make stq_top-synth stq_top-floorplan stq_top-place`` from the repository: the flow reads
the bank's LEF and per-corner views, swaps the scan flops before the block floorplan, lets the top lay its own grid
and stitches the top's chains 24 to 26. The M7 straps moved off the reserved tracks (one M7 signal track in twenty).
The RTL is commit f120d86 (the hub's drain-ready register), 3,080 top registers after the scan swap; the first four
rows below are on commit 424bfdc. Every run is the placement stage's own global route (``reports/place.congestion.rpt``),
at eight threads and the placer's default seed; the same settings gave the same figures twice.

Cause
-----

Of the 9,383 overflowing gcell edges of the first run through make, 7,800 lay inside banks, on horizontal edges
without capacity: the global route crossed u_bank1 and u_bank2 (and u_bank5, u_bank7 near the hub) on M6, because
the detour along S1 and down a trunk was full where it left the spine. Two kinds of cells made these wires:

- Buffers that the timed placement and repair left on the far side of a bank from all their pins, where
  legalisation had pushed them out of the bank (for example ``rebuffer16251`` at T2's foot, driven from T1 at
  y = 60 um and driving only T1 cells at y = 60 um). They now go back to their driver after global placement and
  after repair (``stray_distance``, 166 to 213 buffers a run).
- Buffers of the broadcasts packed into the soft strip in front of each bank's pins (the strip at x = 338.5 um held
  a column of them in front of u_bank2), so that neither the pins nor the trunk beside them had tracks left. The
  strip is now a placement blockage from behind the row's end cap to 5 um off the bank.

The trunks were widened at the same time (T1 88.1 um, T2 68.3 um, S1 71.3 um; die 486.0 x 429.8 um, notch 26.2%).

Runs
----

====  ====================================================  ========  ============  ======  =========
run   change                                                overflow  setup WNS     cells   RTL
====  ====================================================  ========  ============  ======  =========
a     through make, M7 straps off the reserved tracks       9,383     -817 ps       47,245  424bfdc
b     a + stray buffers back to their driver                4,904     -803 ps       47,245  424bfdc
c     b + T1 88, T2 68, S1 64 um set                        1,496     -396 ps       50,221  424bfdc
d     c + strays also after global placement                2,028     -393 ps       50,148  424bfdc
e     d on the new RTL                                      2,771     -383 ps       51,621  f120d86
f     e + routability-driven placement                      2,279     -519 ps       58,378  f120d86
g     e + hard pin strip (kept)                             11        -98 ps        50,692  f120d86
h     g with a 6 um strip                                   1,880     -434 ps       50,087  f120d86
i     g with T1 0.432 um wider (c1 moved one step)          15        -152 ps       51,437  f120d86
====  ====================================================  ========  ============  ======  =========

Run f spread the hub and left more buffers (58,378 cells) and moved the overflow into T1 under the hub, so it was
dropped. Runs h and i show how sensitive the estimate is to the strip and to the column's place; g is kept. In g the
11 edges left are 7 horizontal edges of capacity 0 at u_bank5's search pins next to the hub (usage 1 each) and 4
vertical edges in S1's top row at the hub (one or two tracks over).

Timing at placement (g), functional mode at SS: WNS -98 ps, TNS -1.69 ns, hold +4.8 ps; the worst ends are the
banks' chain outputs to the ``scan_out`` ports at T1's foot and the branch inputs into ``u_alloc.lane_we``.

Wire budget of g (``make stq_top-budget``):

================  ====  =========  ========  ========  ====  ================================  =============  ===
cut               nets  broadcast  one bank  bank out  top   free tracks                       M7 over banks  use
================  ====  =========  ========  ========  ====  ================================  =============  ===
T1 north          2239  1008       75        812       344   5617 (M3 2673, M5 1948, M7 996)   1622           40%
T1 over the hub   4226  1198       150       1442      1436  5617 (M3 2673, M5 1948, M7 996)   1622           75%
T1 under the hub  3045  1477       92        948       528   5336 (M3 2535, M5 1855, M7 946)   1622           57%
T2                1908  1024       72        812       0     4193 (M3 1990, M5 1460, M7 743)   1624           46%
S1 east           2422  1146       143       812       321   3584 (M2 1050, M4 1485, M6 1049)  0              68%
S1 west           1344  417        16        275       636   3584 (M2 1051, M4 1485, M6 1048)  0              38%
================  ====  =========  ========  ========  ====  ================================  =============  ===

The cut above the hub is still the fullest (75%): its 1,442 bank outputs are the flat lane merge, and a merge
chained along the trunks in the order of the banks would take about 1,000 wires off it.

What was not run
----------------

No seed was varied. The picture ``top_place_3.png`` is the placement of g.
