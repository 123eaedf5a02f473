set input scan
source flow/setup.tcl
read_sdc constraints/bpu.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# timing-driven global placement, cells spread to 60% in each bin
global_placement -timing_driven -routability_driven -density 0.60

# Legalized at once, because global placement leaves a few cells over the keep-out, which has no rows.
detailed_placement

estimate_parasitics -placement
report_tns
report_wns
global_connect
write_db $flow_dir/place.odb
