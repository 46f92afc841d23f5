Bank, whole sign-off at the top's closing commit (bank_signoff_3)
=================================================================

The whole sign-off of the bank, ``signoff run signoff/stq_bank.toml``, at commit aacf9f5. The bank's RTL, constraints
and layout are those of bank_signoff_2: the flow library changed only in steps that a level without hardened blocks
passes over, and the bank's placement stage, run again on the changed library, wrote the same database, so no later
stage ran again. Figures that rest on the register files' typical-only timing and power views (their paths' slack,
power, IR drop) are estimates.

Verdict line::

   SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  crossings    4 of 4 items passed, 106 s
   PASS  bench        14 of 14 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 174 s
   PASS  electrical   13 of 13 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  corners      11 of 11 items passed, 191 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  routing      5 of 5 items passed, 274 s
   PASS  drc          3 of 3 items passed, 442 s
   PASS  gatesim      22 of 22 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  clocks       10 of 10 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 869 s
   PASS  sdc          20 of 20 items passed, 871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

Figures::

   bench_drains_per_kcycle=1000 bench_searches_per_kcycle=2000 bench_fwd_latency_max=8 synth_cells=19401 die_area_um2=9494.5 core_area_um2=9069.9 cell_area_um2=3861.9 wire_length_um=2.5416e+05 power_mw=43.982 period_ns=1.111 setup_slack_ns=0.083592 hold_slack_ns=0.005426 timed_endpoints=25421 exceptions=1 excepted_endpoints=0

The figures equal bank_signoff_2's: setup +83.6 ps at SS, hold +5.4 ps at FF, 43.98 mW, 25,421 timed endpoints.
The run took 14 min 37 s.
