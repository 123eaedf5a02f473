# hand-off views of the final database, one corner a session
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $flow_dir/final.odb

# The timing model is written from the functional mode with the clock tree built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc
set_propagated_clock [all_clocks]

# The parent's drivers would otherwise be counted into every arc of the model.
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/bpu_$corner.spef
write_timing_model -library_name bpu_$corner $views_dir/bpu_$corner.lib

# corner-free views, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bpu.lef
  write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $views_dir/bpu.v
  write_sdc $views_dir/bpu_func.sdc
}
