set input $::env(STAGE)
source flow/corners.tcl
extract_routed $flow_dir/reports/$input.spef
