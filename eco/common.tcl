# pins of a net as instance/pin and port names, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# master, location and orientation of every instance
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# center of an instance's box
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a wire's stored operations and operands
proc raw_wire {wire} {
  set raw {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# the router's patches, from the stored operands
proc patches {raw} {
  set rects {}
  set index -1
  foreach {op data} $raw {
    incr index
    if {($op & 31) == 14} {
      lappend rects [lmap i {0 2 4 6} {lindex $raw [expr {2 * $index + $i + 1}]}]
    }
  }
  return $rects
}

# shapes of a wire: segments and vias from the path iterator, patches from the decoder
proc wire_shapes {wire {raw {}}} {
  if {![llength $raw]} {
    set raw [raw_wire $wire]
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set rects [patches $raw]
  if {[llength $rects]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set rects [lassign $rects delta]
        lassign $delta x1 y1 x2 y2
        lappend shapes [list rect [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}
