set input place
source flow/setup.tcl
read_sdc constraints/bpu.sdc

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands that run east, west, east and west again, so that a chain leaves and returns at the west edge.
proc serpentine {flops bands} {
  set ranked [lsort -integer -index 2 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set order {}
  set count [llength $ranked]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [lrange $ranked $first $last]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# scan flops by clock
set fabric {}
foreach cell [all_registers -clock hclk -cells] {
  lappend fabric [sta::sta_to_db_inst $cell]
}
set fabric_flops {}
set core_flops {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  if {$inst in $fabric} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# A synchronizer's first stage is followed by its own second stage, so that its output reaches no other flop. The
# second stage travels with the first and is left out of the ordering.
set second {}
foreach inst [concat $fabric_flops $core_flops] {
  if {[regexp {^(.*\.)stage1\$} [$inst getName] -> prefix]} {
    foreach other [concat $fabric_flops $core_flops] {
      set start "${prefix}q\$"
      if {[string equal -length [string length $start] $start [$other getName]]} {
        dict set second $inst $other
      }
    }
  }
}
set followers [dict values $second]
set fabric_flops [lmap inst $fabric_flops {expr {$inst in $followers ? [continue] : $inst}}]
set core_flops [lmap inst $core_flops {expr {$inst in $followers ? [continue] : $inst}}]
proc expand {order} {
  global second
  set expanded {}
  foreach inst $order {
    lappend expanded $inst
    if {[dict exists $second $inst]} {
      lappend expanded [dict get $second $inst]
    }
  }
  return $expanded
}
proc weight {inst} {
  global second
  expr {[dict exists $second $inst] ? 2 : 1}
}

set chains 12
set total [expr {$flops + 1}]
puts "stitch: $flops flops, [llength [expand $fabric_flops]] on hclk, one lockup latch"

# The hclk flops open the chain whose strip holds their mean height, so one lockup latch serves them all.
set fabric_y 0.0
foreach flop $fabric_flops {
  set fabric_y [expr {$fabric_y + [lindex [center $flop] 1]}]
}
set fabric_y [expr {$fabric_y / [llength $fabric_flops]}]
set core_flops [lsort -integer -index 2 [lmap flop $core_flops {list $flop {*}[center $flop]}]]
set below 0
foreach item $core_flops {
  if {[lindex $item 2] < $fabric_y} {
    incr below
  }
}
set fabric_chain [expr {min($chains - 1, $below * $chains / [llength $core_flops])}]

# strips of equal length from south to north, a pair of synchronizer stages never split
set strips {}
set position 0
set filled 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set goal [expr {($chain + 1) * $total / $chains}]
  if {$chain == $fabric_chain} {
    incr filled [expr {[llength [expand $fabric_flops]] + 1}]
  }
  set strip {}
  while {$filled < $goal && $position < [llength $core_flops]} {
    set inst [lindex $core_flops $position 0]
    lappend strip $inst
    incr filled [weight $inst]
    incr position
  }
  lappend strips $strip
}

# scan ports from south to north along the west edge
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ports [list $chain [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]

# lockup latch after the last hclk flop, open while hclk is low
set db [ord::get_db]
set fabric_order [expand [serpentine $fabric_flops 2]]
set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
[$lockup findITerm CLK] connect [$block findNet hclk]
lassign [center [lindex $fabric_order end]] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach item $ports {
  set chain [lindex $item 0]
  set order [expand [serpentine [lindex $strips $index] 4]]
  if {$index == $fabric_chain} {
    set order [concat $fabric_order [list $lockup] $order]
  }
  if {[regexp {stage1\$} [[lindex $order end] getName]]} {
    error "stitch: chain $chain ends on a synchronizer's first stage"
  }

  # scan input, then each flop's output into the next scan input
  set net [$block findNet "scan_in\[$chain\]"]
  foreach inst $order {
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $net
      set net [output_net $inst Q]
    } else {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
  }

  # The RTL drives scan_out low through a buffer. That buffer now takes the last flop's output.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  $input disconnect
  $input connect $net

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [expr {[llength $order]}]"
  foreach inst $order {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }
  puts "stitch: chain $chain, [llength $order] cells, last [[lindex $order end] getName]"
  incr index
}
close $report

# the tie net left without loads goes with its cell
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/stitch.odb
