source scripts/scan_trace.tcl
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# the hundredth flop of chain 5 with its scan enable tied low
set cells [dict get [trace_chain $block 5] cells]
set flop [$block findInst [lindex [lsearch -all -inline -index 0 $cells flop] 99 1]]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"
write_db $::env(BAD)
