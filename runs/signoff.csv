name,figure,value
gcu-base,bench_cycles,584
gcu-base,bench_gather4_cycles,8
gcu-base,bench_rate_after_stall,1
gcu-base,bench_workload_from_ns,125
gcu-base,bench_workload_to_ns,509
gcu-base,cell_area_um2,11692.1
gcu-base,core_area_um2,31057.4
gcu-base,die_area_um2,31839
gcu-base,excepted_endpoints,4
gcu-base,exceptions,5
gcu-base,hold_slack_ns,0.012173
gcu-base,max_delays_ns,1
gcu-base,period_ns,1
gcu-base,power_mw,121.388
gcu-base,power_outside_register_files_mw,26.7496
gcu-base,setup_slack_ns,0.010459
gcu-base,synth_cells,68828
gcu-base,timed_endpoints,91160
gcu-base,wire_length_um,542277
gcu-strip,bench_cycles,584
gcu-strip,bench_gather4_cycles,8
gcu-strip,bench_rate_after_stall,1
gcu-strip,bench_workload_from_ns,125
gcu-strip,bench_workload_to_ns,509
gcu-strip,cell_area_um2,11682.7
gcu-strip,core_area_um2,28156.6
gcu-strip,die_area_um2,28909.2
gcu-strip,excepted_endpoints,4
gcu-strip,exceptions,5
gcu-strip,hold_slack_ns,0.005066
gcu-strip,max_delays_ns,1
gcu-strip,period_ns,1
gcu-strip,power_mw,121.348
gcu-strip,power_outside_register_files_mw,26.7096
gcu-strip,setup_slack_ns,0.012433
gcu-strip,synth_cells,68828
gcu-strip,timed_endpoints,91247
gcu-strip,wire_length_um,550291
