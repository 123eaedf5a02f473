set views_dir $::env(VIEWS_DIR)
set odb $::env(ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
source scripts/check_views_paths.tcl
set misses 0

proc figure {name value target pass} {
  puts [format "%-46s %-24s %-44s %s" $name $value $target [expr {$pass ? "ok" : "MISS"}]]
  if {!$pass} {
    incr ::misses
  }
}
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc list_some {items} {
  foreach item [lrange $items 0 9] {
    puts "  $item"
  }
}

# every view there, with the constraints of each mode that the source constraints name
if {![file isfile $views_dir/bpu.sdc] ||
    ![regexp {\$mode ni \{([^\}]*)\}} [read_text $views_dir/bpu.sdc] -> modes]} {
  error "check_views: no list of modes in $views_dir/bpu.sdc"
}
set modes [lsearch -all -inline -not -exact $modes flow]
set names {bpu.lef bpu.v bpu_SS.lib bpu_FF.lib bpu_SS.spef bpu_FF.spef bpu.gds}
foreach mode $modes {
  lappend names bpu_$mode.sdc
}
set missing {}
foreach name $names {
  if {![file isfile $views_dir/$name] || [file size $views_dir/$name] == 0} {
    lappend missing $name
  }
}
figure "view files" "[expr {[llength $names] - [llength $missing]}] of [llength $names]" "every view" \
  [expr {[llength $missing] == 0}]
if {[llength $missing]} {
  error "check_views: missing or empty in $views_dir: [join $missing {, }]"
}
set stream [file join [file dirname $odb] final.gds]
set same [expr {[file isfile $stream] && ![catch {exec cmp -s $stream $views_dir/bpu.gds}]}]
figure "GDS" [expr {$same ? "same bytes" : "differs"}] "copy of $stream" $same

# sample ports of every interface
set inputs {fetch0_ready dec_redirect_valid dec_redirect_target[47] exe_redirect_taken exe_redirect_target[20]
  ret0_valid ret1_taken_mask[15] hsel scan_in[0]}
set outputs {fetch0_addr[47] hreadyout hrdata[0] scan_out[0]}

# Each model is timed in a session of its own, under a top that instantiates it, before this session takes its
# threads.
set model {}
set ::env(VIEW_INPUTS) $inputs
set ::env(VIEW_OUTPUTS) $outputs
foreach corner {SS FF} {
  set ::env(VIEW_CORNER) $corner
  if {[catch {exec timeout 300 openroad -no_init -exit scripts/check_views_model.tcl 2>@1} log]} {
    puts $log
    error "check_views: the $corner model could not be read and timed"
  }
  foreach line [split $log \n] {
    if {![string match figure* $line]} continue
    if {![regexp {^figure (setup|hold|output) (\S+) (rise|fall) (\S+) (-?\d+\.\d+)$} $line -> check port rf clock value]} {
      error "check_views: unparsed line from the $corner model session: $line"
    }
    dict set model $corner $check $port $clock $rf $value
  }
}

