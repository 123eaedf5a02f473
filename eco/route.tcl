set eco_dir $::env(ECO_DIR)
set flow_dir $::env(FLOW_DIR)
set threads 4

# Nets that are routed again although the ECO left them as they were, with the reason in the report
set extra_nets {}

set work $eco_dir/route
set script_dir [file dirname [info script]]
file delete -force $work
file mkdir $work $eco_dir/reports
set start [clock milliseconds]
source eco/common.tcl

read_db $eco_dir/repair.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]
}

proc extent {raw} {
  set xs {}
  set ys {}
  foreach {op data} $raw {
    switch [expr {$op & 31}] {
      4 {lappend xs $data}
      5 {lappend ys $data}
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Every net's wire, as stored, for the comparison after routing. The X and Y operands give the extent of the wire,
# which decides whether a held net lies near a net to route.
set before {}
set extents {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set raw [raw_wire $wire]
  dict set before [$net getName] $raw
  dict set extents [$net getName] [extent $raw]
}
puts "route: [dict size $before] routed nets read, [elapsed] s"

# cells and nets that differ from release 1.0
proc logic_cell {inst} {
  global logic_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists logic_masters($name)]} {
    set logic_masters($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic_masters($name) 1
        break
      }
    }
  }
  return $logic_masters($name)
}

# outline and pin shapes of a master, so that a swap between flavours of one cell keeps its wires
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

set reference [odb::dbDatabase_create]
odb::read_db $reference $flow_dir/final.odb
set released_block [[$reference getChip] getBlock]

set cells {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  set old [$released_block findInst [$inst getName]]
  if {$old eq "NULL"} {
    dict set cells [$inst getName] added
  } elseif {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    if {[footprint [$old getMaster]] eq [footprint [$inst getMaster]]} {
      dict set cells [$inst getName] swapped
    } else {
      dict set cells [$inst getName] resized
    }
  } elseif {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
    dict set cells [$inst getName] moved
  }
}
foreach inst [$released_block getInsts] {
  if {[logic_cell $inst] && [$block findInst [$inst getName]] eq "NULL"} {
    dict set cells [$inst getName] removed
  }
}

set reasons {}
set changed_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set old [$released_block findNet $name]
  set reason ""
  if {$old eq "NULL"} {
    set reason "new net"
  } elseif {[net_pins $old] ne [net_pins $net]} {
    set reason "pins changed"
  } else {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {[dict exists $cells $cell] && [dict get $cells $cell] ne "swapped"} {
        set reason "cell [dict get $cells $cell]"
        break
      }
    }
    if {$reason eq "" && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
      set reason "no wires"
    }
  }
  if {$reason ne ""} {
    dict set reasons $name $reason
    continue
  }
  set old_wire [$old getWire]
  set old_raw [expr {$old_wire eq "NULL" ? {} : [raw_wire $old_wire]}]
  set raw [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$old_raw ne $raw} {
    lappend changed_before $name
  }
}
odb::dbDatabase_destroy $reference
foreach name $extra_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "route: no net $name to route again"
  }
  if {![dict exists $reasons $name]} {
    dict set reasons $name listed
  }
}

foreach kind {added removed resized swapped moved} {
  set count($kind) 0
}
dict for {name kind} $cells {
  incr count($kind)
}
puts "route: cells against release 1.0: $count(added) added, $count(removed) removed, $count(resized) resized,\
  $count(swapped) swapped in place, $count(moved) moved"
foreach kind [lsort -unique [dict values $reasons]] {
  puts "route: [llength [lsearch -all -exact [dict values $reasons] $kind]] nets, $kind"
}
if {![dict size $reasons]} {
  error "route: no net differs from release 1.0"
}

proc shape_names {shapes} {
  set names {}
  foreach shape $shapes {
    lappend names [lreplace $shape 1 1 [[lindex $shape 1] getName]]
  }
  lsort $names
}

# Copies a routed wire between databases of the same technology. The router writes paths, points, vias and patches
# only, so anything else stops the copy.
proc copy_wire {source target} {
  global tech
  set target_block [$target getBlock]
  set wire [$source getWire]
  set rects [patches [raw_wire $wire]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junctions {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$target_block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} {
        error "route: via [[$decoder getVia] getName] of [$source getName] is not in the database"
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects delta]
      $encoder addRect {*}$delta
    } else {
      error "route: wire of [$source getName] holds operation $op, which the copy does not know"
    }
  }
  $encoder end
}

