set input detail
source flow/setup.tcl
set mode $::env(SIGNOFF_MODE)
read_sdc constraints/bpu.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set report $flow_dir/reports/timing_$mode.rpt

# summary and the worst paths at SS with OCV and uncertainty
utl::teeFileBegin $report
puts "mode $mode, SS 0.63 V 100 C, placement parasitics, ideal clocks"
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}

# next-block loop: BTB and two-ahead read data back to their own address pins and to the address register
set loop_macros [get_cells -filter "ref_name == fakeram_256x64" *]
set loop_ends [concat [get_pins -of_objects $loop_macros -filter "direction == input && name =~ addr_in*"] \
  [get_pins -of_objects [get_cells u_nba.*] -filter "direction == input && name == D"]]
set paths [find_timing_paths -from $loop_macros -to $loop_ends -path_delay max -group_path_count 1]
foreach path_end $paths {
  # pins run from the endpoint back to the clock source, so the data part ends at the macro clock pin
  set pins [[$path_end path] pins]
  set names [lmap pin $pins {get_full_name $pin}]
  set pins [lrange $pins 0 [lsearch -glob $names */clk]]
  set length 0.0
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    set net [get_nets -of_objects $from]
    if {[get_property $from direction] eq [get_property $to direction] || $net ne [get_nets -of_objects $to]} continue
    lassign [[sta::sta_to_db_pin $from] getAvgXY] found x1 y1
    lassign [[sta::sta_to_db_pin $to] getAvgXY] found x2 y2
    set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  }
  set start [get_full_name [lindex $pins end]]
  set end [get_full_name [lindex $pins 0]]
  puts [format "next-block loop: slack %.1f ps, %s to %s, %.1f um of driver-to-load wire" \
    [expr {[$path_end slack] * 1e12}] $start $end $length]
  report_checks -from $loop_macros -to [$path_end pin] -path_delay max -format full -fields {cap fanout}
}
utl::teeFileEnd
