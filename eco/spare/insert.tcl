set spare_dir $::env(SPARE_DIR)
set base_dir $::env(BASE_DIR)
read_db $base_dir/final.odb
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source eco/common.tcl
file mkdir $spare_dir/reports

# Each group holds one spare of every type and a tie cell of each value. Inputs alternate between the two ties,
# 13 loads each, so that no two pins of one cell share a tie net: the router jogged between two tied pins of one
# cell, and the checker found same-net spacing there.
set spare_types {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x2 XNOR2x2}
set ties {low {TIELOx1 L} high {TIEHIx1 H}}
set group_size [llength $spare_types]
set radius 20.0
set halo 2.0

proc master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "insert: no master ${name}_ASAP7_75t_L"
  }
  return $master
}

# logic cells, macros with their halo and placement blockages, for the group centres
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set layout [open $spare_dir/layout.txt w]
set core [$block getCoreArea]
puts $layout "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend excluded [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $excluded {
  puts $layout "exclude [join [lmap value $box {microns $value}]]"
}
set logic 0
set free {}
foreach inst [$block getInsts] {
  lassign [center $inst] x y
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict incr free "[expr {$x / $dbu}] [expr {$y / $dbu}]" [expr {[$box getDX] * [$box getDY]}]
  } elseif {[logic_cell $inst]} {
    puts $layout "cell [microns $x] [microns $y]"
    incr logic
  }
}
dict for {bin area} $free {
  puts $layout "free $bin [format %.4f [expr {double($area) / $dbu / $dbu}]]"
}

# M2 and M3 wire shapes by 1 um bin, so that groups go where the tie nets find tracks, and every M2 and M3 shape
# that the spares' pins must keep clear of, via enclosures included
set wiring {}
set m2 {}
set m3 {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M2 M3}} {
          lappend [string tolower $layer] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
            [expr {[$box yMax] + $y}]]
        }
      }
      continue
    }
    lassign $shape kind layer x1 y1 x2 y2
    if {[$layer getName] ni {M2 M3}} continue
    lappend [string tolower [$layer getName]] [list $x1 $y1 $x2 $y2]
    for {set i [expr {$x1 / $dbu}]} {$i <= $x2 / $dbu} {incr i} {
      for {set j [expr {$y1 / $dbu}]} {$j <= $y2 / $dbu} {incr j} {
        dict incr wiring "$i $j"
      }
    }
  }
}
dict for {bin count} $wiring {
  puts $layout "wires $bin $count"
}
close $layout

# one spare in a hundred logic cells, each group's area with a free site on each side of every cell
set count [expr {round(0.01 * $logic / $group_size)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set area 0.0
foreach name [concat $spare_types [lmap {value tie} $ties {lindex $tie 0}]] {
  set master [master $name]
  set area [expr {$area + double([$master getWidth] + 2 * $site) * [$master getHeight] / $dbu / $dbu}]
}
exec python3 eco/spare/groups.py $spare_dir/layout.txt $count $radius [format %.3f $area] $spare_dir/groups.txt \
  >@ stdout 2>@ stderr
set groups {}
set stream [open $spare_dir/groups.txt]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line word index x y kind
  lappend groups [list $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $kind]
}
close $stream
puts "insert: $logic logic cells, [llength $groups] groups of $group_size spares"

# spares and ties of each group, inputs tied, outputs open
set cells_before [cell_snapshot $block]
set added {}
set members {}
foreach group $groups {
  lassign $group index
  set prefix [format spare_%02d $index]
  set nets {}
  dict for {value tie} $ties {
    lassign $tie name pin
    set inst [odb::dbInst_create $block [master $name] ${prefix}_$name]
    set net [odb::dbNet_create $block ${prefix}_tie_$value]
    [$inst findITerm $pin] connect $net
    dict set nets $value $net
    dict lappend members $index $inst
  }
  set value low
  foreach name $spare_types {
    set inst [odb::dbInst_create $block [master $name] ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $nets $value]
        set value [expr {$value eq "low" ? "high" : "low"}]
      }
    }
    dict lappend members $index $inst
  }
  lappend added {*}[dict get $members $index]
}
set spare_names [dict create {*}[concat {*}[lmap inst $added {list [$inst getName] 1}]]]

