set input $::env(STAGE)
source flow/corners.tcl
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built [expr {$input ni {place stitch repair detail}}]
read_sdc constraints/bpu.sdc

# parasitics of the stage
if {$input in {route eco final}} {
  extract_routed $flow_dir/reports/timing_$input.spef
} elseif {$input eq "grt" && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

utl::teeFileBegin $flow_dir/reports/timing_${input}_$mode.rpt
puts "stage $input, mode $mode"
report_wns
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks hclk -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}

# next-block loop, BTB and two-ahead read data back to their address pins and the address register
set loop_macros [get_cells -filter "ref_name == fakeram_256x64" *]
set loop_ends [concat [get_pins -of_objects $loop_macros -filter "direction == input && name =~ addr_in*"] \
  [get_pins -of_objects [get_cells u_nba.*] -filter "direction == input && name == D"]]
report_checks -from $loop_macros -to $loop_ends -path_delay max -scenes slow -format full_clock_expanded -fields {cap fanout}

# threshold flavour share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
utl::teeFileEnd
