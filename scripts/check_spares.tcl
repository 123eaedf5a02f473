read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 25.0

set types {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x2 XNOR2x2}
set tie_types {TIELOx1 TIEHIx1}
set max_fanout 32

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc signal_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# spares by group and type, and the logic around them
set misses {}
set logic {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![signal_cell $master]} continue
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    lappend logic [center $inst]
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_L$} [$master getName] -> type] || $type ni [concat $types $tie_types]} {
    lappend misses "$name is a [$master getName], not a spare type"
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend misses "$name is not dont_touch"
  }
  dict lappend spares $group [list $type $inst]
}
if {![dict size $spares]} {
  error "check_spares: no spare_* cell in $::env(ODB)"
}

# Inputs go to a tie of the same group within the fanout limit, and outputs drive nothing.
set halo 2.0
set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
      [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend areas [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
dict for {group cells} $spares {
  foreach cell $cells {
    lassign $cell type inst
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] / $dbu < $x2 && [$box xMax] / $dbu > $x1 && [$box yMin] / $dbu < $y2 && [$box yMax] / $dbu > $y1} {
        lappend misses "[$inst getName] lies in a macro halo or the keep-out"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$type in $tie_types} {
          if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $max_fanout} {
            lappend misses "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins, over $max_fanout"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend misses "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
        continue
      }
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![regexp "^spare_${group}_TIE(LO|HI)x1\$" $driver]} {
        lappend misses "[$inst getName]/[$mterm getName] is not tied within its group"
      }
    }
  }
}

# spares of each type by 25 um bucket, then the nearest of each type to every logic cell
proc bucket {x y} {
  list [expr {int(floor($x / $::limit))}] [expr {int(floor($y / $::limit))}]
}
foreach type $types {
  set buckets($type) {}
  set count($type) 0
}
dict for {group cells} $spares {
  foreach cell $cells {
    lassign $cell type inst
    if {$type in $tie_types} continue
    lassign [center $inst] x y
    dict lappend buckets($type) [bucket $x $y] [list $x $y]
    incr count($type)
  }
}
foreach type $types {
  set farthest($type) 0.0
  set where($type) {}
  if {!$count($type)} {
    lappend misses "no spare $type"
    continue
  }
  foreach point $logic {
    lassign $point x y
    lassign [bucket $x $y] i j
    set best inf
    for {set di -1} {$di <= 1} {incr di} {
      for {set dj -1} {$dj <= 1} {incr dj} {
        set key [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $buckets($type) $key]} continue
        foreach spare [dict get $buckets($type) $key] {
          set best [expr {min($best, hypot($x - [lindex $spare 0], $y - [lindex $spare 1]))}]
        }
      }
    }
    if {$best > $limit} {
      set best inf
      dict for {key list} $buckets($type) {
        foreach spare $list {
          set best [expr {min($best, hypot($x - [lindex $spare 0], $y - [lindex $spare 1]))}]
        }
      }
    }
    if {$best > $farthest($type)} {
      set farthest($type) $best
      set where($type) $point
    }
  }
}

# report
puts "spares: [dict size $spares] groups, [llength $logic] logic cells"
puts [format "%-9s %6s %10s  %s" type spares farthest "logic cell farthest from one"]
foreach type $types {
  set status [expr {$count($type) && $farthest($type) <= $limit ? "" : "  MISS"}]
  puts [format "%-9s %6d %8.2f um  (%s)%s" $type $count($type) $farthest($type) [join [lmap value $where($type) {format %.2f $value}] {, }] $status]
  if {$count($type) && $farthest($type) > $limit} {
    lappend misses [format "a logic cell at (%.2f, %.2f) is %.2f um from the nearest %s, over %.0f um" \
      {*}$where($type) $farthest($type) $type $limit]
  }
}
foreach type $tie_types {
  set ties 0
  dict for {group cells} $spares {
    incr ties [llength [lsearch -all -index 0 $cells $type]]
  }
  puts [format "%-9s %6d" $type $ties]
}

set table {}
puts [format "%-6s %9s %9s %6s  %s" group x y cells types]
foreach group [lsort -dictionary [dict keys $spares]] {
  set cells [dict get $spares $group]
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [center [lindex $cell 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set missing [lmap type [concat $types $tie_types] {expr {[lsearch -index 0 $cells $type] < 0 ? $type : [continue]}}]
  set line [format "%-6d %9.2f %9.2f %6d  %s" [scan $group %d] $x $y [llength $cells] \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "all"}]]
  puts $line
  lappend table $line
}
if {[info exists ::env(GROUPS_OUT)]} {
  set stream [open $::env(GROUPS_OUT) w]
  puts $stream "# generated by make spare-doc (scripts/check_spares.tcl) from $::env(ODB);\
    bounding-box centre of each group in die coordinates"
  puts $stream [format "%-6s %9s %9s %6s  %s" group x_um y_um cells types]
  puts $stream [join $table \n]
  close $stream
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  error "check_spares: misses: [llength $misses]"
}
puts "check_spares: every type within $limit um of every logic cell"
