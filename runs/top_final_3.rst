Top, final stage with the ECO's hold margin and strap-end vias, and its whole sign-off (top_final_3, top_signoff_2)
===================================================================================================================

The placement and route of commit 923f8ac again (commit 8f8dd93 took the flow back after the try of 893b74a):
``make stq_top-route`` gave top_route_8's figures to the last digit (41,510 violations after the first pass, 0 after
the seventh, routed WNS -67.8 ps, hold +11.07 ps). The final stage of commit 7a19a38 then ran its ECO: 197 VDD and
253 VSS V7 vias within 1 um of an M7 strap's end removed, no router marker to mend, and repair on extracted wires
with a 20 ps hold margin (22 rounds): setup -53.5 to -49.1 ps, hold +9.6 to +7.5 ps in the flow's view. Final:
63,892 cells, WNS -49 ps, TNS -0.43 ns (the flow's figures). The whole sign-off ran with ``--record``.

Verdict line::

   SIGNOFF FAIL stq_top (not signed off): 26 passed; failed: drc; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  crossings    10 of 10 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 299 s
   OPEN  electrical   7 of 13 items passed, 300 s
   OPEN  slack        33 of 36 items passed, 301 s
   PASS  corners      11 of 11 items passed, 302 s
   PASS  grid         7 of 7 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  macros       7 of 7 items passed, 411 s
   PASS  power        4 of 4 items passed, 491 s
   PASS  clocks       16 of 16 items passed, 683 s
   PASS  exceptions   3 of 3 items passed, 684 s
   PASS  constrained  19 of 19 items passed, 684 s
   PASS  sdc          23 of 23 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  lvs          7 of 7 items passed, 793 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  routing      6 of 6 items passed, 919 s
   FAIL  drc          3 of 4 items passed, 1764 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Failing lines::

   fail slew/func/SS: 1 pins over; worst rebuffer19086/A 0.3397 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst rebuffer19086/A 0.3331 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst rebuffer19086/A 0.3298 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst rebuffer19086/A 0.3397 ns (at most 0.32)
   fail slew/shift/TT: 1 pins over; worst rebuffer19086/A 0.3331 ns (at most 0.32)
   fail slew/shift/FF: 1 pins over; worst rebuffer19086/A 0.3298 ns (at most 0.32)
   fail setup/func/SS: -0.036962 ns (at least 0), br_res[8] to u_alloc.lane_we[12]$_SDFF_PP0_/D; 15 of 14728 endpoints miss, by 0.1526 ns in all
   fail hold/func/FF: -0.005293 ns (at least 0), std1_data[92] to u_wr.std_data_q[348]$_DFFE_PP_/D; 21 of 14705 endpoints miss, by 0.02635 ns in all
   fail hold/shift/FF: -0.005293 ns (at least 0), std1_data[92] to u_wr.std_data_q[348]$_DFFE_PP_/D; 21 of 18091 endpoints miss, by 0.02635 ns in all
   fail pending/*: nothing fails under the pending row stq_top:drc: remove the row

Figures::

   bench_drains_per_kcycle=1000 bench_searches_per_kcycle=2000 bench_fwd_latency_max=8 synth_cells=14773 
   die_area_um2=2.131e+05 core_area_um2=2.131e+05 cell_area_um2=7766.4 wire_length_um=2.2275e+06 power_mw=391.54 
   period_ns=1.111 setup_slack_ns=-0.036962 hold_slack_ns=-0.005293 timed_endpoints=34758 exceptions=9 
   excepted_endpoints=228 max_delays_ns=1.111

Against top_signoff_1: the V7.M7.EN.1 markers are gone and drc passes on its items (it failed only on the stale
pending row for it); hold at FF went from -8.3 ps on 25 ends to -5.3 ps on 21, and hold at TT passes; setup at SS
(-37 ps, 15 ends, the branch inputs into the allocation's write enables) and the one slew pin are unchanged. Every
check but slack and electrical passes. The run took 31 minutes, 20 of them in drc.

The project's own checks on top_final_3: rule checker 0 padding, 0 reserved-track, 51 clock-layer findings (short
stretches of clock trunk nets on M5); scan flush through all 27 chains; SLVT 0%; flat timing between registers
across the hierarchy: setup +30.5 ps at SS, +333.1 at TT, +489.8 at FF, hold +20.8, +13.0 and +7.5 ps, clock skew
63.0, 51.5 and 52.3 ps over 38,601 clock pins; IR sum 2.52% VDD and 1.97% VSS with bank_signoff_3 (estimates).

What was not done
-----------------

The setup miss needs the allocation's write-enable registers nearer the south edge or the branch's kill of a
same-cycle allocation taken one stage later; the one try of the first (top_route_9) lost time elsewhere and was taken
back. The hold miss needs delay on 21 store-data inputs beyond what the flow's own view asks for. Neither was tried
by ECO on this layout.
