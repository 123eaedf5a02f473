set input repair
source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
global_connect
write_db $flow_dir/detail.odb
