set input stitch
source flow/corners.tcl
read_sdc constraints/bpu.sdc
estimate_parasitics -placement

# buffers at the ports
buffer_ports

# slew, capacitance and fanout, then setup at SS
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_timing -setup -repair_tns 100 -verbose

report_tns
report_wns
report_design_area
global_connect
write_db $flow_dir/repair.odb
