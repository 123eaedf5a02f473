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

# every view there
set names {bpu.lef bpu.v bpu_SS.lib bpu_FF.lib bpu_SS.spef bpu_FF.spef bpu_func.sdc bpu_bist.sdc bpu_shift.sdc bpu.gds}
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

# abstract against the die and the pins of the database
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

# constraints of each mode as written
foreach {mode expected} {func {0 0 1} bist {0 0 0} shift {1 1 none}} {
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
