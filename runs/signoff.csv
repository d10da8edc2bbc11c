name,figure,value
gcu-base,bench_cycles,584
gcu-base,bench_gather4_cycles,8
gcu-base,bench_rate_after_stall,1
gcu-base,bench_workload_from_ns,125
gcu-base,bench_workload_to_ns,509
gcu-base,cell_area_um2,11848.8
gcu-base,core_area_um2,31057.4
gcu-base,die_area_um2,31839
gcu-base,excepted_endpoints,4
gcu-base,exceptions,6
gcu-base,hold_slack_ns,-0.006094
gcu-base,max_delays_ns,1
gcu-base,period_ns,1
gcu-base,power_mw,130.691
gcu-base,setup_slack_ns,0.005098
gcu-base,synth_cells,68610
gcu-base,timed_endpoints,72510
gcu-base,wire_length_um,558174
