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
