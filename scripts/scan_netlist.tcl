source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# expected length, polarity and scan output of each chain, for the testbench
set chains [trace_chains $block]
set lengths {}
set inverted {}
set outputs {}
foreach chain $chains {
  set length [llength [lsearch -all -index 0 [dict get $chain cells] flop]]
  if {$length == 0} {
    error "scan chain [llength $lengths] holds no flop"
  }
  lappend lengths $length
  lappend inverted [expr {[dict get $chain inversions] % 2}]
  regexp {scan_out\[(\d+)\]} [dict get $chain out] -> port
  lappend outputs $port
}
set header [open $out/chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[12\] = '{[join $lengths ", "]};"
puts $header "localparam bit CHAIN_INVERTED \[12\] = '{[join $inverted ", "]};"
puts $header "localparam int CHAIN_OUT \[12\] = '{[join $outputs ", "]};"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $header
puts "chains traced: lengths $lengths"

# Yosys reads no function for a clock gate from Liberty, so each is written here as a latch open while the clock is
# low. Taps, fill and decap have no signal pin and are left out of the netlist.
set models [open $out/clock_gates.v w]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$master getName]
  }
}
foreach name [lsort -unique $gates] {
  puts $models "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  reg enable;"
  puts $models "  always @* if (!CLK) enable = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable;"
  puts $models "endmodule"
}
close $models

write_verilog $out/bpu.v
