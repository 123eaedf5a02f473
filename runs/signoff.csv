name,figure,value
bpu,bench_bist_cycles,5123
bpu,bench_blocks_per_cycle,1.923
bpu,bench_redirect_cycles,4
bpu,bench_window_end_ns,6908
bpu,bench_window_start_ns,3158
bpu,cell_area_um2,6852.44
bpu,core_area_um2,31390.2
bpu,die_area_um2,33032.4
bpu,excepted_endpoints,280
bpu,exceptions,14
bpu,hold_slack_ns,0.006286
bpu,max_delays_ns,1.25
bpu,period_ns,1.25
bpu,power_mw,120.945
bpu,setup_slack_ns,0.014895
bpu,synth_cells,45791
bpu,timed_endpoints,42859
bpu,wire_length_um,433826
