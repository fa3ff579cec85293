name,figure,value
dmmu,bench_bist_cycles,7557
dmmu,bench_capload_latency_cycles,4
dmmu,bench_cycles,4302
dmmu,bench_fill_rate_lines_per_cycle,0.11
dmmu,bench_fill_rate_wb_lines_per_cycle,0.1
dmmu,bench_hit_ops_per_cycle,2
dmmu,bench_op_latency_cycles,4
dmmu,cell_area_um2,10595.7
dmmu,core_area_um2,49753.7
dmmu,die_area_um2,51690.7
dmmu,excepted_endpoints,0
dmmu,exceptions,6
dmmu,hold_slack_ns,0.005014
dmmu,period_ns,1.25
dmmu,power_mw,73.1736
dmmu,setup_slack_ns,0.019322
dmmu,synth_cells,65725
dmmu,timed_endpoints,77496
dmmu,wire_length_um,976815
