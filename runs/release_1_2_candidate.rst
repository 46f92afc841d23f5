=====================================
Release 1.2 of Greisen-STQ: candidates
=====================================

Two runs of the release 1.2 outline (floorplan document, "The release 1.2 outline": notch 29.85% of a 486.00 x
429.84 um bounding box, T1 88 um in row r0 and 56 um north of the spine, spine 63 um) were started as release
runs. Neither reached the sign-off: the top's final stage failed in both, on the ECO that splits broadcast tree
spans. Release 1.1 (commit 1882aa8) stays the last release. The bank is release 1.1's, unchanged; its stages gave
the same figures as there (24,530 cells, flow setup +67.1 ps, hold +7.5 ps).

First candidate: commit 1400f9d, stopped
========================================

A fresh clone of 1400f9d, beside the locked limits, ran ``make release`` with eight threads. Both levels reached
the top's final stage; the run was stopped there.

- Route stage (``top_route_13`` in runs/runs.csv): no global-route overflow, detailed route with no violation
  (265 s), 50,310 cells, setup -27.0 ps and hold +7.1 ps on the flow's extraction. The worst setup ends were
  ``br_res[3]`` into banks 6 and 7, routed 413 um against 209 um of distance.
- Final stage: 182 tree nodes within 30 ps of the slew limit were given back to repair. After repair, 128 tree
  spans still read over 280 ps on the routed wires and were split: 62 from the planned half-way ``BUFx6f``
  repeaters and 65 from spine nodes, 112 of them into T1's junction nodes. These spans are 117 to 145 um long and
  were routed 135 to 199 um through the hub; their load slews read 280 to 488 ps (``bcast_t11309/A`` 487.9 ps
  from ``bcast_span1312``, 131 um apart, 198 um routed). The incremental route of the split left 4,616
  violations. This commit also routes again the nets that the markers name, up to three rounds; that made it worse:
  31,987, 59,218 and 121,316 violations. The run was stopped.

Second candidate: commit 7e48b36, make release failed
=====================================================

A fresh clone of 7e48b36, beside the locked limits, ran ``make release`` with eight threads: exit 2 after 70.5
minutes, in the top's final stage. No sign-off ran.

- Route stage (``top_route_14``): the new step split on the global route's wires every tree span whose load slew
  read over 240 ps. The global route read the tree nodes' input slews as 240 to 280 ps on 240 pins, 280 to 320 on
  182, 320 to 360 on 113 and 360 to 450 on 41, and the step split 576 spans, 488 of them into T1's junction
  nodes. The detailed router then took 1,416 s (part of it beside another run), against 265 s without the split,
  to reach 0 violations; at its 26th iteration 19 were left, all "Same Net" on M2 at x 182 to 186 um, y 120 to
  125 um in the hub (read on a copy of the same stage, trial build t1). 50,886 cells,
  setup +23.7 ps against -27.0 ps, hold +6.7 ps.
- Final stage (``top_final_8``): 136 nodes given back to repair. After repair 120 spans still read over 280 ps,
  101 of them from spine nodes into T1's junction nodes (up to 463.7 ps, ``bcast_t17799/A`` from
  ``bcast_spine7801``). The global route's estimate had read these spans under 240 ps, so the route stage did
  not split them. The incremental route of the final split left 17,334 violations, and five clock-layer rounds
  left 5,786. Extraction refused the layout (RCX-0577, 1,354 faults), and the stage failed after writing its
  views. The flow's own figures for that layout are setup +3.5 ps and hold +11.7 ps, with 53,761 cells at the top
  (56,426 in release 1.1).

Layout picture of this candidate's final top (with its faults): runs/top_final_8.png.

What they show
==============

On the release 1.2 outline, the spans from the spine's middle node to T1's junction, about 135 um across the
hub, route with detours. The spine is 63 um here, against 72 um in release 1.1, and the hub region keeps its
registers on about 30% less area (review row R2-5, major). Splitting those spans after detailed routing breaks
the route. Splitting them at global route works only where the global route's estimate sees the slew, and it
misses about a hundred of them. The fault lies in the plan's tree geometry in the narrower hub, not in the ECO.
The next attempts judge at placement and global route:

- trial ``tA``: every span over 100 um gets a planned repeater (``broadcast_max_span`` 100). It planned 5,408
  repeaters in place of 1,960, and placed 45,792 cells at +25.6 ps setup, against 42,376 cells at +85.6 ps. It was
  stopped after placement as a blunt fix.
- trial ``tB``: the plan's named fallback, arrangement e3 (spine 72 um, 79.92 um drawn; notch 29.3% of a 486.00 x
  438.48 um box), with the route stage's split. It placed 47,935 cells at +53.7 ps setup. Its route and final
  stage are recorded in the README.
