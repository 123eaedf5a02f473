source scripts/scan_trace.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# write enable of the fetch-even register file driven by the hundredth flop of chain 5
set cells [dict get [trace_chain $block 5] cells]
set flop [$block findInst [lindex [lsearch -all -inline -index 0 $cells flop] 99 1]]
set macro [$block findInst u_ftq.u_fetch_even.u_mem]
if {$macro eq "NULL"} {
  error "no macro u_ftq.u_fetch_even.u_mem"
}
set toggling [[$flop findITerm QN] getNet]
[$macro findITerm wen_in] disconnect
[$macro findITerm wen_in] connect $toggling
puts "wen_in of [$macro getName] driven by [$flop getName]"
write_db $::env(BAD)
