==========================================================
Top final 4: branch inputs, port budgets and clock layers
==========================================================

The top was rebuilt from synthesis on the RTL of commit 22c26a2 (top_place_9, top_cts_4, top_route_10,
top_final_4), with the bank rebuilt by the same flow (bank_final_4). Three faults of top_final_3 were
fixed at their cause.

Branch inputs into the allocation
=================================

top_signoff_2 failed setup at SS on 15 ends::

   fail setup/func/SS: -0.036962 ns (at least 0), br_res[8] to u_alloc.lane_we[12]$_SDFF_PP0_/D; 15 of 14728 endpoints miss

The branch inputs killed or resolved an allocation of the same cycle before it was registered at the hub,
205 to 255 um from their ports. The allocation register now takes the allocation as it comes, and the
branch register kills or resolves it a cycle later as it enters each bank (review row P-5). The new script
``flow/checks/port_reach.tcl`` lists every register that each input port reaches, with its distance from
the port and the worst setup slack from it:

================================  ============================================  ==============================
port reach (flow, extracted)      top_final_3                                   top_final_4
================================  ============================================  ==============================
branch inputs end at              ``u_bcast.br_*_q``, ``u_alloc.lane_we``,      ``u_bcast.br_*_q``,
                                  ``lane_shadow``, ``alloc_ready``              ``alloc_ready``
worst slack of a port path        -37 ps (sign-off, ``br_res`` to ``lane_we``)  +24.7 ps (``std0_valid`` into
                                                                                the store-data clock gate)
================================  ============================================  ==============================

Every input port of top_final_4 ends at its own input register, at ``alloc_ready`` (``br_kill``,
``br_valid``, the rule of the cycle after a kill), or at the clock gate of its input register
(``std*_valid``, ``untaint_valid``, ``br_valid``, 155 to 266 um from their ports, with +24.7 ps or more).

Port budgets in the flow
========================

The flow and the sign-off disagreed by 12.8 ps on the hold of 21 store-data inputs. On one path,
``std1_data[92]`` into ``u_wr.std_data_q[348]`` at FF:

==========================================  =================  =================  ================
                                            flow, old          flow, new          sign-off
==========================================  =================  =================  ================
reference register's clock arrival          286.6 ps [#]_      269.9 ps           270.7 ps
port to D, 5% early derate                  59.6 ps            59.6 ps            56.6 ps
capture register's clock                    318.8 ps           318.8 ps           322.0 ps
library hold time                           2.2 ps             2.2 ps             2.5 ps
slack                                       +17.1 ps           +0.5 ps            -5.3 ps
==========================================  =================  =================  ================

.. [#] The constraints were read before any parasitics, so the register nearest the mean clock arrival
   was chosen on bare arrivals: on the extracted wires that register is clocked 16.7 ps after the one
   nearest the mean, so the flow read the port 16.7 ps later than the sign-off's reference gives it.

The derates are the SDC's in both. The remaining 5.8 ps come from the sign-off's own extraction (its via
resistances; the capture clock 3.2 ps later and the input path 3.0 ps shorter) and from one reference
register for both corners in the flow against one a corner in the sign-off. The clock, route and final
stages now read the constraints again once their wires are estimated or extracted (``time_ports``), and the
ECO repairs hold to 12 ps, twice that difference. The top's layout stages keep slews under 300 ps, 20 ps
under the cells' 320 ps.

Clock layers
============

On top_final_3 the rule checker found 51 clock-layer findings: short M5 and M4 jogs by which the router
changed M6 tracks on trunk nets, in the crowded stretches between M7 strap pairs, 1 to 16 um from any
pin. Three tries on the route of top_final_3's tree:

=====================================================  ========
try                                                    findings
=====================================================  ========
as routed (top_final_3's route)                        42
trunk nets routed first (``-first_nets``)              57
the nine nets again, first and without timing          62
the nine nets again without the double-spacing rule    21, then 1 after three rounds
=====================================================  ========

The ECO stage now finds such nets with the rule checker on a DEF of the database and routes them again
without the tree's double-spacing rule, before and after timing repair. On top_final_4: 33 nets, then 3,
then none before repair; 6, then none after it. The rule checker reads 0 padding, 0 reserved-track and
0 clock-layer findings on the final DEF of both levels.

Results
=======

=========================  ================  ================  ================  ================
stage                      top_place_9       top_cts_4         top_route_10      top_final_4
=========================  ================  ================  ================  ================
setup WNS at SS (flow)     -66.6 ps          +54.6 ps          -84.9 ps          +14.9 ps
hold WNS (flow)            -                 +5.6 ps           +7.1 ps           +6.5 ps
cells                      49,474            59,063            62,799            65,676
=========================  ================  ================  ================  ================

The route stage's setup repair on global-route estimates was taken back by the router (RSZ-9930: the
repair read +18.9 ps but timed in full ended at -464 ps), so top_route_10 kept the tree's logic at
-84.9 ps. Its worst paths (store data into u_bank6, drain lanes from u_bank2) read +19.5 ps once
extracted at the start of the ECO. The cause of the -464 ps was not found; the same repair on top_final_3's
tree was kept.

The sign-off's timing checks alone on top_final_4 (``signoff run --only slack,electrical,clocks,sdc,constrained``,
run top_timing_1): slack and electrical pass on every item, setup +13.9 ps at SS (u_bank6 into
``u_sel.hub_older``), hold +4.0 ps at FF (``scan_in[23]`` into u_bank7), and no pin over the slew limit
(the worst at 237.8 ps). Clocks, sdc and constrained pass. The two pending rows were removed. The whole
sign-off of both levels is recorded in the README.

.. image:: top_final_4.png
