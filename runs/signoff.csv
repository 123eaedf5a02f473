name,figure,value
bpu,bench_bist_cycles,5123
bpu,bench_blocks_per_cycle,1.923
bpu,bench_redirect_cycles,4
bpu,bench_window_end_ns,6908
bpu,bench_window_start_ns,3158
bpu,cell_area_um2,7910.03
bpu,core_area_um2,31390.2
bpu,die_area_um2,33032.4
bpu,excepted_endpoints,374
bpu,exceptions,15
bpu,hold_slack_ns,0.002365
bpu,max_delays_ns,1.25
bpu,period_ns,1.25
bpu,power_mw,122.742
bpu,setup_slack_ns,0.012919
bpu,synth_cells,52061
bpu,timed_endpoints,64243
bpu,wire_length_um,480147
bpu_eco,bench_bist_cycles,5123
bpu_eco,bench_blocks_per_cycle,1.923
bpu_eco,bench_redirect_cycles,4
bpu_eco,bench_window_end_ns,6908
bpu_eco,bench_window_start_ns,3158
bpu_eco,cell_area_um2,6852.51
bpu_eco,core_area_um2,31390.2
bpu_eco,die_area_um2,33032.4
bpu_eco,excepted_endpoints,374
bpu_eco,exceptions,15
bpu_eco,hold_slack_ns,0.006286
bpu_eco,max_delays_ns,1.25
bpu_eco,period_ns,1.25
bpu_eco,power_mw,120.945
bpu_eco,setup_slack_ns,0.014895
bpu_eco,synth_cells,44383
bpu_eco,timed_endpoints,57797
bpu_eco,wire_length_um,433828
bpu_spare,bench_bist_cycles,5123
bpu_spare,bench_blocks_per_cycle,1.923
bpu_spare,bench_redirect_cycles,4
bpu_spare,bench_window_end_ns,6908
bpu_spare,bench_window_start_ns,3158
bpu_spare,cell_area_um2,6914.84
bpu_spare,core_area_um2,31390.2
bpu_spare,die_area_um2,33032.4
bpu_spare,excepted_endpoints,374
bpu_spare,exceptions,15
bpu_spare,hold_slack_ns,0.007507
bpu_spare,max_delays_ns,1.25
bpu_spare,period_ns,1.25
bpu_spare,power_mw,120.947
bpu_spare,setup_slack_ns,0.014809
bpu_spare,synth_cells,44383
bpu_spare,timed_endpoints,57797
bpu_spare,wire_length_um,434680
