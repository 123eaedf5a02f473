set input eco
source flow/corners.tcl

# Cells on setup paths within 10 ps of failing, and the drivers of nets whose slew comes within 6% of a pin's limit
# at either corner, take the SLVT flavour of the same footprint. The layouts differ only in the implant, so no wire
# changes. The swaps are written out and made on the routed database in the final stage, because extraction drops
# the router's patches from the database that it reads.
extract_routed $flow_dir/reports/vt.spef
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc
report_wns
report_tns
report_worst_slack -min

set db [ord::get_db]
set swaps {}
proc to_slvt {inst} {
  global db swaps
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG|DFF|DLL|TAP|FILL)} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return 0
  }
  # A timing path lists its clock buffers too. Those keep their flavour, or the skew that hold was repaired
  # against would change.
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set fast [$db findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} {
    return 0
  }
  $inst swapMaster $fast
  lappend swaps [list [$inst getName] [$fast getName]]
  return 1
}

# cells on the worst path to each endpoint under the slack
proc path_cells {delay slack} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 400 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[string match *dbITerm $iterm]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return $cells
}

# setup paths
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach inst [path_cells max 10] {
    incr changed [to_slvt $inst]
  }
  if {!$changed} break
}

# Slew within 6% of the cells' 320 ps limit. The design-wide limit is set in this session only, to list those pins.
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $flow_dir/reports/vt_slew.rpt
set slew_drivers 0
foreach line [split [read [open $flow_dir/reports/vt_slew.rpt]] \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} continue
  # the driver, and the drivers of its inputs for a sharper input slew
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    incr slew_drivers [to_slvt [sta::sta_to_db_inst $cell]]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        incr slew_drivers [to_slvt [sta::sta_to_db_inst [get_cells -of_objects $upstream]]]
      }
    }
  }
}
puts "vt: $slew_drivers drivers to SLVT for slew"
report_check_types -max_slew -violators
report_wns
report_tns
report_worst_slack -min

# A faster cell also shortens the hold paths through it. A swap on a hold path under the ECO stage's +7 ps goes
# back to LVT, since the routing is final by now.
set slvt {}
foreach swap $swaps {
  dict set slvt [lindex $swap 0] 1
}
set reverted 0
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach inst [path_cells min 7] {
    if {![dict exists $slvt [$inst getName]]} continue
    regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    dict unset slvt [$inst getName]
    incr changed
  }
  incr reverted $changed
  if {!$changed} break
}
set swaps [lmap swap $swaps {if {[dict exists $slvt [lindex $swap 0]]} {set swap} else continue}]
puts "vt: $reverted swaps reverted for hold"
report_wns
report_tns
report_worst_slack -min

set out [open $flow_dir/slvt.txt w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts "vt: [llength $swaps] cells to SLVT"