# Sites near each group, by row: free of cells, macros with their halo and the keep-out, and free of held M2
# wires. The router reaches an M1 pin from M2 only, so a spare under a held M2 wire could be tied only by moving it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 [$core xMin]
set y0 [$core yMin]
set reaches {8.0 12 14.0 24 20.0 36}
proc row_of {y} {
  expr {($y - $::y0) / $::row_height}
}
proc site_of {x} {
  expr {($x - $::x0) / $::site}
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [row_of [$box yMin]] [list [site_of [$box xMin]] [site_of [$box xMax]]]
  dict set orients [row_of [$box yMin]] [$row getOrient]
}
proc take {inst} {
  global taken x0 site
  set box [$inst getBBox]
  for {set j [row_of [$box yMin]]} {$j < [row_of [$box yMax]]} {incr j} {
    dict lappend taken $j [list [site_of [$box xMin]] [expr {([$box xMax] - $x0 + $site - 1) / $site}]]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || [dict exists $spare_names [$inst getName]]} continue
  take $inst
}
foreach area $excluded {
  lassign $area x1 y1 x2 y2
  for {set j [expr {max(0, ($y1 - $y0) / $row_height)}]} {$j * $row_height + $y0 < $y2} {incr j} {
    dict lappend taken $j [list [expr {($x1 - $x0) / $site}] [expr {($x2 - $x0 + $site - 1) / $site}]]
  }
}

# M2 tracks by row, and the sites of each track that a held M2 shape comes near
set clearance 2
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M2"} {
    set tracks [lsort -integer -unique [$grid getGridY]]
  }
}
if {![llength $tracks]} {
  error "insert: no M2 tracks in the database"
}
set row_tracks {}
foreach y $tracks {
  if {$y >= $y0} {
    dict lappend row_tracks [row_of $y] [expr {$y - $y0 - [row_of $y] * $row_height}]
  }
}
set covered {}
foreach box $m2 {
  lassign $box x1 y1 x2 y2
  for {set j [expr {max(0, ($y1 - $y0) / $row_height - 1)}]} {$j * $row_height + $y0 <= $y2} {incr j} {
    if {![dict exists $row_tracks $j]} continue
    foreach offset [dict get $row_tracks $j] {
      set track [expr {$y0 + $j * $row_height + $offset}]
      if {$y1 < $track + 9 && $y2 > $track - 9} {
        dict lappend covered "$j $offset" [list [expr {($x1 - $x0) / $site - $clearance}] \
          [expr {($x2 - $x0 + $site - 1) / $site + $clearance}]]
      }
    }
  }
}
puts "insert: [llength $m2] held M2 and [llength $m3] held M3 shapes"

# Held M3 shapes by vertical track. Where one runs over a pin, the router steps to the next track on a short M2
# jog, which its checker then marks for end-of-line spacing.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M3"} {
    set m3_tracks [lsort -integer -unique [$grid getGridX]]
  }
}
set m3_origin [lindex $m3_tracks 0]
set m3_pitch [expr {[lindex $m3_tracks 1] - $m3_origin}]
if {[lindex $m3_tracks end] - $m3_origin != $m3_pitch * ([llength $m3_tracks] - 1)} {
  error "insert: the M3 tracks are not evenly spaced"
}
set m3_held {}
foreach box $m3 {
  lassign $box x1 y1 x2 y2
  for {set k [expr {($x1 - 18 - $m3_origin + $m3_pitch - 1) / $m3_pitch}]} {$k * $m3_pitch + $m3_origin <= $x2 + 18} {incr k} {
    dict lappend m3_held $k [list $y1 $y2]
  }
}

# pins that are wired, the spares' inputs and the ties' outputs, in each row orientation: their site span, their
# height in the row and their extent in x
proc pins {master orient} {
  global pin_cache site
  set key "[$master getName] $orient"
  if {[info exists pin_cache($key)]} {
    return $pin_cache($key)
  }
  set pins {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT" && ![string match TIE* [$master getName]]} continue
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        if {$orient eq "MX"} {
          set y1 [expr {min($y1, $height - [$box yMax])}]
          set y2 [expr {max($y2, $height - [$box yMin])}]
        } else {
          set y1 [expr {min($y1, [$box yMin])}]
          set y2 [expr {max($y2, [$box yMax])}]
        }
      }
    }
    lappend pins [list [expr {int($x1) / $site}] [expr {(int($x2) + $site - 1) / $site}] $y1 $y2 $x1 $x2]
  }
  set pin_cache($key) $pins
  return $pins
}