# Pins of a net that its wire leaves apart: shapes on one layer that overlap or touch are joined, a via joins its
# own boxes, and every pin must end in the group of the first.
proc root {node} {
  global parent
  while {$parent($node) != $node} {
    set node [set parent($node) $parent($parent($node))]
  }
  return $node
}

proc open_pins {net} {
  global parent
  array unset parent
  set shapes {}
  set node 0
  set pins {}
  foreach iterm [$net getITerms] {
    set parent($node) $node
    lappend pins [list $node [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    set parent($node) $node
    lappend pins [list $node [$bterm getName]]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    incr node
  }
  if {[llength $pins] < 2} {
    return {}
  }
  if {[$net getWire] eq "NULL"} {
    return [lmap pin [lrange $pins 1 end] {lindex $pin 1}]
  }
  foreach shape [wire_shapes [$net getWire]] {
    set parent($node) $node
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2 $node]
    }
    incr node
  }
  set shapes [lsort -index 0 $shapes]
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x1 y1 x2 y2 a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other u1 v1 u2 v2 b
      if {$other ne $layer} break
      if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set parent([root $a]) [root $b]
      }
    }
  }
  set first [root [lindex $pins 0 0]]
  set open {}
  foreach pin [lrange $pins 1 end] {
    if {[root [lindex $pin 0]] != $first} {
      lappend open [lindex $pin 1]
    }
  }
  return $open
}

# Scratch copy for the router. Cells and wires near the nets to route are kept, every held net is made special
# with its wires as special wires, which the router neither moves nor rips up, and routing blockages cover the rest
# of the die.
set route_margin [expr {5 * $dbu}]
set keep_margin [expr {1 * $dbu}]
set check_margin [expr {2 * $dbu}]
set bin [expr {2 * $dbu}]

