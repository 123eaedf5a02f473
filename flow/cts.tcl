set input detail
source flow/corners.tcl
read_sdc constraints/bpu.sdc

# The macro clock pins leave the net for the tree build and join the register tree afterwards. Left on, the builder
# gives the macros a tree of their own that arrives well before the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Leaf buffers of the ungated tree, traced from the root through the tree buffers. Each leaf drives registers.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, a copy of the nearest leaf buffer driven from the same
# net, so the macro sees the registers' number of stages without a long leaf wire.
set db [ord::get_db]
set macro_buffers {}
foreach item $macro_pins {
  lassign $item iterm root
  dict lappend macro_buffers [list [$iterm getInst] $root] $iterm
}
set index 0
dict for {key iterms} $macro_buffers {
  lassign $key macro root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  set distance Inf
  foreach leaf [leaf_buffers [$block findNet $root]] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $iterms {
    $pin connect $net
  }
  set box [$macro getBBox]
  set buffer_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 2 * $dbu - [[$best getMaster] getWidth]}]
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], min($buffer_x, [[$block getCoreArea] xMax] - [[$best getMaster] getWidth]))}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s, %.1f um from that leaf" [$macro getName] [[[$best findITerm A] getNet] getName] \
    [expr {$distance / double($dbu)}]]
  incr index
}

# A register that the tree hangs on a net which now also feeds macro buffers shares that net's long wires: in runs 10
# and 11 such a clock pin read 65.1 ps at TT against the 60 ps that sign-off allows. Those registers move to the
# nearest buffer driven from the same net that clocks registers and feeds no macro buffer, so they are clocked at the
# leaf level like their neighbours. Clock gates stay, since moving one would delay its whole gated branch, and so do
# the tree builder's dummy loads (clkload*), which balance the net they are on.
set macro_nets {}
foreach buffer [$block getInsts] {
  if {[string match clkbuf_macro_* [$buffer getName]]} {
    lappend macro_nets [[[$buffer findITerm A] getNet] getName]
  }
}
proc feeds_registers {net} {
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set name [[$load getInst] getName]
    if {[string match clkbuf_macro_* $name]} { return 0 }
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} { set registers 1 }
  }
  return $registers
}
set moved 0
foreach name [lsort -unique $macro_nets] {
  set net [$block findNet $name]
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {![string match clkbuf_macro_* [$inst getName]] && $output ne "NULL" && [feeds_registers $output]} {
        lappend buffers $inst
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    if {![llength $buffers]} {
      puts "cts: warning: [[$iterm getInst] getName] stays on $name, which has no register leaf buffer"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best {}
    set distance Inf
    foreach buffer $buffers {
      lassign [[$buffer findITerm Y] getAvgXY] found leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance} {
        set distance $length
        set best $buffer
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    puts [format "cts: %s/%s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$leaf getName] [expr {$distance / double($dbu)}]]
    incr moved
  }
}
puts "cts: $moved registers moved off nets that feed macro buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# Setup at SS and hold at SS and FF. The hold margin covers the few picoseconds that a parent's flat timing
# loses against this block alone.
repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
global_connect
write_db $flow_dir/cts.odb
