Top, rows cut round T1's inner corners (top_place_6, top_route_7)
=================================================================

``make stq_top-final`` at commit 038abfb, eight threads. After ``top_route_6`` left 1,010 of its 1,570 router
violations in the 20 um square at u_bank1's corner, the rows were cut out of a 28 um square round both corners where
T1 meets the spine on its east side (104 row pieces each), and the split buffers at T2's head became ``BUFx12f``.

=========================================  ===============  ===============
figure                                     top_route_6      top_route_7
=========================================  ===============  ===============
placed setup WNS / TNS                     -604 / -6.85 ns  -32 / -0.04 ns
setup WNS after the clock stage            -71 ps           +41 ps
router violations                          1,570            2
routed setup WNS / TNS                     -121 / -1.48 ns  -18 / -0.02 ns
hold WNS                                   +5.7 ps          +5.3 ps
cells                                      60,265           61,940
=========================================  ===============  ===============

The detailed router went from 36,662 violations after its first pass to 35 after eight and stopped at 2
(``DRT-9910``: "new starts and the exact solver did not open the last knots"), both shorts on M5 at (338.0, 118.8)
um, the corner of u_bank2 where T2 meets the spine. The whole route took 17 minutes, against 38 for ``top_route_6``.

The final stage's ECO then mended nothing (``finish_route`` left 2) and took the wires of the four marked nets away
and routed them again, three rounds: 1, then 2 violations, each time on the same corner (M3 at (338.4, 118.7) um). So
extraction refused the layout and the stage failed; the run was stopped in its third round.

What followed
-------------

The rows are now cut round all six inner corners where a trunk meets the spine (T1's four and T2's two), with the
same 28 um square. Placed WNS on that floorplan: -49 ps (``top_place_7``).
