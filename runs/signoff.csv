name,figure,value
stq_bank,bench_drains_per_kcycle,1000
stq_bank,bench_fwd_latency_max,8
stq_bank,bench_searches_per_kcycle,2000
stq_bank,cell_area_um2,3780.59
stq_bank,core_area_um2,9069.93
stq_bank,die_area_um2,9494.5
stq_bank,excepted_endpoints,0
stq_bank,exceptions,1
stq_bank,hold_slack_ns,0.009791
stq_bank,period_ns,1.111
stq_bank,power_mw,43.8075
stq_bank,setup_slack_ns,0.080382
stq_bank,synth_cells,19429
stq_bank,timed_endpoints,25421
stq_bank,wire_length_um,254359
stq_top,bench_drains_per_kcycle,1000
stq_top,bench_fwd_latency_max,8
stq_top,bench_searches_per_kcycle,2000
stq_top,cell_area_um2,7485.96
stq_top,core_area_um2,213101
stq_top,die_area_um2,213101
stq_top,excepted_endpoints,228
stq_top,exceptions,9
stq_top,hold_slack_ns,0.010995
stq_top,max_delays_ns,1.111
stq_top,period_ns,1.111
stq_top,power_mw,389.291
stq_top,setup_slack_ns,0.036097
stq_top,synth_cells,14689
stq_top,timed_endpoints,34758
stq_top,wire_length_um,2.20594e+06
