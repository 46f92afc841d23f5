Top, hand-off views from a route that does not close (top_final_1)
==================================================================

``make stq_top-final`` at commit 4869c3b, on the route of the committed settings (placement density 0.35, as
top_route_4, which this run repeats to the same figures: the detailed router stops at 9,489 violations,
DRT-9910). Extraction refuses the layout (RCX-0577, 3,138 shorts), so the final stage writes the DEF, netlist,
SDC and GDS (with the eight banks' layouts) for the sign-off's report and then fails, as the flow now does for a
layout with shorts. The same netlist and DEF came out of two runs (DEF checksum bd58b80e).

.. image:: top_final_1.png
   :width: 300

================================  ==========================================
figure                            top_final_1
================================  ==========================================
cells (no fill)                   61,150
utilisation                       40.3% (cells, taps and banks over the core)
router violations                 9,489, 5,097 of them at the hub
setup WNS in the final report     +71.6 ps, without parasitics (not a figure
                                  of the layout: wires take no time)
routed setup WNS (route stage)    -622 ps, as top_route_4
rule checker                      padding 0, reserved-track 0, clock-layer 298
floorplan checker                 13 of 13 targets
================================  ==========================================

The clock-layer findings are router stubs below M6 on clock nets above the last buffer level, away from their
pins. The final report's slack has no meaning here, since no parasitics could be read; the routed slack is the
route stage's. The cause and the next step are those of top_route_4: the hub carries more wires than detailed
routing can place, and the lane merge, flat in the RTL, brings 1,442 bank outputs into it.
