Top, clean route and first whole sign-off (top_place_7, top_route_8, top_final_2, top_signoff_1)
=================================================================================================

``make stq_top-final`` at commit 923f8ac, eight threads, then ``signoff run signoff/stq_top.toml`` on its views. The
rows are cut round all six inner corners where a trunk meets the spine (104 row pieces each).

=========================================  ===============  ===============
figure                                     top_route_7      top_route_8
=========================================  ===============  ===============
placed setup WNS / TNS                     -32 / -0.04 ns   -49 / -0.40 ns
setup WNS after the clock stage            +41 ps           -59 ps
router violations                          2                0
routed setup WNS / TNS (flow)              -18 / -0.02 ns   -68 / -0.49 ns
hold WNS (flow)                            +5.3 ps          +11.1 ps
cells                                      61,940           60,429
=========================================  ===============  ===============

The detailed router went from 41,510 violations after its first pass to 1 after six and 0 after seven; the route
stage took 10 minutes. The final stage's ECO mended nothing (none left), and repaired timing and limits on extracted
wires in 19 rounds (12 kept): setup from -53.5 to -49.0 ps, the pins at or over a slew or capacitance limit as the
repair counts them from 5,620 to 3,698. Final: 63,290 cells, WNS -49 ps, TNS -0.42 ns, hold +5.3 ps (the flow's
figures). A second run of the same commit's place and route stages gave the same figures to the last digit.

Whole sign-off
--------------

Verdict line::

   SIGNOFF FAIL stq_top (not signed off): 23 passed; failed: routing, lvs, levels; open: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  crossings    10 of 10 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 232 s
   OPEN  electrical   7 of 13 items passed, 232 s
   PASS  corners      11 of 11 items passed, 237 s
   OPEN  slack        31 of 36 items passed, 237 s
   PASS  power        4 of 4 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  macros       7 of 7 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  exceptions   3 of 3 items passed, 670 s
   PASS  constrained  19 of 19 items passed, 670 s
   PASS  sdc          23 of 23 items passed, 682 s
   PASS  ir           2 of 2 items passed, 821 s
   FAIL  lvs          7 of 8 items passed, 887 s
   FAIL  routing      6 of 7 items passed, 996 s
   OPEN  drc          3 of 4 items passed, 1969 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

Failing lines::

   fail slew/func/SS: 1 pins over; worst rebuffer19086/A 0.3409 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst rebuffer19086/A 0.3342 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst rebuffer19086/A 0.3309 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst rebuffer19086/A 0.3409 ns (at most 0.32)
   fail slew/shift/TT: 1 pins over; worst rebuffer19086/A 0.3342 ns (at most 0.32)
   fail slew/shift/FF: 1 pins over; worst rebuffer19086/A 0.3309 ns (at most 0.32)
   fail setup/func/SS: -0.037005 ns (at least 0), br_res[4] to u_alloc.lane_we[12]$_SDFF_PP0_/D; 15 of 14728 endpoints miss, by 0.164 ns in all
   fail hold/func/TT: -0.000408 ns (at least 0), std1_data[144] to u_wr.std_data_q[400]$_DFFE_PP_/D; 2 of 14705 endpoints miss, by 0.000718 ns in all
   fail hold/func/FF: -0.008318 ns (at least 0), std1_data[144] to u_wr.std_data_q[400]$_DFFE_PP_/D; 25 of 14705 endpoints miss, by 0.06358 ns in all
   fail hold/shift/TT: -0.000408 ns (at least 0), std1_data[144] to u_wr.std_data_q[400]$_DFFE_PP_/D; 2 of 18091 endpoints miss, by 0.000718 ns in all
   fail hold/shift/FF: -0.008318 ns (at least 0), std1_data[144] to u_wr.std_data_q[400]$_DFFE_PP_/D; 25 of 18091 endpoints miss, by 0.06358 ns in all
   fail pending/*: nothing fails under the pending row stq_top:lvs: remove the row
   fail pending/*: nothing fails under the pending row stq_top:routing: remove the row
   fail rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (380.48, 196.78) in stq_top, (385.60, 196.78) in 
   fail pending/*: nothing fails under the pending row stq_top:levels: remove the row
   error run: runs/signoff.csv has no row for stq_top: run once with --record, and commit it

Figures::

   bench_drains_per_kcycle=1000 bench_searches_per_kcycle=2000 bench_fwd_latency_max=8 synth_cells=14773 
   die_area_um2=2.131e+05 core_area_um2=2.131e+05 cell_area_um2=7714.1 wire_length_um=2.2254e+06 power_mw=391.4 
   period_ns=1.111 setup_slack_ns=-0.037005 hold_slack_ns=-0.008318 timed_endpoints=34758 exceptions=9 
   excepted_endpoints=228 max_delays_ns=1.111

Routing, LVS and the levels' tie passed; they failed only because the pending list still held rows for them from
``top_final_1``. Open: setup at SS (-37 ps, 15 ends, all branch resolution inputs into the allocation's write
enables), hold at FF (-8.3 ps, 25 ends, store-data inputs, where the flow read +5.3 ps), one pin over the slew
limit, 40 V7.M7.EN.1 markers at the ends of M7 straps, and the record (no row of the top in ``runs/signoff.csv``).
Power 391 mW at SS, static IR passes at the top; with the bank's drop added the sum is 2.52% on VDD and 1.97% on VSS
(``make ir-sum``). The run took 33 minutes, 22 of them in drc.

The project's own checks on top_final_2: rule checker 0 padding, 0 reserved-track and 54 clock-layer findings (on 11
clock trunk nets, short stretches on M5); floorplan and scan targets 13 of 13; scan flush through all 27 chains;
SLVT 0%; flat timing between registers across the hierarchy: setup +20.5 ps at SS, hold +4.9 ps at FF, clock skew
59.1 ps at SS over 38,601 clock pins (``make flat-timing``, after its port paths were set apart, see
``flow/checks/flat_timing.tcl``).

A try on commit 893b74a (top_place_8, top_route_9)
--------------------------------------------------

To mend the setup miss and the clock-layer findings, the allocation's write enables and shadows went to a region
in T1 under the hub and the clock trunk nets were routed first. The placement read -55 ps, the clock stage +18 ps,
and the route was clean, but its routed setup slack fell to -141 ps on 12 ends (the drain lane from u_bank2 and
store-data broadcasts to u_bank6). The flow went back to 923f8ac (commit 8f8dd93), and the final stage's ECO got a
20 ps hold margin and the removal of the V7 vias at the straps' ends (top_final_3).
