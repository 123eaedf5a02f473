source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# each chain as traced in the database, scan input first, in the stitch stage's format with the inverting cells
set report [open $::env(OUT) w]
set index 0
foreach chain [trace_chains $block] {
  set cells [dict get $chain cells]
  puts $report "chain $index scan_in\[$index\] [dict get $chain out] length [llength $cells]\
    inversions [dict get $chain inversions]"
  foreach cell $cells {
    set name [lindex $cell 1]
    puts $report "  $name [[[$block findInst $name] getMaster] getName]"
  }
  incr index
}
close $report
puts "scan_order: $index chains written to $::env(OUT)"
