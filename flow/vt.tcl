set input route
source flow/corners.tcl

# Cells on setup paths within 2 ps of failing take the SLVT flavour of the same footprint. The layouts differ only
# in the implant, so no wire changes. The swaps are written out and made on the routed database in the final
# stage, because extraction drops the router's patches from the database that it reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc
report_wns
report_tns
report_worst_slack -min

set db [ord::get_db]
set swaps {}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 2 -group_path_count 400 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getObjectType] ne "dbITerm"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|ICG|DFF|DLL|TAP|FILL)} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast eq "NULL"} continue
      $inst swapMaster $fast
      lappend swaps [list [$inst getName] [$fast getName]]
      incr changed
    }
  }
  if {!$changed} break
}
report_wns
report_tns
report_worst_slack -min

set out [open $flow_dir/slvt.txt w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts "vt: [llength $swaps] cells to SLVT"