# Each cell, ties first and then widest first, takes the place nearest its group's centre where no held M2 wire
# crosses any of its pins and no held M3 wire runs over a narrow pin (a wide one keeps two clear M3 tracks), since
# the router's pin access ignores held wires, with a free site on each side as in release 1.1's netlist stage, so that it takes no pin
# access from routed neighbours.
proc marks {intervals first count} {
  set bits [lrepeat $count 0]
  foreach interval $intervals {
    lassign $interval from to
    for {set i [expr {max($from, $first)}]} {$i < min($to, $first + $count)} {incr i} {
      lset bits [expr {$i - $first}] 1
    }
  }
  return $bits
}
proc sums {bits} {
  set total 0
  set sums [list 0]
  foreach bit $bits {
    lappend sums [incr total $bit]
  }
  return $sums
}

proc place_group {index x y reach_x reach_y} {
  global segments taken row_tracks covered members orients site row_height x0 y0 searched m3_held m3_origin m3_pitch
  set centre_i [site_of $x]
  set centre_j [row_of $y]
  set first [expr {$centre_i - $reach_x}]
  set count [expr {2 * $reach_x + 1}]
  set blocked {}
  set wired {}
  for {set j [expr {$centre_j - $reach_y}]} {$j <= $centre_j + $reach_y} {incr j} {
    if {![dict exists $segments $j]} continue
    set outside [lmap bit [marks [dict get $segments $j] $first $count] {expr {1 - $bit}}]
    dict set blocked $j [lmap a $outside b [marks [expr {[dict exists $taken $j] ? [dict get $taken $j] : {}}] $first $count] {expr {$a | $b}}]
    foreach offset [expr {[dict exists $row_tracks $j] ? [dict get $row_tracks $j] : {}}] {
      dict set wired "$j $offset" [sums [marks [expr {[dict exists $covered "$j $offset"] ? [dict get $covered "$j $offset"] : {}}] $first $count]]
    }
  }
  set cells [lsort -decreasing -integer -index 0 [lmap inst [dict get $members $index] {
    list [expr {[[$inst getMaster] getWidth] / $site + ([string match TIE* [[$inst getMaster] getName]] ? 100 : 0)}] $inst
  }]]
  foreach cell $cells {
    lassign $cell width inst
    set width [expr {[[$inst getMaster] getWidth] / $site}]
    set candidates {}
    dict for {j bits} $blocked {
      for {set i 1} {$i + $width + 1 <= $count} {incr i} {
        lappend candidates [list [expr {hypot(($i + $width / 2.0 - $reach_x) * $site, ($j + 0.5 - $centre_j) * $row_height)}] $j $i]
      }
    }
    set best {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance j i
      incr searched
      set bits [dict get $blocked $j]
      if {[lsearch -exact [lrange $bits [expr {$i - 1}] [expr {$i + $width}]] 1] >= 0} continue
      set reachable 1
      set cell_x [expr {$x0 + ($first + $i) * $site}]
      set cell_y [expr {$y0 + $j * $row_height}]
      foreach pin [pins [$inst getMaster] [dict get $orients $j]] {
        lassign $pin from to low high left right
        set free 1
        set left [expr {$cell_x + $left - 9}]
        set right [expr {$cell_x + $right + 9}]
        set over 0
        set clear 0
        for {set k [expr {($left - $m3_origin + $m3_pitch - 1) / $m3_pitch}]} {$k * $m3_pitch + $m3_origin <= $right} {incr k} {
          incr over
          incr clear
          if {![dict exists $m3_held $k]} continue
          foreach span [dict get $m3_held $k] {
            if {[lindex $span 0] < $cell_y + $high + 100 && [lindex $span 1] > $cell_y + $low - 100} {
              incr clear -1
              break
            }
          }
        }
        if {$clear < min($over, 2)} {
          set free 0
        }
        foreach offset [expr {[dict exists $row_tracks $j] ? [dict get $row_tracks $j] : {}}] {
          if {$offset < $low - 9 || $offset > $high + 9} continue
          set sums [dict get $wired "$j $offset"]
          if {[lindex $sums [expr {$i + $to}]] != [lindex $sums [expr {$i + $from}]]} {
            set free 0
            break
          }
        }
        if {!$free} {
          set reachable 0
          break
        }
      }
      if {$reachable} {
        set best $candidate
        break
      }
    }
    if {![llength $best]} {
      puts "insert: no place for [$inst getName] within [format %.1f [expr {double($reach_x * $site) / $::dbu}]] um"
      return 0
    }
    lassign $best distance j i
    $inst setOrient [dict get $orients $j]
    $inst setLocation [expr {$x0 + ($first + $i) * $site}] [expr {$y0 + $j * $row_height}]
    $inst setPlacementStatus PLACED
    for {set k $i} {$k < $i + $width} {incr k} {
      dict set blocked $j [lset bits $k 1]
    }
  }

  # a placed group's sites are taken for the groups after it, whose searches can overlap this one
  foreach cell $cells {
    take [lindex $cell 1]
  }
  return 1
}

