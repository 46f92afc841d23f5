Bank, whole sign-off that passes (bank_signoff_2)
==================================================

The whole sign-off of the bank, ``signoff run signoff/stq_bank.toml``, repeated at commit 1bfc027 on the same
routed bank as bank_signoff_1, once its pending row for the missing record was gone. Figures that rest on the
register files' typical-only timing and power views (their paths' slack, power, IR drop) are estimates.

Verdict line::

   SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  bench        14 of 14 items passed, 79 s
   PASS  macros       7 of 7 items passed, 106 s
   PASS  crossings    4 of 4 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  corners      11 of 11 items passed, 203 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  rtl          6 of 6 items passed, 207 s
   PASS  routing      5 of 5 items passed, 239 s
   PASS  drc          3 of 3 items passed, 480 s
   PASS  gatesim      22 of 22 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 548 s
   PASS  power        3 of 3 items passed, 630 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  exceptions   3 of 3 items passed, 869 s
   PASS  clocks       10 of 10 items passed, 870 s
   PASS  constrained  19 of 19 items passed, 870 s
   PASS  sdc          20 of 20 items passed, 871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

Figures::

   bench_drains_per_kcycle=1000 bench_searches_per_kcycle=2000 bench_fwd_latency_max=8 synth_cells=19401 die_area_um2=9494.5 core_area_um2=9069.9 cell_area_um2=3861.9 wire_length_um=2.5416e+05 power_mw=43.982 period_ns=1.111 setup_slack_ns=0.083592 hold_slack_ns=0.005426 timed_endpoints=25421 exceptions=1 excepted_endpoints=0

The worst paths are those of bank_signoff_1: setup +83.6 ps at SS (``std_sel1`` to the store-data register),
hold +5.4 ps at FF (``ld0_line[27]`` into the search-key register).
