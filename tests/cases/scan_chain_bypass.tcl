source scripts/scan_trace.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# chain 0 skips its flops 100 to 120, which are left on no chain
set cells [lsearch -all -inline -index 0 [dict get [trace_chain $block 0] cells] flop]
set first [$block findInst [lindex $cells 100 1]]
set resume [$block findInst [lindex $cells 121 1]]
set net [[$first findITerm SI] getNet]
[$first findITerm SI] disconnect
[$resume findITerm SI] disconnect
[$resume findITerm SI] connect $net
puts "chain 0 bypasses [$first getName] and the 20 flops after it"
write_db $::env(BAD)
