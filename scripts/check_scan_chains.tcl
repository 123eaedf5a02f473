source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set misses {}

# synchronizer first stages and scan flops in the netlist
set first_stages {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[string match *sync*.stage1* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0} {
  error "check_scan_chains: no synchronizer first stage (*sync*.stage1*) in the netlist"
}
puts "scan flops: $scan_flops, synchronizer first stages: [llength $first_stages]"

set chains [trace_chains $block]

# each chain's cells, clocks and crossings
puts [format "%-6s %-13s %7s %6s %6s %8s  %s" chain "scan out" flops hclk clk lockups "last flop"]
set lengths {}
set outputs {}
set on_chains 0
set index 0
foreach chain $chains {
  set flops [lsearch -all -inline -index 0 [dict get $chain cells] flop]
  set length [llength $flops]
  lappend lengths $length
  lappend outputs [dict get $chain out]
  incr on_chains $length
  set clocks [dict create hclk 0 clk 0]
  foreach flop $flops {
    dict incr clocks [lindex $flop 2]
  }
  set lockups 0
  set previous ""
  set latched 0
  foreach cell [dict get $chain cells] {
    lassign $cell kind name clock
    if {$kind eq "latch"} {
      set latched 1
      incr lockups
      continue
    }
    if {$clock ni {clk hclk}} {
      lappend misses "chain $index: flop $name is clocked by $clock in shift mode"
    }
    if {$previous ne "" && $clock ne $previous && !$latched} {
      lappend misses "chain $index: no lockup latch between $previous and $clock registers before $name"
    }
    set previous $clock
    set latched 0
  }
  set last [lindex $flops end 1]
  if {$last in $first_stages} {
    lappend misses "chain $index ends on the synchronizer first stage $last"
  }
  puts [format "%-6d %-13s %7d %6d %6d %8d  %s" $index [dict get $chain out] $length [dict get $clocks hclk] \
    [dict get $clocks clk] $lockups $last]
  incr index
}

# count, ports and balance, on flops alone because a lockup latch adds no shift cycle
if {[llength [lsort -unique $outputs]] != 12} {
  lappend misses "chains share scan outputs: $outputs"
}
if {$on_chains != $scan_flops} {
  lappend misses "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0} {
  lappend misses "a chain holds no flop"
  set spread 100.0
} else {
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
}
puts [format "chains: 12, %d to %d flops, spread %.2f%% (limit 2%%)" $shortest $longest $spread]
if {$spread > 2.0} {
  lappend misses [format "chain lengths differ by %.2f%%, over 2%%" $spread]
}

# The stitch stage's chain description, cell by cell. An ECO database keeps release 1.0's chains but not the file,
# so the Makefile names it.
if {[info exists ::env(SCAN_CHAINS)]} {
  set description $::env(SCAN_CHAINS)
} else {
  set description [file join [file dirname $::env(ODB)] scan_chains.txt]
}
if {![file exists $description]} {
  lappend misses "no chain description $description"
} else {
  set listed [dict create]
  set stream [open $description]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set listed $chain {}
    } elseif {[regexp {^  (\S+) \S+$} $line -> name]} {
      dict lappend listed $chain $name
    } elseif {[string trim $line] ne ""} {
      error "check_scan_chains: unparsed line in $description: $line"
    }
  }
  close $stream
  set differ {}
  set index 0
  foreach chain $chains {
    set traced [lmap cell [dict get $chain cells] {lindex $cell 1}]
    if {![dict exists $listed $index] || [dict get $listed $index] ne $traced} {
      lappend differ $index
    }
    incr index
  }
  if {[llength $differ] || [dict size $listed] != 12} {
    lappend misses "the chain description differs from the database on chains $differ"
  } else {
    puts "chain description: every chain cell by cell as traced"
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  error "check_scan_chains: misses: [llength $misses]"
}
puts "check_scan_chains: every chain on target"
