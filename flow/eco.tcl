set input route
source flow/corners.tcl
set start [clock seconds]

# Extraction drops the router's patches from the database that it reads, so it runs in a session of its own.
exec env STAGE=route openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $flow_dir/reports/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc

# Slew is repaired to 5% inside the cells' 320 ps limit, in place of the flow mode's own limit, which is set for the
# error of the estimates before routing. Hold is repaired to the margin that a parent's flat timing needs.
set_max_transition 304 [current_design]
set hold_margin 7
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# netlist and placement before the edits, to find what changed
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before [snapshot]
set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set old_pins [$net getName] [net_pins $net]
}

# Cells that stay keep their place while the new and resized ones are legalized.
global_route -start_incremental
repair_design
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

set after [snapshot]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend changed $name
  }
}
set changed [lsort $changed]
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $changed [$inst getName]] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  dict set status [$inst getName] PLACED
  $inst setPlacementStatus LOCKED
}

# A new cell that abuts a routed one can take the access of its pins. Run 12's first ECO stopped in its third pass
# on a flop's scan input without an access point (DRT-1231), so new and resized cells keep a site free on each side.
foreach name $changed {
  dpl::set_padding_inst [$block findInst $name] 1 1
}
detailed_placement
foreach name $changed {
  dpl::set_padding_inst [$block findInst $name] 0 0
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# Nets whose pins changed, moved or are new lose their wires and are routed again.
set after [snapshot]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {![dict exists $before $cell] || [dict get $before $cell] ne [dict get $after $cell]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend touched $net
  }
}
set edited 0
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    incr edited
  }
}
puts [format "eco: %d cells new, resized or moved, %d nets to route" $edited [llength $touched]]

if {[llength $touched]} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco.rpt

  # The router reads the guides that global routing stored for every net and keeps the wires that it finds. A new
  # session reports about 900 markers in the untouched routing of run 06's database, which sign-off's checker does
  # not see and which the router clears only by moving nets near them, so every net keeps its guides. The passes
  # are capped, since each one walks the whole block. The router can also stop on a pin without an access point on
  # a net that was not touched. That net's wires go too, and the route is run again. The error itself carries only
  # the message number, so the pin is read from the router's report.
  set route_start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 6 -output_drc $flow_dir/reports/eco_drc.rpt -output_maze $flow_dir/reports/eco_maze.log -verbose 1} message]
    set report [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $report]
    if {![llength $pins]} {
      error "eco: $message without a pin in the router's report"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
        error "eco: no pin $pin in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "eco: $pin has no access point, [$net getName] loses its wires"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts [format "eco: detailed route %.1f min" [expr {([clock seconds] - $route_start) / 60.0}]]
  check_antennas
} else {
  global_route -end_incremental
  puts "eco: nothing to repair, the routed database is kept"
}

global_connect
write_db $flow_dir/eco.odb
puts [format "eco: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
