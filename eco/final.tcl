set eco_dir $::env(ECO_DIR)
read_db $eco_dir/route.odb
set block [ord::get_db_block]

# filler in the gaps around new and resized cells
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
global_connect
write_db $eco_dir/final.odb

# The keep-out's routing obstructions stay in the database and are left out of the DEF for the GDS.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/final.def
write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $eco_dir/final.v
