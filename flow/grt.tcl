set input cts
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc

# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the grid.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

# repair on global-route parasitics, then legalize and reroute what moved
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_final.rpt

estimate_parasitics -global_routing
report_stage
global_connect
write_db $flow_dir/grt.odb
