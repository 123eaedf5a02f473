set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
read_db $flow_dir/final.odb
set_thread_count 4
set db [ord::get_db]
set block [ord::get_db_block]

# registers whose next state differs between release 1.0's netlist and the new one, with their new cones
exec python3 eco/cones.py $flow_dir/synth.v $eco_dir/synth.v $eco_dir/cones.txt >@ stdout 2>@ stderr
set registers {}
set gates {}
set leaves {}
set file [open $eco_dir/cones.txt]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    leaf { lappend leaves [lrange $line 1 end] }
  }
}
close $file
if {![llength $registers]} {
  error "netlist: no register's next state differs in $eco_dir/synth.v, nothing to patch"
}

# cells and net pins before the patch
source eco/common.tcl
set cells_before [cell_snapshot $block]
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}


# The scan stage made each flop anew as its scan twin under the same name, so the database keeps release 1.0's
# register names. The new netlist's names differ only in the Yosys type suffix, and cones.py pairs them.
set old_data_nets {}
set register_centers {}
foreach register $registers {
  lassign $register name synth_name synth_master data_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "netlist: no register $name in $flow_dir/final.odb"
  }
  if {![regexp {^DFF([HL])} $synth_master -> edge]} {
    error "netlist: $synth_name is a $synth_master, only flip-flops are patched"
  }
  if {![regexp "^(SDF${edge}|DFF${edge})" [[$inst getMaster] getName]]} {
    error "netlist: $name is a [[$inst getMaster] getName], the new netlist has a $synth_master"
  }
  puts "netlist: register $name ([[$inst getMaster] getName]) takes the cone of $synth_name"
  dict set register_centers $name [center $inst]
  lappend old_data_nets [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
}

# Old cone gates that no longer feed anything go, back to the registers, ports and gates that are still used.
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] >= 0
                && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] && ![$inst isDoNotTouch]}]
}
proc sweep {inst} {
  global block
  if {![logic_cell $inst]} return
  set outputs {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]]} return
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} return
      }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[$other getInst] getName]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach name [lsort -unique $drivers] {
    set driver [$block findInst $name]
    if {$driver ne "NULL"} {
      sweep $driver
    }
  }
}
foreach net $old_data_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      sweep [$iterm getInst]
    }
  }
}

# A leaf of a new cone is a register output or a port. The flow has buffered and inverted many of them, so the
# new gate takes the copy of the same polarity whose driver is nearest to the registers it serves, and a port's
# own net only when nothing buffers it.
proc same_polarity_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set polarity $inverted
      } elseif {[regexp {^INV} $master]} {
        set polarity [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$cell getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        if {[$next getSigType] eq "CLOCK"} continue
        dict set seen [$next getName] 1
        lappend queue [list $next $polarity]
        if {!$polarity} {
          lappend copies $next
        }
      }
    }
  }
  return $copies
}
proc mean_center {names} {
  global register_centers
  set x 0
  set y 0
  foreach name $names {
    lassign [dict get $register_centers $name] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set cone_nets {}
foreach leaf $leaves {
  lassign $leaf synth_net inst_name pin users
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "netlist: no net on port $pin"
    }
    set source [$bterm getNet]
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "netlist: no net on $inst_name/$pin"
    }
    set source [[$inst findITerm $pin] getNet]
  }
  set copies [same_polarity_copies $source]
  if {[llength $copies] > 1 && [llength [$source getBTerms]]} {
    set copies [lrange $copies 1 end]
  }
  lassign [mean_center $users] target_x target_y
  set best ""
  foreach copy $copies {
    lassign [driver_center $copy] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  puts [format "netlist: leaf %s (%s) on net %s, %d copies, driver %.1f um away" $synth_net \
    [expr {$inst_name eq "" ? $pin : "$inst_name/$pin"}] [$best getName] [llength $copies] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  dict set cone_nets $synth_net $best
}

# new cone gates, on the synthesized masters or their LVT twins
proc cone_net {synth_net} {
  global block cone_nets
  if {![dict exists $cone_nets $synth_net]} {
    set name eco_[string trim $synth_net _]
    if {[$block findNet $name] ne "NULL"} {
      error "netlist: net $name exists already"
    }
    dict set cone_nets $synth_net [odb::dbNet_create $block $name]
  }
  return [dict get $cone_nets $synth_net]
}
set added {}
foreach gate $gates {
  lassign $gate synth_name master_name connections users
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    set master [$db findMaster [regsub {_ASAP7_75t_\w+$} $master_name _ASAP7_75t_L]]
  }
  if {$master eq "NULL"} {
    error "netlist: no master $master_name or its LVT twin"
  }
  set name eco_[string trim $synth_name _]
  if {[$block findInst $name] ne "NULL"} {
    error "netlist: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin synth_net} $connections {
    [$inst findITerm $pin] connect [cone_net $synth_net]
  }
  lassign [mean_center $users] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
foreach register $registers {
  lassign $register name synth_name synth_master data_net
  [[$block findInst $name] findITerm D] connect [cone_net $data_net]
}

# Filler near the new cells goes for the legalization, and every gap is filled again after it, as the final stage
# of the flow fills, so that filler changes only where a new cell lands or an old one was removed.
set window_x [expr {5 * [$block getDbUnitsPerMicron]}]
set window_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set windows {}
foreach inst $added {
  lassign [center $inst] x y
  lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# Cells that stay are locked, and the new ones keep a site free on each side, as in the flow's own ECO stage,
# so that they take no pin access from routed neighbours.
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  dict set status [$inst getName] PLACED
  $inst setPlacementStatus LOCKED
}
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $added {
  dpl::set_padding_inst $inst 0 0
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
global_connect

# cells added, removed and moved, and nets whose pins changed
set dbu [$block getDbUnitsPerMicron]
set counts {}
set pins_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "filler" : "cell"}]
  if {![dict exists $cells_before $name]} {
    set change added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    set change resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    set change moved
  } else {
    dict unset cells_before $name
    continue
  }
  lassign [$inst getLocation] x y
  puts [format "netlist: %s %s %s %s at %.3f %.3f %s" $kind $change $name [lindex $cell 0] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  dict incr counts "$kind $change"
  dict unset cells_before $name
}
dict for {name cell} $cells_before {
  set kind [expr {[regexp {^FILLER} [lindex $cell 0]] ? "filler" : "cell"}]
  lassign [lindex $cell 1] x y
  puts [format "netlist: %s removed %s %s at %.3f %.3f" $kind $name [lindex $cell 0] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr counts "$kind removed"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    puts "netlist: net added $name"
    dict incr counts "net added"
    lappend pins_changed $name
  } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
    puts "netlist: net changed $name"
    dict incr counts "net changed"
    lappend pins_changed $name
  }
  dict unset pins_before $name
}
foreach name [dict keys $pins_before] {
  puts "netlist: net removed $name"
  dict incr counts "net removed"
}
dict for {change count} $counts {
  puts "netlist: $count $change"
}
puts "netlist: nets whose pins changed: [lsort $pins_changed]"

write_db $eco_dir/netlist.odb