set_thread_count 4
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# abstract against the die and the pins of the database. The parent's technology defines the OVERLAP layer, which
# the kit's technology LEF carries commented out, so that the abstract's overlap outline is read.
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
read_lef -library $views_dir/bpu.lef
set master [[ord::get_db] findMaster bpu]
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
figure "LEF size (um)" [format "%.3f x %.3f" [expr {$width / $dbu}] [expr {$height / $dbu}]] \
  [format "die %.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]] \
  [expr {$width == [$die dx] && $height == [$die dy]}]

# The floorplan puts the east and west pins on M4, the south pins on M5 and none on the north edge.
set sides {
  east {fetch0_* fetch1_* dec_redirect_*}
  south {exe_redirect_* ret0_* ret1_* clk rst_n}
  west {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp test_mode scan_en scan_in* scan_out*}
}
set layers {east M4 south M5 west M4 none none}
proc planned_side {name} {
  foreach {side patterns} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}
proc shapes {boxes x y} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
      [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
  }]
}
set planned [dict create east 0 south 0 west 0 north 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict incr planned [planned_side [$bterm getName]]
}
set found [dict create east {} south {} west {} north {}]
set off_plan {}
set unlike {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set lef_shapes [shapes $boxes 0 0]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name "[$mterm getSigType] [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]"
    continue
  }
  set edges {}
  foreach shape $lef_shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend edges [expr {$x2 >= $width ? "east" : $x1 <= 0 ? "west" : $y1 <= 0 ? "south" : $y2 >= $height ? "north" : "inside"}]
  }
  set edges [lsort -unique $edges]
  set pin_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  set side [planned_side $name]
  if {[llength $edges] == 1 && [dict exists $found $edges]} {
    dict lappend found $edges $pin_layers
  }
  if {$edges ne $side || $pin_layers ne [dict get $layers $side]} {
    lappend off_plan "$name: [join $edges /] [join $pin_layers /], planned $side [dict get $layers $side]"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend unlike "$name: not in the database"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$lef_shapes ne [shapes $boxes [$die xMin] [$die yMin]] || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend unlike "$name: [$mterm getIoType] $lef_shapes, database [$bterm getIoType] [shapes $boxes [$die xMin] [$die yMin]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    lappend unlike "[$bterm getName]: not in the LEF"
  }
}
foreach side {east south west} {
  set pins [dict get $found $side]
  set layer [dict get $layers $side]
  set on_layer [llength [lsearch -all -exact $pins $layer]]
  figure "LEF pins, $side edge" "[llength $pins], $on_layer on $layer" \
    "[dict get $planned $side] planned, all on $layer" \
    [expr {[llength $pins] == [dict get $planned $side] && $on_layer == [llength $pins]}]
}
figure "LEF pins, north edge" [llength [dict get $found north]] "none" [expr {[llength [dict get $found north]] == 0}]
figure "LEF pins off their edge or layer" [llength $off_plan] "none" [expr {[llength $off_plan] == 0}]
list_some $off_plan
figure "LEF pins unlike the database" [llength $unlike] "none" [expr {[llength $unlike] == 0}]
list_some $unlike
set supply_text [join [lmap {name kind} $supply {expr {"$name $kind"}}] ", "]
figure "LEF supply pins" $supply_text "VDD POWER M9, VSS GROUND M9" \
  [expr {[dict exists $supply VDD] && [dict exists $supply VSS] && [dict get $supply VDD] eq "POWER M9" &&
    [dict get $supply VSS] eq "GROUND M9" && [dict size $supply] == 2}]

# The keep-out is open to the parent on M1 to M5 and the implants, closed from M6 up, and outside it the LEF covers
# every shape of the block. The hole is taken from the database's routing obstructions.
proc overlapping {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc subtract {rect cut} {
  if {![overlapping $rect $cut]} {
    return [list $rect]
  }
  lassign $rect x1 y1 x2 y2
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  set pieces {}
  if {$cut_y1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $cut_y1]
  }
  if {$cut_y2 < $y2} {
    lappend pieces [list $x1 $cut_y2 $x2 $y2]
  }
  set low [expr {max($y1, $cut_y1)}]
  set high [expr {min($y2, $cut_y2)}]
  if {$cut_x1 > $x1} {
    lappend pieces [list $x1 $low $cut_x1 $high]
  }
  if {$cut_x2 < $x2} {
    lappend pieces [list $cut_x2 $low $x2 $high]
  }
  return $pieces
}
proc uncovered {rect covers} {
  lassign $rect x1 y1 x2 y2
  foreach cover $covers {
    lassign $cover cover_x1 cover_y1 cover_x2 cover_y2
    if {$cover_x1 <= $x1 && $cover_y1 <= $y1 && $cover_x2 >= $x2 && $cover_y2 >= $y2} {
      return {}
    }
  }
  set pieces [list $rect]
  foreach cover $covers {
    set left {}
    foreach piece $pieces {
      lappend left {*}[subtract $piece $cover]
    }
    set pieces $left
  }
  return $pieces
}
proc over_hole {rects} {
  set count 0
  foreach rect $rects {
    if {[overlapping $rect $::hole]} {
      incr count
    }
  }
  return $count
}
proc area {rects} {
  set sum 0.0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set sum [expr {$sum + double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
  }
  return $sum
}

set hole {}
set hole_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend hole [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  lappend hole_layers [[$box getTechLayer] getName]
}
set hole [lsort -unique $hole]
if {[llength $hole] != 1 || [lsort $hole_layers] ne {M1 M2 M3 M4 M5}} {
  error "check_views: the database's routing obstructions are not one keep-out on M1 to M5"
}
set hole [lindex $hole 0]
figure "keep-out in the database (um)" [join [lmap value $hole {format %.2f [expr {$value / $dbu}]}]] \
  "routing obstructions on M1 to M5" 1

set tech [ord::get_db_tech]
set obstructions {}
set overlap {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$layer getType] eq "OVERLAP"} {
    lappend overlap $rect
  } else {
    dict lappend obstructions [$layer getName] $rect
  }
}
set covers {}
set hole_pins {}
dict for {name rects} $obstructions {
  set level [[$tech findLayer $name] getRoutingLevel]
  if {$level > 0} {
    dict lappend covers $level {*}$rects
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set level [[$box getTechLayer] getRoutingLevel]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$level > 0} {
        dict lappend covers $level $rect
      }
      if {$level <= 5 && [overlapping $rect $hole]} {
        dict lappend hole_pins $level [$mterm getName]
      }
    }
  }
}
foreach level {1 2 3 4 5 6 7 8 9} {
  set name [[$tech findRoutingLayer $level] getName]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {$level <= 5} {
    set inside [over_hole $rects]
    set pins [expr {[dict exists $hole_pins $level] ? [llength [dict get $hole_pins $level]] : 0}]
    figure "LEF $name over the keep-out" [expr {$inside || $pins ? "obstructed ($inside rects, $pins pins)" : "open"}] \
      "open" [expr {$inside == 0 && $pins == 0}]
  } else {
    set cover [expr {[dict exists $covers $level] ? [dict get $covers $level] : {}}]
    set open_area [area [uncovered $hole $cover]]
    figure "LEF $name over the keep-out" [expr {$open_area > 0 ? [format "open over %.2f um2" $open_area] : "closed"}] \
      "closed" [expr {$open_area == 0}]
  }
}
set implants {}
dict for {name rects} $obstructions {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "IMPLANT"} continue
  foreach rect $rects {
    if {[overlapping $rect $hole]} {
      lappend implants $name
    }
  }
}
figure "LEF implants over the keep-out" [expr {[llength $implants] ? "obstructed on [join [lsort -unique $implants] ,]" : "open"}] \
  "open" [expr {[llength $implants] == 0}]
