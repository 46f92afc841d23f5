Bank, first whole sign-off (bank_signoff_1)
============================================

The whole sign-off of the bank, ``signoff run signoff/stq_bank.toml --record``, on the routed bank of commit
7d770e5's flow (the power grid of bank_ir_1 and a hold margin of 12 ps) and the RTL and bench of that commit. Every
check passed but ``record``, which failed only because the pending list still held its row for the missing
record; the run wrote ``runs/signoff.csv``, and the row was removed. The figures are estimates where they rest on
the register files' typical-only timing and power views (slack on their paths, power, IR drop).

Verdict line::

   SIGNOFF FAIL stq_bank (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Checks::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  crossings    4 of 4 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  corners      11 of 11 items passed, 191 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  macros       7 of 7 items passed, 193 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  bench        14 of 14 items passed, 212 s
   PASS  routing      5 of 5 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  drc          3 of 3 items passed, 426 s
   PASS  gatesim      22 of 22 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  power        3 of 3 items passed, 597 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  exceptions   3 of 3 items passed, 817 s
   PASS  constrained  19 of 19 items passed, 818 s
   PASS  clocks       10 of 10 items passed, 818 s
   PASS  sdc          20 of 20 items passed, 820 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

Worst slack by mode and corner::

   setup/func/SS: 0.083592 ns (at least 0), std_sel1 to u_data.std_data_q[9]$_DFFE_PP_/D
   hold/func/SS: 0.018609 ns (at least 0), ld1_line[3] to u_cam.g_lane[1].key_line[42]$_DFFE_PP_/D
   setup/func/TT: 0.18592 ns (at least 0), std_sel1 to u_data.std_data_q[9]$_DFFE_PP_/D
   hold/func/TT: 0.013008 ns (at least 0), ld0_line[22] to u_cam.g_lane[0].key_line[22]$_DFFE_PP_/D
   setup/func/FF: 0.2398 ns (at least 0), std_sel1 to u_data.std_data_q[9]$_DFFE_PP_/D
   hold/func/FF: 0.005426 ns (at least 0), ld0_line[27] to u_cam.g_lane[0].key_line[66]$_DFFE_PP_/D
   setup/shift/SS: 5.4052 ns (at least 0), scan_en to clockgate$_375/SE
   hold/shift/SS: 0.018609 ns (at least 0), ld1_line[3] to u_cam.g_lane[1].key_line[42]$_DFFE_PP_/D
   setup/shift/TT: 5.5472 ns (at least 0), scan_en to clockgate$_375/SE
   hold/shift/TT: 0.013008 ns (at least 0), ld0_line[22] to u_cam.g_lane[0].key_line[22]$_DFFE_PP_/D
   setup/shift/FF: 5.6231 ns (at least 0), scan_en to clockgate$_375/SE
   hold/shift/FF: 0.005426 ns (at least 0), ld0_line[27] to u_cam.g_lane[0].key_line[66]$_DFFE_PP_/D

Figures::

   bench_drains_per_kcycle = 1000.0
   bench_min_drains_per_kcycle = 1000.0
   bench_max_drains_per_kcycle = 1000.0
   bench_searches_per_kcycle = 2000.0
   bench_min_searches_per_kcycle = 2000.0
   bench_max_searches_per_kcycle = 2000.0
   bench_fwd_latency_max = 8.0
   bench_min_fwd_latency_max = 8.0
   bench_max_fwd_latency_max = 8.0
   rtl_simulation_s = 5.962999999999999
   lines_percent = 100.0
   branches_percent = 100.0
   mutants_percent = 96.66666666666667
   control_mutants_percent = 90.0
   synth_cells = 19401
   logic_cells = 19396
   registers = 4441
   crossings = 0
   die_area_um2 = 9494.496
   die_width_um = 79.92
   die_height_um = 118.8
   core_area_um2 = 9069.9264
   core_width_um = 77.76
   core_height_um = 116.64
   placed_cells = 25979
   cell_area_um2 = 3861.93582
   macro_area_um2 = 612.864
   utilisation_pct = 49.9775861466748
   wire_length_um = 254156.905
   vias = 329715
   wire_length_M1_um = 0.0
   wire_length_M2_um = 42002.319
   wire_length_M3_um = 64233.864
   wire_length_M4_um = 60198.17
   wire_length_M5_um = 53496.512
   wire_length_M6_um = 34226.04
   wire_length_M7_um = 0.0
   wire_length_M8_um = 0.0
   wire_length_M9_um = 0.0
   wire_length_Pad_um = 0.0
   router_violations = 0
   power_mw = 43.98188005885224
   internal_power_mw = 32.734419795866756
   switching_power_mw = 3.240334909299456
   leakage_power_mw = 0.8071236533139341
   clock_power_mw = 2.2505077225378756
   sequential_power_mw = 2.0944705090695237
   combinational_power_mw = 2.461182542978509
   macro_power_mw = 37.17571928426623
   pad_power_mw = 0.0
   workload_ns = 3054.247
   workload_energy_nj = 134.33152522410927
   ir_drop_pct = 0.15628571428570406
   ir_drop_mv = 1.0939999999999284
   drc_violations = 0
   drc_stock_markers = 36444
   wire_capacitance_SS_pf = 44.35794480817977
   wire_capacitance_TT_pf = 44.35794480817977
   wire_capacitance_FF_pf = 44.35794480817977
   setup_slack_func_SS_ns = 0.083592
   hold_slack_func_SS_ns = 0.018609
   setup_slack_func_TT_ns = 0.170544
   hold_slack_func_TT_ns = 0.013008
   setup_slack_func_FF_ns = 0.205753
   hold_slack_func_FF_ns = 0.005426
   setup_slack_shift_SS_ns = 5.405183
   hold_slack_shift_SS_ns = 0.018609
   setup_slack_shift_TT_ns = 5.54722
   hold_slack_shift_TT_ns = 0.013008
   setup_slack_shift_FF_ns = 5.623098
   hold_slack_shift_FF_ns = 0.005426
   period_ns = 1.111
   period_clk_ns = 1.111
   setup_slack_ns = 0.083592
   hold_slack_ns = 0.005426
   clock_arrival_clk_func_SS_ns = 0.1955838203107408
   clock_arrival_clk_func_TT_ns = 0.14508962846205808
   clock_arrival_clk_func_FF_ns = 0.11707239878405765
   clock_arrival_clk_shift_SS_ns = 0.1955838203107408
   clock_arrival_clk_shift_TT_ns = 0.14508962846205808
   clock_arrival_clk_shift_FF_ns = 0.11707239878405765
   clock_latency_ns = 0.1955838203107408
   clock_skew_ns = 0.018647999999999998
   port_skew_ns = 0.00965317968925919
   clock_slew_ps = 28.143
   timed_endpoints = 25421
   exceptions = 1
   excepted_endpoints = 0
   all_levels_cells = 19396

IR drop (static, fed over the bank's M6 supply pins): 0.153% on VDD and 0.153% on VSS, as in bank_ir_1.
