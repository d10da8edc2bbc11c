name,figure,value
gcu-base,bench_cycles,584
gcu-base,bench_gather4_cycles,8
gcu-base,bench_rate_after_stall,1
gcu-base,bench_workload_from_ns,125
gcu-base,bench_workload_to_ns,509
gcu-base,cell_area_um2,11751.1
gcu-base,core_area_um2,31057.4
gcu-base,die_area_um2,31839
gcu-base,excepted_endpoints,4
gcu-base,exceptions,5
gcu-base,hold_slack_ns,0.005063
gcu-base,max_delays_ns,1
gcu-base,period_ns,1
gcu-base,power_mw,122.591
gcu-base,power_outside_register_files_mw,27.9526
gcu-base,setup_slack_ns,0.010208
gcu-base,synth_cells,68906
gcu-base,timed_endpoints,91141
gcu-base,wire_length_um,543668
gcu-strip,bench_cycles,584
gcu-strip,bench_gather4_cycles,8
gcu-strip,bench_rate_after_stall,1
gcu-strip,bench_workload_from_ns,125
gcu-strip,bench_workload_to_ns,509
gcu-strip,cell_area_um2,11740.2
gcu-strip,core_area_um2,28156.6
gcu-strip,die_area_um2,28909.2
gcu-strip,excepted_endpoints,4
gcu-strip,exceptions,5
gcu-strip,hold_slack_ns,0.004757
gcu-strip,max_delays_ns,1
gcu-strip,period_ns,1
gcu-strip,power_mw,122.327
gcu-strip,power_outside_register_files_mw,27.6886
gcu-strip,setup_slack_ns,0.019289
gcu-strip,synth_cells,68906
gcu-strip,timed_endpoints,91165
gcu-strip,wire_length_um,551176
