set eco_dir $::env(ECO_DIR)
set work $eco_dir/repair
set release_odb $::env(FLOW_DIR)/final.odb

# Sign-off targets, in ps. Internal hold keeps the margin that a parent's flat timing needs, and repair aims a few
# ps above it, as the flow's own ECO stage does.
set modes {capture bist func shift}
set setup_target 0
set hold_target 0
set internal_target 5
set hold_margin 7
set setup_margin 5

source eco/common.tcl

proc estimate {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "repair: no timing net for [$net getName]"
  }
  est::estimate_parasitic_net $sta_net
}


if {[info exists ::env(REPAIR_MODE)]} {
  # One session for each mode, since OpenSTA holds one set of constraints. The flow mode leaves the test pins and
  # the BIST select free at the core period, so a hold fix made in it keeps setup in every sign-off mode.
  set mode $::env(REPAIR_MODE)
  set edit $::env(REPAIR_EDIT)
  set ::env(SIGNOFF_MODE) $mode

  # the flow's setup on the working copy, with both corners
  set ::env(FLOW_DIR) $work
  set input work
  source flow/corners.tcl
  set_thread_count 3

  # Extracted parasitics hold for every net that kept release 1.0's pins. Nets that the ECO made or rewired keep
  # stale wires or none until the route stage, so they are estimated from placement, as repair estimates its own.
  # The estimate of every net comes first, since the estimate of one net alone crashes in a fresh session, and the
  # timer only sees an estimate of one net once its delays are invalidated.
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $eco_dir/reports/netlist.spef
  }
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $release_odb
  set released [[$reference getChip] getBlock]
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set old [$released findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $old] ne [net_pins $net]} {
      estimate $net
      incr estimated
    }
  }
  odb::dbDatabase_destroy $reference
  sta::delays_invalid
  puts "repair: $mode, $estimated nets estimated from placement"

  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)

  # internal paths, from registers and macros to registers, macro inputs and clock gate enables
  set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
  set macro_clocks {}
  set macro_inputs {}
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
    if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set gate_enables [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]
  set launch [concat [all_registers -clock_pins] $macro_clocks]
  set capture [concat [all_registers -data_pins] $macro_inputs $gate_enables]

  proc worst {corner kind args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
      return none
    }
    return [format %.2f [tcl::mathfunc::min {*}$slacks]]
  }

  proc measure {phase} {
    global corners mode launch capture
    set slacks {}
    foreach corner $corners {
      dict set slacks $corner setup [worst $corner max]
      dict set slacks $corner hold [worst $corner min]
      dict set slacks $corner internal [worst $corner min -from $launch -to $capture]
      dict for {check slack} [dict get $slacks $corner] {
        puts "repair: slack $phase $mode $corner $check $slack"
      }
    }
    return $slacks
  }

  proc below {slacks check target} {
    dict for {corner values} $slacks {
      set slack [dict get $values $check]
      if {$slack ne "none" && $slack < $target} {
        return 1
      }
    }
    return 0
  }

  set slacks [measure before]
  if {$mode eq "flow"} {
    set fix_hold [below $slacks hold $hold_margin]
    set fix_setup 0
  } else {
    set fix_hold [expr {[below $slacks hold $hold_target] || [below $slacks internal $internal_target]}]
    set fix_setup [below $slacks setup $setup_target]
  }
  if {!$edit || (!$fix_hold && !$fix_setup)} {
    puts "repair: edits 0"
    exit
  }

  set before [cell_snapshot $block]
  set old_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set old_pins [$net getName] [net_pins $net]
    }
  }

  # Release 1.0's cells stay where they are, so setup is mended by Vt swaps, sizing in place and new buffers, and
  # no buffer of the flow is taken out.
  if {$fix_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  }
  if {$fix_hold} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  set after [cell_snapshot $block]
  set added {}
  set new_cells {}
  set resized {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      dict set new_cells $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
      lappend resized $name
    }
  }
  if {![llength $added] && ![llength $resized]} {
    puts "repair: $mode, repair changed no cell"
    puts "repair: edits 0"
    exit
  }

  # Filler near the new cells goes for the legalization and the gaps are filled again after it, as in the netlist
  # stage, so that filler changes only where a new cell lands.
  set window_x [expr {5 * $dbu}]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set windows {}
  foreach name $added {
    lassign [center [$block findInst $name]] x y
    set y [expr {$row_y + ($y - $row_y) / $row_height * $row_height}]
    for {set y_min [expr {$y - 3 * $row_height}]} {$y_min <= $y + 3 * $row_height} {incr y_min $row_height} {
      dict lappend windows $y_min [list [expr {$x - $window_x}] [expr {$x + $window_x}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {![dict exists $windows [$box yMin]]} continue
    foreach window [dict get $windows [$box yMin]] {
      lassign $window x_min x_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # Only the new cells are legalized. A resized cell stays locked where it was, since the frozen placement allows
  # no moved cell, and check_placement stops the stage if it no longer fits there.
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
  foreach name $added {
    dpl::set_padding_inst [$block findInst $name] 1 1
  }
  detailed_placement
  foreach name $added {
    dpl::set_padding_inst [$block findInst $name] 0 0
  }
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
  check_placement -verbose

  # rewired nets again at the legal places
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      estimate $net
      incr rewired
    }
  }
  sta::delays_invalid
  measure after
  puts "repair: $mode, [llength $added] cells added, [llength $resized] resized, $rewired nets rewired"
  puts "repair: edits [expr {[llength $added] + [llength $resized]}]"
  global_connect
  write_db $work/work.odb
  exit
}

set start [clock seconds]
file delete -force $work
file mkdir $work $eco_dir/reports

# Extraction drops the router's patches from the database that it reads, so it runs in a session of its own.
exec env STAGE=netlist FLOW_DIR=$eco_dir openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
file copy $eco_dir/netlist.odb $work/work.odb

set script [info script]
proc run_mode {mode edit label} {
  global work script
  set log $work/$label.log
  if {[catch {exec env REPAIR_MODE=$mode REPAIR_EDIT=$edit openroad -no_init -exit $script |& tee $log >@ stdout} message]} {
    error "repair: the $mode session stopped, see $log: $message"
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set slacks {}
  foreach {line phase corner check slack} [regexp -all -inline -line "^repair: slack (before|after) $mode (\\S+) (\\S+) (\\S+)$" $text] {
    dict set slacks $phase $corner $check $slack
  }
  if {![regexp -line {^repair: edits (\d+)$} $text -> edits] || ![dict exists $slacks before]} {
    error "repair: no slack or edit count in $log"
  }
  return [list $edits $slacks]
}

# Hold is mended in the flow mode first. Each sign-off mode is then measured, and mended where it misses a target,
# until a round of all four changes nothing. The last round only measures. In shift the scan enable holds every
# clock gate's test enable at 1, and OpenSTA passes no clock edge through such a gate, so the registers behind the
# gates are left out of the shift measure. Their scan paths are repaired in the flow mode, where the enable is free.
set first [run_mode flow 1 flow]
set rounds 3
set history {}
for {set round 1} {$round <= $rounds} {incr round} {
  set edits 0
  foreach mode $modes {
    lassign [run_mode $mode [expr {$round < $rounds}] ${mode}_$round] count slacks
    incr edits $count
    dict set history $round $mode $slacks
  }
  if {!$edits} break
}
if {$edits} {
  error "repair: round $rounds still changed the design"
}

# the final figures are those of the last round, whose sessions changed nothing
set misses {}
set table {}
dict for {mode slacks} [dict get $history $round] {
  dict for {corner values} [dict get $slacks before] {
    lappend table [format "%-8s %-6s %8s %8s %8s" $mode $corner [dict get $values setup] [dict get $values hold] \
      [dict get $values internal]]
    foreach {check target} [list setup $setup_target hold $hold_target internal $internal_target] {
      set slack [dict get $values $check]
      if {$slack eq "none" || $slack < $target} {
        lappend misses "$mode $corner $check $slack"
      }
    }
  }
}

# changes against the netlist stage
set reference [odb::dbDatabase_create]
odb::read_db $reference $eco_dir/netlist.odb
set netlist_block [[$reference getChip] getBlock]
set result [odb::dbDatabase_create]
odb::read_db $result $work/work.odb
set block [[$result getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set lines {}
set counts {added 0 resized 0 moved 0 removed 0}
set old_cells [cell_snapshot $netlist_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {![dict exists $old_cells $name]} {
    lappend lines "added $name $master at $place"
    dict incr counts added
  } elseif {[lindex [dict get $old_cells $name] 0] ne $master} {
    lappend lines "resized $name [lindex [dict get $old_cells $name] 0] to $master at $place"
    dict incr counts resized
  } elseif {[lrange [dict get $old_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend lines "moved $name $master to $place"
    dict incr counts moved
  }
}
foreach inst [$netlist_block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$block findInst [$inst getName]] eq "NULL"} {
    lappend lines "removed [$inst getName] [[$inst getMaster] getName]"
    dict incr counts removed
  }
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old [$netlist_block findNet [$net getName]]
  if {$old eq "NULL"} {
    lappend nets "net added [$net getName]"
  } elseif {[net_pins $old] ne [net_pins $net]} {
    lappend nets "net changed [$net getName]"
  }
}
odb::dbDatabase_destroy $reference
odb::dbDatabase_destroy $result

set minutes [expr {([clock seconds] - $start) / 60.0}]
set report [open $eco_dir/reports/repair.rpt w]
puts $report "Timing repair on $eco_dir/netlist.odb, $round rounds after the flow mode, [format %.1f $minutes] min"
puts $report ""
puts $report "Flow mode, worst hold before and after (ps)"
dict for {corner values} [dict get [lindex $first 1] before] {
  set after -
  if {[dict exists [lindex $first 1] after]} {
    set after [dict get [lindex $first 1] after $corner hold]
  }
  puts $report [format "%-6s %8s %8s" $corner [dict get $values hold] $after]
}
puts $report ""
puts $report "Worst slack by mode after repair (ps)"
puts $report [format "%-8s %-6s %8s %8s %8s" mode corner setup hold internal]
puts $report [join $table \n]
puts $report ""
puts $report [format "cells: %d added, %d resized, %d moved, %d removed; nets whose pins changed: %d" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] [llength $nets]]
puts $report [join [concat $lines $nets] \n]
if {[llength $misses]} {
  puts $report ""
  puts $report "targets missed: [join $misses {, }]"
}
close $report
puts [format "repair: %d cells added, %d resized, %d moved, %d removed, %d nets rewired, %.1f min" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
  [llength $nets] $minutes]

if {[llength $misses]} {
  error "repair: targets missed after repair: [join $misses {, }]"
}
if {[dict get $counts moved] || [dict get $counts removed]} {
  error "repair: cells of the netlist stage moved or removed, see $eco_dir/reports/repair.rpt"
}
file copy -force $work/work.odb $eco_dir/repair.odb
file mtime $eco_dir/repair.odb [clock seconds]