set cuts {}
dict for {name rects} $obstructions {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT" && [$layer getNumber] < [[$tech findRoutingLayer 5] getNumber] && [over_hole $rects]} {
    lappend cuts $name
  }
}
figure "LEF cuts below M5 over the keep-out" [expr {[llength $cuts] ? "obstructed on [join [lsort $cuts] ,]" : "open"}] \
  "open" [expr {[llength $cuts] == 0}]
set outline [list 0 0 $width $height]
set outside [subtract $outline $hole]
set missed [area [concat {*}[lmap piece $outside {uncovered $piece $overlap}]]]
set inside [over_hole $overlap]
set beyond 0
foreach rect $overlap {
  if {[llength [subtract $rect $outline]]} {
    incr beyond
  }
}
figure "LEF overlap outline" [expr {[llength $overlap] ? \
    [format "%d rects, %.2f um2 missed, %d over the keep-out" [llength $overlap] $missed $inside] : "none"}] \
  "outline less the keep-out" [expr {[llength $overlap] && $missed == 0 && $inside == 0 && $beyond == 0}]

# Every shape of the block by routing level: cells and macros by their outline on the layers of their master, wires
# and vias by layer. Shapes below M6 must stay out of the keep-out, and all must lie under the LEF's obstructions or
# pins.
set x0 [$die xMin]
set y0 [$die yMin]
set in_hole [dict create cells 0 signal 0 supply 0 pins 0]
set bare {}
proc block_shape {kind level x1 y1 x2 y2} {
  set rect [list [expr {$x1 - $::x0}] [expr {$y1 - $::y0}] [expr {$x2 - $::x0}] [expr {$y2 - $::y0}]]
  if {$level <= 5 && [overlapping $rect $::hole]} {
    dict incr ::in_hole $kind
  }
  set cover [expr {[dict exists $::covers $level] ? [dict get $::covers $level] : {}}]
  if {[llength [uncovered $rect $cover]]} {
    dict lappend ::bare $level "$kind [join $rect]"
  }
}
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set ::via_cache($via) {}
    foreach box [$via getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 0} {
        lappend ::via_cache($via) [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::via_cache($via)
}
proc via_shapes {kind via x y} {
  foreach box [via_boxes $via] {
    lassign $box level x1 y1 x2 y2
    block_shape $kind $level [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

set master_levels {}
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  set name [$inst_master getName]
  if {![dict exists $master_levels $name]} {
    set levels {}
    foreach box [$inst_master getObstructions] {
      lappend levels [[$box getTechLayer] getRoutingLevel]
    }
    foreach mterm [$inst_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    dict set master_levels $name [lsearch -all -inline -not -exact [lsort -unique -integer $levels] 0]
  }
  set box [$inst getBBox]
  foreach level [dict get $master_levels $name] {
    block_shape cells $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      incr signal_shapes
      set item [odb::dbWirePathShape_shape_get $path_shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        via_shapes signal $via [$point x] [$point y]
      } else {
        block_shape signal [[$item getTechLayer] getRoutingLevel] [$item xMin] [$item yMin] [$item xMax] [$item yMax]
      }
    }
  }
}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_shapes supply $via {*}[$box getViaXY]
      } else {
        block_shape supply [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      if {[[$box getTechLayer] getRoutingLevel] <= 5 && [overlapping $rect $hole]} {
        dict incr in_hole pins
      }
    }
  }
}
if {$signal_shapes == 0 || $supply_shapes == 0} {
  error "check_views: the database has no routed signal or supply wiring"
}
set total [tcl::mathop::+ {*}[dict values $in_hole]]
figure "block shapes below M6 in the keep-out" $total "none" [expr {$total == 0}]
if {$total} {
  puts "  [join [lmap {kind count} $in_hole {expr {"$kind $count"}}] {, }]"
}
set bare_count 0
set listed {}
foreach level [lsort -integer [dict keys $bare]] {
  set shapes [dict get $bare $level]
  incr bare_count [llength $shapes]
  lappend listed "[[$tech findRoutingLayer $level] getName]: [llength $shapes], first [lindex $shapes 0]"
}
figure "block shapes outside the LEF's cover" $bare_count \
  "none of [expr {$signal_shapes + $supply_shapes}] wire and via shapes and the cells" [expr {$bare_count == 0}]
list_some $listed

# netlist ports against the top of the RTL
set unparsed {}
set rtl_ports {}
if {![regexp {module\s+bpu\s*(?:#\s*\([^)]*\))?\s*\(([^;]*)\);} [read_text rtl/bpu.v] -> header]} {
  lappend unparsed "rtl/bpu.v: no module bpu header"
  set header ""
}
foreach line [split $header \n] {
  set line [string trim [regsub {//.*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$} $line -> \
      direction msb lsb name]} {
    dict set rtl_ports $name [expr {$msb eq "" ? $direction : "$direction \[$msb:$lsb\]"}]
  } else {
    lappend unparsed "rtl/bpu.v: $line"
  }
}
set netlist [read_text $views_dir/bpu.v]
set netlist_ports {}
if {![regexp {module\s+bpu\s*\(([^;]*)\);} $netlist -> header]} {
  lappend unparsed "bpu.v: no module bpu header"
  set header ""
}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$} $netlist] {
  dict set netlist_ports $name [expr {$msb eq "" ? $direction : "$direction \[$msb:$lsb\]"}]
}
set listed [lsort [lmap name [split $header ,] {string trim $name}]]
if {$listed ne [lsort [dict keys $netlist_ports]]} {
  lappend unparsed "bpu.v: the module header and the port declarations name different ports"
}
figure "unparsed RTL and netlist lines" [llength $unparsed] "none" [expr {[llength $unparsed] == 0}]
list_some $unparsed
set differences {}
foreach name [lsort -unique [concat [dict keys $rtl_ports] [dict keys $netlist_ports]]] {
  set ours [expr {[dict exists $netlist_ports $name] ? [dict get $netlist_ports $name] : "none"}]
  set theirs [expr {[dict exists $rtl_ports $name] ? [dict get $rtl_ports $name] : "none"}]
  if {$ours ne $theirs} {
    lappend differences "$name: netlist $ours, RTL $theirs"
  }
}
proc port_counts {ports} {
  set inputs [llength [lsearch -all [dict values $ports] input*]]
  format "%d, %d in %d out" [dict size $ports] $inputs [expr {[dict size $ports] - $inputs}]
}
figure "netlist ports" [port_counts $netlist_ports] "RTL [port_counts $rtl_ports], same" \
  [expr {[llength $differences] == 0 && [dict size $rtl_ports] > 0}]
list_some $differences

# netlist cells against the block without filler and taps
set instances 0
set physical 0
foreach {line cell} [regexp -all -inline -line {^ ([A-Za-z]\w*) (?:\\\S+|\S+) +\(} $netlist] {
  incr instances
  if {[regexp {^(FILLER|TAPCELL)} $cell]} {
    incr physical
  }
}
set logical 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    incr logical
  }
}
figure "netlist filler and tap cells" $physical "none" [expr {$physical == 0}]
figure "netlist instances" $instances "$logical, the block's other cells" [expr {$instances == $logical}]

# Constraints of each mode as written. Release 1.1 added the capture mode and leaves the BIST select free in bist.
set cases {func {0 0 1} bist {0 0 0} shift {1 1 none} capture {1 0 none}}
if {"capture" in $modes} {
  dict set cases bist {0 0 none}
}
foreach mode $modes {
  if {![dict exists $cases $mode]} {
    error "check_views: no expected case analysis for mode $mode"
  }
  set expected [dict get $cases $mode]
  set sdc [read_text $views_dir/bpu_$mode.sdc]
  set values {}
  foreach pattern {{get_ports \{test_mode\}} {get_ports \{scan_en\}} {get_pins \{u_bist\.bist_busy\S*/QN\}}} {
    lappend values [expr {[regexp "set_case_analysis (\\d) \\\[$pattern\\\]" $sdc -> value] ? $value : "none"}]
  }
  set propagated [lsort [regexp -all -inline {set_propagated_clock \[get_clocks \{\w+\}\]} $sdc]]
  figure "SDC view $mode" "cases [join $values /], [llength $propagated] clocks propagated" \
    "cases [join $expected /] (test, shift, BIST), 2 propagated" \
    [expr {$values eq $expected && [llength $propagated] == 2}]
}

# The models hold no derate, clock uncertainty, port delay, port driver or port load, because write_timing_model
# sets the derates and port delays aside and the views leave out the drivers and loads. The block is timed the same
# way, from the SPEF views and the functional constraints view without its drivers, so that each model arc compares
# with the worst path of the block through the same port, and an output arc at the view's port load. The block
# figures are repeated with the view's port drivers, to show that the models hold none.
set tolerance 5.0
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/bpu_$corner.spef
}
set func [split [read_text $views_dir/bpu_func.sdc] \n]
set drivers [lsearch -all -inline -regexp $func {^set_driving_cell }]
set sdc [file tempfile sdc_path check_views.sdc]
puts $sdc [join [lsearch -all -inline -not -regexp $func {^set_driving_cell }] \n]
close $sdc
read_sdc $sdc_path
file delete $sdc_path
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set propagated [llength [lsearch -all [lmap clock [all_clocks] {$clock is_propagated}] 1]]
figure "func view clocks" "[llength [all_clocks]], $propagated propagated" "2, both propagated" \
  [expr {[llength [all_clocks]] == 2 && $propagated == 2}]

proc block_figures {} {
  set figures {}
  foreach corner {SS FF} {
    foreach port $::inputs {
      foreach check {setup hold} {
        dict set figures $corner $check $port [input_figures $port $check $corner]
      }
    }
    foreach port $::outputs {
      dict set figures $corner output $port [output_figures $port $corner]
    }
  }
  return $figures
}
set plain [block_figures]
set sdc [file tempfile sdc_path check_views.sdc]
puts $sdc [join $drivers \n]
close $sdc
read_sdc $sdc_path
file delete $sdc_path
set driven [block_figures]

puts "timing models against the block, within $tolerance ps (model, block, block with the port drivers)"
foreach corner {SS FF} {
  foreach check {setup hold output} {
    foreach port [expr {$check eq "output" ? $outputs : $inputs}] {
      set block_side [dict get $plain $corner $check $port]
      set model_side [expr {[dict exists $model $corner $check $port] ? [dict get $model $corner $check $port] : {}}]
      set clocks [lsort -unique [concat [dict keys $block_side] [dict keys $model_side]]]
      if {![llength $clocks]} {
        figure "$corner $check $port" "no arc" "no path" 0
      }
      foreach clock $clocks {
        foreach rf {rise fall} {
          set name "$corner [dict get {setup setup hold hold output clock-to-output} $check] $port $rf ($clock)"
          if {![dict exists $model_side $clock $rf] || ![dict exists $block_side $clock $rf]} {
            figure $name [expr {[dict exists $model_side $clock $rf] ? "model arc" : "no model arc"}] \
              [expr {[dict exists $block_side $clock $rf] ? "block path" : "no block path"}] 0
            continue
          }
          set value [dict get $model_side $clock $rf]
          set target [dict get $block_side $clock $rf]
          if {![dict exists $driven $corner $check $port $clock $rf]} {
            figure $name [format "model %.2f" $value] [format "block %.2f, none with drivers" $target] 0
            continue
          }
          set with_drivers [dict get $driven $corner $check $port $clock $rf]
          set miss [expr {abs($value - $target)}]
          figure $name [format "model %.2f" $value] [format "block %.2f, %.2f" $target $with_drivers] \
            [expr {$miss <= $tolerance && $miss < abs($value - $with_drivers)}]
        }
      }
    }
  }
}

if {$misses} {
  error "check_views: $misses misses"
}
puts "check_views: every figure on target"
