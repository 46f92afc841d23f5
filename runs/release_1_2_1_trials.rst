=====================================
Release 1.2.1: the top's layout trials
=====================================

The RTL change of release 1.2.1 (a tainted store address is not compared in the bank's search) alters every bank,
so both levels were laid out again. Each trial below is a layout build at eight threads on this RTL, from the bank's
synthesis or the top's floorplan up to the stage named; the figures are the flow's own reports. The bank's layout
was the same file for file in every trial (final DEF and abstract LEF compared by checksum between builds A, E and
G); it has no spare cells.

The problem: spans into the trunks' junctions
=============================================

Trial A (the release 1.3 flow of commit 313f3db with spare cells off at both levels, build ``main``). The route stage
split 111 tree spans whose load slew read over 240 ps on the global route, read 30,957 global-route tracks over 115%
(largest 145% near (147.1, 136.8) um, the junction of T1 and the spine) and routed clean: setup +26.2 ps, hold
+8.6 ps. In the final stage the first global route on the routed layout read 50,922 tracks over 115% and 533 gcell
edges short of free tracks; after repair 44 tree spans read over 280 ps on the flow's extraction (280 to 430 ps),
and the routes of the buffers that split them left 53 violations, which the later rounds did not clear (45 to 100 at
each round). The run was stopped.

Trial B (release 1.2's flow, commit b4c4576, with the new ``rtl/bank_cam.sv``, build ``t12``). The route stage split
501 spans over 240 ps and routed clean (setup +77.0 ps, hold +7.0 ps); the final stage found 132 spans over 280 ps
after repair, and their split left 9,924 violations (3,410 and 2,070 after the first two slew rounds). The run was
stopped. Release 1.2's own layout had closed with 33 such spans; on this netlist its flow does not.

Where the spans go. On trial A's routed layout (``5_route.odb``), of the 1,681 two-pin tree spans whose load lies more
than 80 um from the driver, the median was routed 1.06 times that distance, but 239 were routed over 1.3 times it and
the longest 2.2 times. The spans that the final stage split run from the spine's nodes (``bcast_spine*``) to the
junction nodes of T1 and T2 (``bcast_t1*``, ``bcast_t2*``), 112 to 135 um apart: ``bcast_spine5198`` to
``bcast_t15196`` is 123.4 um and was routed 174.1 um (429.5 ps at its load after repair). The detailed router takes
them round the junctions' full gcells, which the global route's estimate at the route stage does not show, and a
buffer added after detailed routing has to be routed through the same gcells.

Trials that did not close
=========================

- Trial DA (trial A's route; the final stage split spans over 280 ps before repair as well, scratch change): 48
  spans read over 280 ps on the routed wires before any repair, so the spans are long from the detailed route on,
  not from repair. Their split met global routes already 1,349 tracks over their edges, and the router stayed at 21
  to 60 violations. Stopped.
- Trial C (``route_span_slew`` 180 ps instead of 240, build ``main``): the route stage split 503 spans and read
  37,289 tracks over 115%; the detailed route stayed at 417 to 552 violations after 24 passes. Stopped in the route
  stage.
- Trial E (trial C and a greatest length on every tree span over 40 um, 8,808 nets, by ``set_net_routing
  -max_length``): the route stage stayed at 747 to 855 violations. Stopped in the route stage.
- Trial F (trial A and a greatest length of 1.2 times the loads' distance plus 10 um on the 5,254 tree spans over
  80 um, build ``main``): the route stage routed clean with the same slacks as trial A, but the routed spans were
  not shorter: 226 long two-pin spans over the bound against 238 on trial A, median 1.06 times the distance. Stopped
  in the final stage, since its route was trial A's in all that mattered.

The fix: planned repeaters from 110 um
======================================

Trial G (``broadcast_max_span`` 110 um instead of 140, build ``G``; the commit of release 1.2.1 has the same flow and
RTL). The floorplan planned 5,006 span repeaters (2,778 on spine spans and 2,228 on trunk spans) against 2,116, so
the spans from the spine's nodes to the junction nodes are halved before placement. The route stage split 78 spans
over 240 ps and read 21,898 tracks over 115% (largest 143% near (134.5, 140.2) um) against trial A's 30,957, and
routed clean; its setup read -52.1 ps on one end (``scan_out[25]`` from ``u_wr.std_slot_q[7]``, 274 um of wire),
hold +9.2 ps. The final stage gave 42 tree nodes near the slew limit back to repair (trial A: 102), repaired setup
to +29.9 ps, split 22 spans over 280 ps and routed them with 0 violations, split two more load pins over 300 ps in
its first slew round (0 violations) and none in the second, and ended with setup +30.4 ps and hold +12.2 ps on its
extraction, 59,702 cells at the top.

Why this fix: the planned repeater is the fix that the release 1.1 record and the README had named for long
spans (a repeater in the middle of long spans at the floorplan), in place of splits on routed wires. It costs cells
and broadcast power (the release record gives both), and the route stage's split and the final stage's split and
slew rounds stay as they were.

The release layout
==================

Trial G's bank was sized from the netlist and grew by a site and a row (die 9,522.5 um2), over the sign-off's goal of
at most 9,500 um2, and its top grew with it (213,260 um2 against at most 213,200); the sign-offs of the first release
run (commit ecc4eae, the layout of trial G) failed those goals alone. With the bank's outline frozen at the RTL
freeze's (79.92 x 118.80 um die), the release run of commit cfc6848 laid both levels out again: 5,001 planned span
repeaters, 56 spans split at the route stage, 19,036 global-route tracks over 115% (largest 149% near (141.4, 139.1)
um), route clean with setup +10.5 ps and hold +8.6 ps; in the final stage 40 tree nodes given back to repair, setup
+25.6 ps after repair, 20 spans over 280 ps split with 0 violations, one load pin over 300 ps split in the first slew
round (0 violations), none in the second; the flow's extraction read setup +34.2 ps and hold +12.1 ps at the end.
