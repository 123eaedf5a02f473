set input grt
source flow/corners.tcl

# signals on M2 to M7 from the M1 pins, as set for global routing, nothing on the grid layers
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -output_maze $flow_dir/reports/maze.log -verbose 1
check_antennas

global_connect
write_db $flow_dir/route.odb