proc windows {scratch_block names margin} {
  set die [$scratch_block getDieArea]
  set windows {}
  foreach name $names {
    set net [$scratch_block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} continue
    set x1 [$die xMax]
    set y1 [$die yMax]
    set x2 [$die xMin]
    set y2 [$die yMin]
    foreach box $boxes {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    lappend windows [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
      [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  }
  return $windows
}

# overlapping boxes joined
proc merge {boxes} {
  set joined 1
  while {$joined} {
    set joined 0
    set merged {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set index 0
      foreach other $merged {
        lassign $other u1 v1 u2 v2
        if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
          lset merged $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set joined 1
          break
        }
        incr index
      }
      if {$index == [llength $merged]} {
        lappend merged $box
      }
    }
    set boxes $merged
  }
  return $boxes
}

# area kept around the windows, as counts of marked bins
proc mark_kept {die windows} {
  global bin keep_margin kept columns rows
  set columns [expr {[$die xMax] / $bin + 1}]
  set rows [expr {[$die yMax] / $bin + 1}]
  array unset kept
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      set marked($i,$j) 0
    }
  }
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set i [expr {max(0, ($x1 - $keep_margin) / $bin)}]} {$i <= min($columns - 1, ($x2 + $keep_margin) / $bin)} {incr i} {
      for {set j [expr {max(0, ($y1 - $keep_margin) / $bin)}]} {$j <= min($rows - 1, ($y2 + $keep_margin) / $bin)} {incr j} {
        set marked($i,$j) 1
      }
    }
  }
  for {set i 0} {$i <= $columns} {incr i} {
    set kept($i,0) 0
  }
  for {set j 0} {$j <= $rows} {incr j} {
    set kept(0,$j) 0
  }
  for {set i 1} {$i <= $columns} {incr i} {
    for {set j 1} {$j <= $rows} {incr j} {
      set kept($i,$j) [expr {$marked([expr {$i - 1}],[expr {$j - 1}]) + $kept([expr {$i - 1}],$j) + $kept($i,[expr {$j - 1}]) \
        - $kept([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }
}

proc kept {x1 y1 x2 y2} {
  global bin kept columns rows
  set i1 [expr {max(0, min($columns, $x1 / $bin))}]
  set j1 [expr {max(0, min($rows, $y1 / $bin))}]
  set i2 [expr {max(0, min($columns, $x2 / $bin + 1))}]
  set j2 [expr {max(0, min($rows, $y2 / $bin + 1))}]
  expr {$kept($i2,$j2) - $kept($i1,$j2) - $kept($i2,$j1) + $kept($i1,$j1) > 0}
}

# the die outside the windows, as rectangles
proc outside {die windows} {
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set runs {}
    set run {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set covered 0
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {$x > $wx1 && $x < $wx2 && $y > $wy1 && $y < $wy2} {
          set covered 1
          break
        }
      }
      if {$covered} {
        if {[llength $run]} {
          lappend runs $run
          set run {}
        }
      } elseif {[llength $run]} {
        lset run 1 $x2
      } else {
        set run [list $x1 $x2]
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
    # runs that repeat the row below extend its rectangles
    if {[llength $open] && [lindex $open 0] eq $runs} {
      lset open 2 $y2
    } else {
      if {[llength $open]} {
        lappend rects $open
      }
      set open [list $runs $y1 $y2]
    }
  }
  lappend rects $open
  set boxes {}
  foreach rect $rects {
    lassign $rect runs y1 y2
    foreach run $runs {
      lappend boxes [list [lindex $run 0] $y1 [lindex $run 1] $y2]
    }
  }
  return $boxes
}

# The router reads a special wire of shape type NONE as a path whose ends reach half its width beyond the box,
# so the held shapes take another type, which it reads at their true size. It rejects a box that is odd in both
# directions, which is laid as two overlapping boxes even in x.
proc special_rect {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
}

proc build_scratch {source file names} {
  global extents before route_margin
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $source
  set scratch_block [[$scratch getChip] getBlock]
  set scratch_tech [$scratch getTech]
  set die [$scratch_block getDieArea]
  set windows [windows $scratch_block $names $route_margin]
  mark_kept $die $windows
  set routed {}
  foreach name $names {
    dict set routed $name 1
  }

  foreach inst [$scratch_block getInsts] {
    set box [$inst getBBox]
    if {![kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbInst_destroy $inst
    }
  }

  # The router crashes while storing pin access over the access points that release 1.0's route left in the
  # database, once cells are gone. They are cleared and found again.
  set indices {}
  foreach inst [$scratch_block getInsts] {
    if {[$inst getPinAccessIdx] >= 0} {
      dict set indices [$inst getPinAccessIdx] 1
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [$scratch getLibs] {
    foreach master [$lib getMasters] {
      foreach index [dict keys $indices] {
        $master clearPinAccess $index
      }
    }
  }
  foreach bterm [$scratch_block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach point [$pin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }

  set held 0
  foreach net [$scratch_block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            odb::dbSBox_destroy $box
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {[dict exists $routed $name]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire ne "NULL"} {
      if {[kept {*}[dict get $extents $name]]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire [dict get $before $name]] {
          set kind [lindex $shape 0]
          if {$kind eq "via"} {
            lassign $shape kind via x y
            if {[kept [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]]} {
              odb::dbSBox_create $swire $via $x $y NONE
            }
          } else {
            lassign $shape kind layer x1 y1 x2 y2
            if {[kept $x1 $y1 $x2 $y2]} {
              special_rect $swire $layer $x1 $y1 $x2 $y2
            }
          }
        }
        incr held
      }
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    $net setSpecial
  }

  set blockages 0
  foreach rect [outside $die $windows] {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $scratch_block [$scratch_tech findLayer $layer] {*}$rect
      incr blockages
    }
  }
  odb::write_db $scratch $file
  odb::dbDatabase_destroy $scratch
  puts "route: scratch [file tail $file], [llength $windows] windows, $held held nets near them, $blockages blockages, [elapsed] s"
}

proc markers {report} {
  if {![file exists $report]} {
    error "route: no marker report $report"
  }
  set markers {}
  set stream [open $report]
  set type ""
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [regexp {^violation type: (.*)$} $line -> type]} {
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
      lappend markers [list $type $sources $where]
    } else {
      close $stream
      error "route: line not understood in $report: $line"
    }
  }
  close $stream
  return $markers
}

proc marker_nets {marker} {
  set nets {}
  foreach source [regexp -all -inline {\S+} [lindex $marker 1]] {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
  return $nets
}

# held nets with wires over a pin, which the router may not reach
proc nets_over {pin names} {
  global block extents
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
    error "route: no pin $pin in the database"
  }
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - 200}]
  set y1 [expr {[$box yMin] - 200}]
  set x2 [expr {[$box xMax] + 200}]
  set y2 [expr {[$box yMax] + 200}]
  set found {}
  dict for {name extent} $extents {
    if {$name in $names} continue
    lassign $extent wx1 wy1 wx2 wy2
    if {$wx2 < $x1 - 200 || $wx1 > $x2 + 200 || $wy2 < $y1 - 200 || $wy1 > $y2 + 200} continue
    foreach shape [wire_shapes [[$block findNet $name] getWire] [dict get $before $name]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        set shape [list rect {} [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}]]
      }
      lassign $shape kind layer sx1 sy1 sx2 sy2
      if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc run_router {name} {
  global threads work script_dir
  set ::env(ROUTE_THREADS) $threads
  set log $work/$name.log
  set failed [catch {exec openroad -no_init -exit $script_dir/route_nets.tcl >& $log}]
  set stream [open $log]
  set text [read $stream]
  close $stream
  list $failed $text
}

# Routed wires into the database, for the nets given. Their stored wires and extents follow, since a later attempt
# holds them like any other net.
proc copy_routed {file nets} {
  global block before extents
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $file
  set routed_block [[$routed_db getChip] getBlock]
  set copied 0
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset before $name
    dict unset extents $name
    set source [$routed_block findNet $name]
    if {[$source getWire] eq "NULL"} continue
    copy_wire $source $net
    if {[shape_names [wire_shapes [$source getWire]]] ne [shape_names [wire_shapes [$net getWire]]]} {
      error "route: the copy of $name differs from the routed scratch"
    }
    set raw [raw_wire [$net getWire]]
    dict set before $name $raw
    dict set extents $name [extent $raw]
    incr copied
  }
  odb::dbDatabase_destroy $routed_db
  return $copied
}

# Route in a fresh session each time. A second detailed_route in one session keeps the first one's shapes and
# reports markers on wires that no longer exist. A marker against a held wire is cleared by routing that net as
# well, and one between routed nets by more passes of the router. After the first attempt, only the nets of the
# markers and the released nets are routed again, and the rest keep the wires of the attempt before.
set names [dict keys $reasons]
set pending $names
set released {}
set router_markers {}
set iterations 3
set copied 0
set source $eco_dir/repair.odb
set route_start [clock milliseconds]
for {set attempt 1} {1} {incr attempt} {
  build_scratch $source $work/scratch_$attempt.odb $pending
  set ::env(ROUTE_IN) $work/scratch_$attempt.odb
  set ::env(ROUTE_OUT) $work/routed_$attempt.odb
  set ::env(ROUTE_DRC) $work/markers_$attempt.rpt
  set ::env(ROUTE_ITERATIONS) $iterations
  unset -nocomplain ::env(ROUTE_CHECK)
  lassign [run_router route_$attempt] failed text
  set release {}
  set unexplained 0
  if {$failed} {
    # A pin without access point lies under held wires. Those nets are routed as well in the next attempt.
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "route: the router stopped, see $work/route_$attempt.log"
    }
    foreach {line pin} $pins {
      set over [nets_over $pin $names]
      puts "route: $pin has no access point, held nets over it: [join $over {, }]"
      foreach name $over {
        dict set release $name "over $pin"
      }
      if {![llength $over]} {
        incr unexplained
      }
    }
    set again $pending
  } else {
    set again {}
    foreach marker [markers $work/markers_$attempt.rpt] {
      set nets [marker_nets $marker]
      set ours [lmap name $nets {expr {$name in $pending ? $name : [continue]}}]
      if {![llength $ours]} continue
      lappend router_markers "attempt $attempt: [join $marker {, }]"
      puts "route: marker [lindex $marker 0], [lindex $marker 1], [lindex $marker 2]"
      lappend again {*}$ours
      set held [lmap name $nets {expr {$name ni $pending && [dict exists $before $name] ? $name : [continue]}}]
      foreach name $held {
        dict set release $name "marker with [lindex $ours 0]"
      }
      if {![llength $held]} {
        incr unexplained
      }
    }
    set again [lsort -unique $again]
    puts "route: attempt $attempt, [llength $again] routed nets with router markers"
    incr copied [copy_routed $work/routed_$attempt.odb [lmap name $pending {expr {$name in $again ? [continue] : $name}}]]
    if {![llength $again]} break
  }
  if {$attempt == 4 || (![dict size $release] && $iterations > 3)} {
    error "route: attempt $attempt left pins without access or markers on the routed nets, see $work/route_$attempt.log"
  }
  if {$unexplained} {
    set iterations 20
  }
  set pending $again
  dict for {name reason} $release {
    puts "route: $name is routed again, $reason"
    lappend pending $name
    if {$name ni $names} {
      lappend names $name
      dict set released $name $reason
    }
  }
  set source $work/partial_$attempt.odb
  write_db $source
}
set route_time [expr {([clock milliseconds] - $route_start) / 1000.0}]
write_db $work/route.odb

# held wires as release 1.0 left them, and routed nets with wires, read back from the written database
set check_db [odb::dbDatabase_create]
odb::read_db $check_db $work/route.odb
set check_block [[$check_db getChip] getBlock]
set changed $changed_before
dict for {name raw} $before {
  if {$name in $names} continue
  set net [$check_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [raw_wire [$net getWire]] ne $raw} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
set unrouted {}
foreach name $names {
  set open [open_pins [$check_block findNet $name]]
  if {[llength $open]} {
    lappend unrouted "$name: [join $open {, }]"
  }
}
odb::dbDatabase_destroy $check_db
puts "route: held wires compared, [elapsed] s"

# The router's checker in a fresh session on the written database, in windows around the routed nets. A full
# check of the block needs more than 20 GB.
set boxes [merge [windows $block $names $check_margin]]
set ::env(ROUTE_IN) $work/route.odb
set ::env(ROUTE_CHECK) $work/check
set ::env(ROUTE_BOXES) [join $boxes \n]
lassign [run_router check] failed text
if {$failed} {
  error "route: the checker stopped, see $work/check.log"
}
set checked {}
set others 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  foreach marker [markers $work/check_$i.rpt] {
    if {[lsearch -exact $checked $marker] >= 0} continue
    if {[llength [lmap name [marker_nets $marker] {expr {$name in $names ? $name : [continue]}}]]} {
      lappend checked $marker
    } else {
      incr others
    }
  }
}
set total_time [elapsed]

# report
set report [open $eco_dir/reports/route.rpt w]
puts $report "Cells against release 1.0: $count(added) added, $count(removed) removed, $count(resized) resized,\
  $count(swapped) swapped to another flavour in place, $count(moved) moved"
dict for {name kind} $cells {
  puts $report "  $kind $name"
}
puts $report ""
puts $report "Nets routed: [llength $names]"
foreach name $names {
  if {[dict exists $released $name]} {
    puts $report "  $name: held net released, [dict get $released $name]"
  } else {
    puts $report "  $name: [dict get $reasons $name]"
  }
}
puts $report ""
puts $report [format "Routing: %.1f s in %d attempts, %.1f s for the stage, %d router threads" $route_time $attempt \
  $total_time $threads]
puts $report ""
puts $report "Router markers on routed nets: [llength $router_markers] over all attempts, 0 in the last"
foreach marker $router_markers {
  puts $report "  $marker"
}
puts $report "Checker markers on routed nets: [llength $checked] in [llength $boxes] windows\
  ($others other markers there, on held nets only)"
foreach marker $checked {
  puts $report "  [lindex $marker 0] [lindex $marker 1] [lindex $marker 2]"
}
puts $report "Held nets whose wires changed: [llength $changed]"
foreach name $changed {
  puts $report "  $name"
}
puts $report "Routed nets with pins left open: [llength $unrouted]"
foreach name $unrouted {
  puts $report "  $name"
}
close $report

puts [format "route: %d nets routed (%d released), %d wires copied, routing %.1f s, total %s s" \
  [llength $names] [dict size $released] $copied $route_time $total_time]
puts "route: checker markers on routed nets [llength $checked], held nets whose wires changed [llength $changed],\
  routed nets with pins left open [llength $unrouted]"
if {[llength $changed] || [llength $unrouted] || [llength $checked]} {
  error "route: check failed, see $eco_dir/reports/route.rpt"
}
file rename -force $work/route.odb $eco_dir/route.odb
