read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set misses 0
set listed_misses 0

# A miss stands open when signoff/pending has a check-floorplan row whose reason begins with the figure's name. It
# is still printed, and every other miss fails the check.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check-floorplan\s+(.*)$} $line -> reason]} {
      lappend pending $reason
    }
  }
  close $file
}

proc figure {name value target pass} {
  set state [expr {$pass ? "ok" : "MISS"}]
  if {!$pass} {
    set listed 0
    foreach reason $::pending {
      if {[string first $name $reason] == 0} {
        set listed 1
      }
    }
    if {$listed} {
      set state "MISS, listed in signoff/pending"
      incr ::listed_misses
    } else {
      incr ::misses
    }
  }
  puts [format "%-38s %-30s %-30s %s" $name $value $target $state]
}
proc um {value} {
  expr {$value / $::dbu}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
  expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# outline and utilization
figure "core (um)" [format "%.2f x %.2f" $width $height] "twice as wide as tall" \
  [expr {abs($width / $height - 2.0) < 0.01}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  # filler only occupies what the cells leave free
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]
figure "utilization, placed (%)" [format "%.1f" $placed] "at most 70" [expr {$placed <= 70.0}]

# Starting utilization, from the synthesized database beside this one. An ECO's database keeps the outline that
# release 1.0's synthesis fixed, so SYNTH_ODB names that synthesis.
set synth_path [file join [file dirname $::env(ODB)] synth.odb]
if {[info exists ::env(SYNTH_ODB)]} {
  set synth_path $::env(SYNTH_ODB)
}
if {[file exists $synth_path]} {
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $synth_path
  set synth_area 0.0
  foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set start [expr {100.0 * $synth_area / $width / $height}]
  figure "utilization, synthesized (%)" [format "%.1f" $start] "51 to 53" [expr {$start >= 51.0 && $start <= 53.0}]
} else {
  puts [format "%-38s %-30s %-30s %s" "utilization, synthesized (%)" "no synthesized database" "51 to 53" "MISS"]
  incr misses
}

# keep-out: the M1 routing blockage, covered by one hard placement blockage, routing blockages on M1 to M5 only,
# nothing placed in it
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    lappend keepouts $box
  }
}
figure "keep-out routing blockages on M1" [llength $keepouts] "one" [expr {[llength $keepouts] == 1}]
set keepout [lindex $keepouts 0]
if {$keepout ne ""} {
  set covered 0
  set placement 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    incr placement
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] &&
        [$box yMax] >= [$keepout yMax]} {
      incr covered
    }
  }
  figure "hard placement blockages covering it" "$covered of $placement" "one of one" \
    [expr {$covered == 1 && $placement == 1}]
  lassign [box_um $keepout] x1 y1 x2 y2
  set plan_x [expr {$core_x + 113.0 * $width / 257.0}]
  set plan_y [expr {$core_y + 94.0 * $height / 128.0}]
  figure "keep-out size (um)" [format "%.2f x %.2f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]] "20 x 20" \
    [expr {abs($x2 - $x1 - 20.0) < 0.01 && abs($y2 - $y1 - 20.0) < 0.01}]
  figure "keep-out corner (um)" [format "%.2f %.2f" $x1 $y1] [format "%.2f %.2f scaled" $plan_x $plan_y] \
    [expr {abs($x1 - $plan_x) < 1.0 && abs($y1 - $plan_y) < 1.0}]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps $box $keepout]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -dictionary -unique $layers]
  figure "keep-out routing blockages" [join $layers ,] "M1 to M5" [expr {$layers eq {M1 M2 M3 M4 M5}}]
  # a macro by its outline, a cell by its centre, since cells overlap freely before legalization
  set inside 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set in [overlaps $box $keepout]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in [expr {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]}]
    }
    incr inside $in
  }
  figure "cells and macros in the keep-out" $inside "none" [expr {$inside == 0}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr rows
    }
  }
  figure "rows through the keep-out" $rows "none" [expr {$rows == 0}]
  set supply 0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] <= 5 && [overlaps $box $keepout]} {
          incr supply
        }
      }
    }
  }
  figure "grid shapes below M6 in the keep-out" $supply "none" [expr {$supply == 0}]
}

# macros by group, orientation and edge
set halo 2.0
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set ll [list [expr {[um [$box xMin]] - $core_x}] [expr {[um [$box yMin]] - $core_y}]]
  set ur [list [expr {[um [$box xMax]] - $core_x}] [expr {[um [$box yMax]] - $core_y}]]
  if {[regexp {^u_(btb|tat)\.} $name]} {
    set group [expr {[lindex $ur 0] <= $x1 - $core_x ? "north west" : "north east"}]
  } elseif {[regexp {^u_tage\.} $name]} {
    set group "south tagged"
  } else {
    set group "south queue"
  }
  dict lappend groups $group [list [lindex $ll 0] $name [$inst getOrient] {*}$ll {*}$ur]
}
set expected {
  "north west" {bank.0. MY bank.1. R0 bank.2. MY bank.3. R0 way.0. MY}
  "north east" {way.1. R0 bank.4. MY bank.5. R0 bank.6. MY bank.7. R0}
  "south tagged" {way.0. MY way.1. R0 way.0. MY way.1. R0 way.0. MY way.1. R0 way.0. MY way.1. R0}
  "south queue" {retire_even MY retire_odd R0 fetch_even MY fetch_odd R0}
}
dict for {group plan} $expected {
  set members [lsort -real -index 0 [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]]
  set order [lmap member $members {lindex $member 2}]
  set names_ok [expr {[llength $members] == [llength $plan] / 2}]
  foreach member $members {pattern orient} $plan {
    if {$member eq "" || ![string match *[string map {. *} $pattern]* [lindex $member 1]] || [lindex $member 2] ne $orient} {
      set names_ok 0
    }
  }
  figure "$group order" [join $order " "] [join [lmap {pattern orient} $plan {set orient}] " "] $names_ok
  set flush 1
  foreach member $members {
    lassign $member x name orient lx ly ux uy
    if {[string match north* $group] && abs($uy - $height) > 0.001} {
      set flush 0
    }
    if {[string match south* $group] && abs($ly) > 0.001} {
      set flush 0
    }
  }
  figure "$group on the core edge" [expr {$flush ? "flush" : "off the edge"}] "flush" $flush
  set gaps {}
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    lappend gaps [format "%.1f" [expr {[lindex $right 3] - [lindex $left 5]}]]
  }
  set apart [expr {[llength $gaps] == 0 || [tcl::mathfunc::min {*}$gaps] >= $halo}]
  figure "$group gaps (um)" [join $gaps " "] "2 um halo at least" $apart
}
set west [dict get $groups "north west"]
set east [dict get $groups "north east"]
figure "west group ends at the keep-out" \
  [format "%.1f" [tcl::mathfunc::max {*}[lmap member $west {lindex $member 5}]]] \
  [format "below %.1f" [expr {$x1 - $core_x}]] [expr {[tcl::mathfunc::max {*}[lmap member $west {lindex $member 5}]] <= $x1 - $core_x}]
