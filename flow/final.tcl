set input eco
source flow/corners.tcl

# SLVT swaps chosen on the extracted layout
set db [ord::get_db]
set swaps [split [string trim [read [open $flow_dir/slvt.txt]]] \n]
foreach swap $swaps {
  lassign $swap name master
  [$block findInst $name] swapMaster [$db findMaster $master]
}
puts "final: [llength $swaps] cells swapped to SLVT"

# Filler without decap, since decap cells placed after routing can touch the wires. SLVT and RVT cells take filler of their own flavour.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
global_connect
write_db $flow_dir/final.odb

# The keep-out's routing obstructions stay in the database and are left out of the DEF for the GDS.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $flow_dir/final.v
