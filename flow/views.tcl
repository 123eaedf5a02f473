# hand-off views of the final database
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# A session writes either the parasitics and timing model of one corner or the constraints of one mode. The
# constraints are read at both corners, as the flow reads them, so that every port budget counts from the same
# register as in the flow.
if {[info exists ::env(VIEW_MODE)]} {
  set corners {SS FF}
} else {
  set corners [list $::env(VIEW_CORNER)]
}

# libraries of the flow, at each corner of the session
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $flow_dir/final.odb

# constraints of one mode, timed on the handed-off parasitics
if {[info exists ::env(VIEW_MODE)]} {
  foreach corner $corners {
    read_spef -corner $corner $views_dir/bpu_$corner.spef
  }
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/bpu.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/bpu_$::env(VIEW_MODE).sdc
  exit
}

# The timer takes the parasitics from the written SPEF, so that the model holds exactly those handed off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/bpu_$corner.spef
read_spef $views_dir/bpu_$corner.spef

# The model is written from the functional mode with the clock tree built. Its constraints leave out the port
# drivers and loads, which the parent supplies. A driving cell would stay in every input arc, since set_drive does
# not undo it, and a port load would be counted twice in the output tables.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open constraints/bpu.sdc]
set constraints [read $source]
close $source
foreach command {set_driving_cell set_load} {
  if {![regsub -all -line "^$command .*\$" $constraints {} constraints]} {
    error "views: constraints/bpu.sdc has no $command to leave out"
  }
}
set model_sdc [file tempfile model_path views.sdc]
puts $model_sdc $constraints
close $model_sdc
read_sdc $model_path
file delete $model_path
set_propagated_clock [all_clocks]
write_timing_model -library_name bpu_$corner $views_dir/bpu_$corner.lib

# corner-free views, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bpu.lef
  write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $views_dir/bpu.v
}