set tagged_end [tcl::mathfunc::max {*}[lmap member [dict get $groups "south tagged"] {lindex $member 5}]]
figure "tagged tables west of the middle" [format "%.1f" $tagged_end] [format "below %.1f" [expr {$width / 2}]] \
  [expr {$tagged_end < $width / 2}]
set queue_end [tcl::mathfunc::max {*}[lmap member [dict get $groups "south queue"] {lindex $member 5}]]
figure "queue macros at the east edge" [format "%.1f" $queue_end] [format "%.1f" $width] [expr {abs($queue_end - $width) < 0.001}]

# pins by edge
set sides {
  east {fetch0_* fetch1_* dec_redirect_*}
  south {exe_redirect_* ret0_* ret1_* clk rst_n}
  west {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp test_mode scan_en scan_in* scan_out*}
}
set die [$block getDieArea]
set wrong {}
set counts [dict create east 0 south 0 west 0 north 0]
set top_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set top_layer [expr {max($top_layer, $layer)}]
  set side [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
  dict incr counts $side
  set planned ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set planned $edge
      }
    }
  }
  if {$planned ne $side} {
    lappend wrong $name
  }
  if {$name in {clk rst_n}} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set off [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $dbu}]
    figure "$name from the south middle (um)" [format "%.2f" $off] "within 2" [expr {$off <= 2.0}]
  }
}
figure "pins per edge" [join [lmap {edge count} $counts {expr {"$edge $count"}}] ", "] "no north pins" \
  [expr {[dict get $counts north] == 0}]
figure "pins on the wrong edge" [llength $wrong] "none" [expr {[llength $wrong] == 0}]

# routing layers: signal pins and the flow's setting within M1 to M7, supply pins on M9
set tech [$block getTech]
figure "signal pin layers" "up to M[expr {$top_layer}]" "M1 to M7" [expr {$top_layer <= 7}]
set settings [lsort -unique [regexp -all -inline {set_routing_layers -signal \S+} [exec cat {*}[glob flow/*.tcl]]]]
set ok [expr {[llength $settings] > 0}]
foreach setting $settings {
  if {![regexp {M(\d)-M(\d)$} $setting -> low high] || $high > 7} {
    set ok 0
  }
}
figure "flow signal layers" [join [lmap setting $settings {lindex $setting end}] ,] "M1 to M7" $ok
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
figure "supply pin layers" [join $supply_layers ,] "M9" [expr {$supply_layers eq "M9"}]

# scan: every flop a scan flop, twelve chain ports, chains stitched after global placement
set plain 0
set scan 0
set stitched 0
# the only latches are the chains' lockup latches, so they are not counted as plain flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
figure "scan flops" $scan "every flop" [expr {$plain == 0 && $scan > 0}]
set chain_in [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set chain_out [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
figure "chain ports" "$chain_in in, $chain_out out" "12 and 12" [expr {$chain_in == 12 && $chain_out == 12}]
if {$stitched == 0} {
  puts "chains: not stitched yet, every scan input is open until the stitching stage"
} else {
  figure "stitched scan inputs" $stitched "every scan flop" [expr {$stitched == $scan}]
}

# Signal wiring of a routed database on M1 to M5 in the keep-out. The top routing layer is left to sign-off, whose
# routing check holds every signal net to M7.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  set routed 0
  set crossing {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [odb::dbWirePathShape_shape_get $shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$item getTechLayer] getRoutingLevel]
        }
        if {$level <= 5 && $keepout ne "" && [overlaps $item $keepout]} {
          lappend crossing [$net getName]
        }
      }
    }
  }
  if {$routed == 0} {
    error "check_floorplan: no signal wiring in $::env(ODB)"
  }
  set crossing [lsort -unique $crossing]
  puts "routed signal nets: $routed"
  figure "signal nets in the keep-out below M6" [llength $crossing] "none" [expr {[llength $crossing] == 0}]
  foreach name [lrange $crossing 0 9] {
    puts "  $name"
  }
}

if {$misses} {
  error "check_floorplan: $misses misses"
}
if {$listed_misses} {
  puts "check_floorplan: every other figure on target, $listed_misses listed in signoff/pending"
} else {
  puts "check_floorplan: every figure on target"
}
