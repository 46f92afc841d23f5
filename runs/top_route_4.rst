Top, route with the top's cells spread (top_route_4)
====================================================

Placement density 0.35 in place of 0.55, all else as in ``top_route_3``. At placement the global route left 2
overflowing edges and 12,379 tracks over 115% of what detailed routing can fill (was 11 and 32,215); setup WNS at
placement fell to -950 ps on a few broadcast trees (-98 ps before), and the clock stage brought it to -81 ps
(hold +7.9 ps, 57,177 cells). In the route stage the global route left 7 pin-access edges (accepted), repair on
its wires reached -39 ps (41 ends), and after repair 54,726 tracks stood over 115%.

The detailed router now converged part of the way, from 114,419 violations to 16,997 in six passes and to 8,702 in
sixteen more, and stopped at 9,489 (``DRT-9910``): 5,097 of them in the 40 um square at the hub (x 120 to 160 um,
y 160 to 200 um), the rest along T1. The detours cost timing: the routed setup WNS is -622 ps (TNS -38.8 ns), worst
from the select's ``hub_seq`` registers into ``rd_slot``, ``last`` and ``lane_status``, all inside the hub.

=====================  ================  ================
figure                 top_route_3       top_route_4
=====================  ================  ================
placement density      0.55              0.35
router violations      104,941           9,489
routed setup WNS       -208 ps           -622 ps
routed setup TNS       -8.40 ns          -38.8 ns
hold WNS               +9.5 ps           +10.9 ps
cells                  63,399            61,150
=====================  ================  ================

The hub, where T1 meets S1 and the eight banks' search results and the lanes converge, holds more wires than
detailed routing can place: the cut above it carries 4,226 nets (75% of T1's tracks, ``top_place_3``), 1,442 of them
the banks' outputs of the flat lane merge. Neither database is fit for sign-off.
