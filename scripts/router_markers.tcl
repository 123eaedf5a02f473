source eco/common.tcl

# each short or cut short of a router report, looked up in a layout: the checker around it and the shapes of its nets
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(REPORT)]
set markers {}
set type ""
set sources ""
set skipped 0
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
  if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {[string match -nocase "*short*" $type]} {
      lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
    }
    continue
  }
  if {[string trim $line] ne ""} { incr skipped }
}
close $stream
puts "markers: [llength $markers] shorts in $::env(REPORT), $skipped other lines"

proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

set index 0
foreach marker $markers {
  lassign $marker type sources x1 y1 x2 y2 layer
  puts "\n== marker $index: $type on $layer at ($x1, $y1) - ($x2, $y2), $sources"
  set bx1 [dbu $x1]; set by1 [dbu $y1]; set bx2 [dbu $x2]; set by2 [dbu $y2]
  set margin [dbu 0.2]
  set near {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source]} {
      puts "  source $source"
      continue
    }
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "  net $name: not in the layout"
      continue
    }
    puts "  net $name: special [$net isSpecial], [llength [$net getITerms]] pins"
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          foreach box [$via getBoxes] {
            set sx1 [expr {[$box xMin] + $x}]; set sy1 [expr {[$box yMin] + $y}]
            set sx2 [expr {[$box xMax] + $x}]; set sy2 [expr {[$box yMax] + $y}]
            if {$sx2 < $bx1 - $margin || $sx1 > $bx2 + $margin || $sy2 < $by1 - $margin || $sy1 > $by2 + $margin} continue
            puts "    via [$via getName] at $x $y: [[$box getTechLayer] getName] $sx1 $sy1 $sx2 $sy2"
            dict lappend near $name [list [[$box getTechLayer] getName] $sx1 $sy1 $sx2 $sy2]
          }
        } else {
          lassign $shape kind shape_layer sx1 sy1 sx2 sy2
          if {$sx2 < $bx1 - $margin || $sx1 > $bx2 + $margin || $sy2 < $by1 - $margin || $sy1 > $by2 + $margin} continue
          puts "    wire [$shape_layer getName] $sx1 $sy1 $sx2 $sy2"
          dict lappend near $name [list [$shape_layer getName] $sx1 $sy1 $sx2 $sy2]
        }
      }
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {[$rect xMax] < $bx1 - $margin || [$rect xMin] > $bx2 + $margin || [$rect yMax] < $by1 - $margin || [$rect yMin] > $by2 + $margin} continue
        puts "    pin [$iterm getName] [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        dict lappend near $name [list [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  # shapes of two different nets that overlap on one layer are a short in the layout itself
  set overlaps 0
  set netnames [dict keys $near]
  for {set a 0} {$a < [llength $netnames]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $netnames]} {incr b} {
      foreach s1 [dict get $near [lindex $netnames $a]] {
        foreach s2 [dict get $near [lindex $netnames $b]] {
          lassign $s1 l1 a1 b1 a2 b2
          lassign $s2 l2 c1 d1 c2 d2
          if {$l1 eq $l2 && $a1 < $c2 && $c1 < $a2 && $b1 < $d2 && $d1 < $b2} {
            puts "  overlap on $l1: [lindex $netnames $a] $s1 with [lindex $netnames $b] $s2"
            incr overlaps
          }
        }
      }
    }
  }
  puts "  overlapping shapes of different nets near the marker: $overlaps"
  set box [list [expr {$bx1 - [dbu 1]}] [expr {$by1 - [dbu 1]}] [expr {$bx2 + [dbu 1]}] [expr {$by2 + [dbu 1]}]]
  set file $::env(OUT)_$index.rpt
  drt::check_drc -box $box -output_file $file
  set text [read [set check [open $file]]]
  close $check
  puts "  checker in [lmap v $box {expr {$v / double($dbu)}}]: [regexp -all {violation type} $text] markers"
  puts [string trimright $text]
  incr index
}