# A group in crowded wiring searches farther.
set searched 0
foreach group $groups {
  lassign $group index x y
  set placed 0
  foreach {reach_um reach_rows} $reaches {
    if {[place_group $index $x $y [expr {round($reach_um * $dbu / $site)}] $reach_rows]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "insert: no free place for group $index"
  }
}
puts "insert: $searched places tried"

# Filler under the spares goes, and every gap is filled again, so that filler changes only where a spare lands.
set spare_rows {}
foreach spare $added {
  set box [$spare getBBox]
  dict lappend spare_rows [row_of [$box yMin]] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set j [row_of [$box yMin]]
  if {![dict exists $spare_rows $j]} continue
  foreach span [dict get $spare_rows $j] {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
global_connect

# Spares stay where they are. The final stage marks them dont_touch, because the route stage's scratch copies
# delete cells, which a dont_touch cell refuses.
foreach inst $added {
  $inst setPlacementStatus LOCKED
}

# nothing but the spares added, no cell moved, no spare in a halo or the keep-out
set misses {}
set fill_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      if {$spacer} {
        incr fill_changed
      } else {
        lappend misses "cell $name moved or resized"
      }
    }
    dict unset cells_before $name
  } elseif {$spacer} {
    incr fill_changed
  } elseif {![dict exists $spare_names $name]} {
    lappend misses "cell $name added besides the spares"
  }
}
dict for {name cell} $cells_before {
  if {[regexp {^FILLER} [lindex $cell 0]]} {
    incr fill_changed
  } else {
    lappend misses "cell $name removed"
  }
}
foreach inst $added {
  set box [$inst getBBox]
  foreach area $excluded {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend misses "spare [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) lies in a halo or the keep-out"
    }
  }
}

# report: types, groups with their centre and spread
set report [open $spare_dir/reports/insert.rpt w]
puts $report "Logic cells: $logic, groups: [llength $groups], spares: [expr {[llength $groups] * $group_size}],\
  tie cells: [expr {2 * [llength $groups]}]"
puts $report "Types: [join $spare_types {, }] (LVT), ties TIELOx1 and TIEHIx1"
puts $report "Filler cells removed, added or changed: $fill_changed"
puts $report ""
puts $report [format "%-6s %-8s %9s %9s %8s" group kind x y spread]
set largest 0.0
foreach group $groups {
  lassign $group index x y kind
  set spread 0.0
  foreach inst [dict get $members $index] {
    lassign [center $inst] cx cy
    set spread [expr {max($spread, hypot($cx - $x, $cy - $y) / $dbu)}]
  }
  set largest [expr {max($largest, $spread)}]
  puts $report [format "%-6d %-8s %9.3f %9.3f %8.2f" $index $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spread]
}
puts $report ""
puts $report "Misses: [llength $misses]"
foreach miss $misses {
  puts $report "  $miss"
}
close $report
puts [format "insert: %d spares and %d tie cells placed, largest distance from a group centre %.2f um" \
  [expr {[llength $groups] * $group_size}] [expr {2 * [llength $groups]}] $largest]
if {[llength $misses]} {
  error "insert: [llength $misses] misses, see $spare_dir/reports/insert.rpt"
}

write_db $spare_dir/insert.odb
