# hand-off views of the final database
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set sdc constraints/bpu.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set sdc $::env(VIEW_SDC)
}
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
  read_sdc $sdc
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
set source [open $sdc]
set constraints [read $source]
close $source
foreach command {set_driving_cell set_load} {
  if {![regsub -all -line "^$command .*\$" $constraints {} constraints]} {
    error "views: $sdc has no $command to leave out"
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
if {$corner ne "SS"} {
  exit
}
write_verilog -remove_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $views_dir/bpu.v

write_abstract_lef -bloat_occupied_layers $views_dir/bpu.lef

# keep-out as the flow's routing obstructions left it, M1 to M5 over one box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend boxes [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] [[$box getTechLayer] getName]
}
if {[dict size $boxes] != 1 || [lsort [lindex $boxes 1]] ne {M1 M2 M3 M4 M5}} {
  error "views: the database's routing obstructions are not one keep-out on M1 to M5: $boxes"
}
set hole [lindex $boxes 0]

# The supply-droop detector is placed in the keep-out by the parent, so the abstract leaves M1 to M5, the cuts below
# M5 and the VT implants open there, where the block has no cell and no wire. M6 and above stay closed, because the block's straps
# and some M6 and M7 signals cross the keep-out. The outline less the hole goes on the OVERLAP layer, which tells
# the parent's placer that cells may overlap the block there. The parent's technology must define that layer, or
# the reader drops those shapes.
proc outside_hole {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$hole_y1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $hole_y1]
  }
  if {$hole_y2 < $y2} {
    lappend pieces [list $x1 $hole_y2 $x2 $y2]
  }
  set low [expr {max($y1, $hole_y1)}]
  set high [expr {min($y2, $hole_y2)}]
  if {$hole_x1 > $x1} {
    lappend pieces [list $x1 $low $hole_x1 $high]
  }
  if {$hole_x2 < $x2} {
    lappend pieces [list $hole_x2 $low $x2 $high]
  }
  return $pieces
}
proc microns {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

set source [open $views_dir/bpu.lef]
set lef [read $source]
close $source
set start [string first "\n  OBS\n" $lef]
set end [string first "\n  END\n" $lef $start]
if {$start < 0 || $end < 0 || ![regexp {\n  SIZE ([\d.]+) BY ([\d.]+) ;} $lef -> width height]} {
  error "views: no OBS or SIZE in the written abstract"
}
set tech [ord::get_db_tech]
set top_open [[$tech findRoutingLayer 5] getNumber]
set obstructions {}
foreach line [split [string range $lef [expr {$start + 7}] $end] \n] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    set tech_layer [$tech findLayer $layer]
    set open_layer 0
    if {$tech_layer ne "NULL"} {
      set kind [$tech_layer getType]
      set open_layer [expr {$kind eq "IMPLANT" || ($kind in {ROUTING CUT} && [$tech_layer getNumber] <= $top_open)}]
    }
    append obstructions "    LAYER $layer ;\n"
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    foreach piece [expr {$open_layer ? [outside_hole $rect $hole] : [list $rect]}] {
      append obstructions "     RECT  [join [lmap value $piece {microns $value}]] ;\n"
    }
  } elseif {[string trim $line] ne ""} {
    error "views: unexpected line in the abstract's OBS: $line"
  }
}
append obstructions "    LAYER OVERLAP ;\n"
set outline [list 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach piece [outside_hole $outline $hole] {
  append obstructions "     RECT  [join [lmap value $piece {microns $value}]] ;\n"
}
set lef "[string range $lef 0 [expr {$start + 6}]]$obstructions[string range $lef [expr {$end + 1}] end]"
set target [open $views_dir/bpu.lef w]
puts -nonewline $target $lef
close $target
puts "views: keep-out [join [lmap value $hole {microns $value}]] open on M1 to M5, the cuts below M5 and the implants"
