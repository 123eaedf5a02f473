set input synth
source flow/setup.tcl

# outline at 53% starting utilization, twice as wide as tall
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was sized at RTL freeze from 53% starting utilization of the synthesized cells and macros (5,545 um2
# and 10,959 um2), and is fixed since. Rows are 0.27 um and M4 tracks 0.048 um, so the height steps by 2.16 um and the
# width (0.054 um sites, 0.048 um M5 tracks) stays on grid at twice that.
set height 125.28
set width [expr {2.0 * $height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]

# The die keeps a 2.16 um margin around the core, so the outer rails lie inside it.
set margin 2.16
set die_box [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core_box [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# keep-out for the supply-droop detector, placed for the 257 x 128 um plan and scaled with the outline
set keepout_size 20.0
set keepout_x [expr {round(113.0 * $width / 257.0 / 0.054) * 0.054}]
set keepout_y [expr {round(94.0 * $height / 128.0 / 0.27) * 0.27}]
set keepout_box [list [expr {$margin + $keepout_x}] [expr {$margin + $keepout_y}] \
  [expr {$margin + $keepout_x + $keepout_size}] [expr {$margin + $keepout_y + $keepout_size}]]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts [format "keep-out: %.3f %.3f %.3f %.3f" {*}$keepout_box]

# Cells keep ten sites from the keep-out's west and east sides. A cell that abutted the routing blockage had its pin
# wire closer to it than the M2 spacing rule allows.
set clearance [expr {round(0.54 * $dbu)}]
odb::dbBlockage_create $block [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] $y2

# Rows are split at the keep-out, because the tap inserter does not see placement blockages. The rows that only
# touch it are split too, since their shared rail is cut with the grid below M6.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $y1 || [$box yMin] > $y2} continue
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set row_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set start [lindex [$row getOrigin] 0]
  set end [expr {$start + [$row getSiteCount] * $step}]
  odb::dbRow_destroy $row
  set left [expr {($x1 - $clearance - $start) / $step}]
  set right_x [expr {$start + int(ceil(double($x2 + $clearance - $start) / $step)) * $step}]
  odb::dbRow_create $block ${name}_west $site $start $row_y $orient HORIZONTAL $left $step
  odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL [expr {($end - $right_x) / $step}] $step
}

# macros by role
set btb {}
set tat {}
set tage {}
set ftq {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set index [lmap number [regexp -all -inline {\[(\d+)\]} $name] {string trim $number {[]}}]
  if {[regexp {^u_btb\.} $name]} {
    dict set btb [lindex $index 0] $inst
  } elseif {[regexp {^u_tat\.} $name]} {
    dict set tat [lindex $index 0] $inst
  } elseif {[regexp {^u_tage\.} $name]} {
    dict set tage [join $index .] $inst
  } elseif {[regexp {^u_ftq\.u_(fetch|retire)_(even|odd)\.} $name -> copy half]} {
    dict set ftq ${copy}_$half $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}

set halo 2.0
proc place_at {inst x y orient} {
  global margin dbu
  $inst setOrient $orient
  $inst setLocation [expr {round(($margin + $x) * $dbu)}] [expr {round(($margin + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
}
proc macro_width {inst} {
  global dbu
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}
proc macro_height {inst} {
  global dbu
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# north row, west group: bank 0 to 3 and two-ahead way 0, pins facing shared channels, the last facing the keep-out
set group [list [dict get $btb 0] MY [dict get $btb 1] R0 [dict get $btb 2] MY [dict get $btb 3] R0 [dict get $tat 0] MY]
set macro_width [macro_width [dict get $btb 0]]
set north_y [expr {$height - [macro_height [dict get $btb 0]]}]
set channel [expr {($keepout_x - 5 * $macro_width - 2 * $halo) / 3.0}]
set x 0.0
foreach {inst orient} $group {
  place_at $inst $x $north_y $orient
  set x [expr {$x + $macro_width + ($orient eq "MY" ? $channel : $halo)}]
}
puts [format "west group channels %.2f um" $channel]
if {$channel < 2 * $halo} {
  error "floorplan: the west group leaves no channel"
}

# north row, east group mirrored about the keep-out, from the east edge inward
set group [list [dict get $btb 7] R0 [dict get $btb 6] MY [dict get $btb 5] R0 [dict get $btb 4] MY [dict get $tat 1] R0]
set east_x [expr {$keepout_x + $keepout_size}]
set channel [expr {($width - $east_x - 5 * $macro_width - 2 * $halo) / 3.0}]
set x $width
foreach {inst orient} $group {
  set x [expr {$x - $macro_width}]
  place_at $inst $x $north_y $orient
  set x [expr {$x - ($orient eq "R0" ? $channel : $halo)}]
}
puts [format "east group channels %.2f um" $channel]
if {$channel < 2 * $halo} {
  error "floorplan: the east group leaves no channel"
}

# south edge, tagged tables as mirrored way pairs ending short of the middle, where clk and rst_n enter
set tage_width [macro_width [lindex [dict values $tage] 0]]
set tage_channel 8.0
set pairs [expr {[dict size $tage] / 2}]
set row_width [expr {2 * $pairs * $tage_width + $pairs * $tage_channel + ($pairs - 1) * $halo}]
set tage_end [expr {round(($width / 2.0 - 6.0) / 0.054) * 0.054}]
set x [expr {$tage_end - $row_width}]
if {$x < 0} {
  error "floorplan: the tagged tables do not fit west of the middle"
}
foreach key [lsort -dictionary [dict keys $tage]] {
  set orient [expr {[string index $key end] eq "0" ? "MY" : "R0"}]
  place_at [dict get $tage $key] $x 0.0 $orient
  set x [expr {$x + $tage_width + ($orient eq "MY" ? $tage_channel : $halo)}]
}

# south-east corner, fetch copies nearest the east edge
set ftq_width [macro_width [dict get $ftq fetch_even]]
set ftq_channel 8.0
set x $width
foreach {copy orient} {fetch_odd R0 fetch_even MY retire_odd R0 retire_even MY} {
  set x [expr {$x - $ftq_width}]
  place_at [dict get $ftq $copy] $x 0.0 $orient
  set x [expr {$x - ($orient eq "R0" ? $ftq_channel : $halo)}]
}
set ftq_x [expr {$x + $halo}]
set ftq_top [macro_height [dict get $ftq fetch_even]]

# pins by edge, clear of the macros along each edge
set east_low [expr {$margin + $ftq_top + $halo}]
set east_high [expr {$margin + $north_y - $halo}]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names {fetch0_* fetch1_* dec_redirect_*}
set middle [expr {$margin + $width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names {clk rst_n}
set_io_pin_constraint -region bottom:[expr {$middle + 2.0}]-[expr {$margin + $ftq_x - $halo}] -pin_names {exe_redirect_* ret0_* ret1_*}
set_io_pin_constraint -region left:0-[expr {$margin + $north_y - $halo}] \
  -pin_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp test_mode scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5

write_db $flow_dir/floorplan.odb
