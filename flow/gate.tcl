set input place
source flow/setup.tcl
set mode $::env(SIGNOFF_MODE)
set failures {}

# constraints that match nothing
utl::redirectStringBegin
read_sdc constraints/bpu.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[string match "*not found*" $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and unclocked registers. Scan inputs that nothing drives yet are left out until the
# chains are stitched. In bist the select holds the BIST controllers' clock gate open, and OpenSTA passes no edge
# through such a gate, so their registers and the macro inputs they drive look unclocked there. The flow mode, with
# the select free, covers every one of those endpoints, so bist is not checked here.
if {$mode ne "bist"} {
  utl::redirectStringBegin
  check_setup -verbose
  set setup_log [utl::redirectStringEnd]
  puts $setup_log
  set open_scan 0
  foreach line [split $setup_log \n] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $item]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $item]]]
    if {[string match */SI $item] && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
    lappend failures "check_setup: $item"
  }
  puts "$mode: $open_scan scan inputs wait for the chains"
}

# The case value on the BIST select register assumes its flop holds the select itself, so that the output is
# inverted. Under reset the select must clear through D.
if {$mode eq "func"} {
  set select_d [get_pins {u_bist.bist_busy$*/D}]
  set_case_analysis 0 [get_ports rst_n]
  if {[sta::pin_sim_logic_value $select_d] ne "0"} {
    lappend failures "sdc: the BIST select flop does not clear through D under reset, so the case value on QN is wrong"
  }
  unset_case_analysis [get_ports rst_n]
}

# macros fixed inside the core, in plan orientation, apart from each other and the keep-out
set core [$block getCoreArea]
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set macros 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other [concat $boxes $keepouts] {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      lappend failures "macro $name overlaps another macro or the keep-out"
    }
  }
  lappend boxes $box
}
puts "$macros macros checked"
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply pin on its net, and both nets connected to the block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "gate: [llength $failures] failures in $mode"
}
puts "gate: $mode clean"
