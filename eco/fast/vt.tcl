set fast_dir $::env(FAST_DIR)
set ::env(FLOW_DIR) $::env(BASE_DIR)
set input final
set corners {slow fast}
source flow/setup.tcl
set_thread_count 4

# Sign-off extracts with the kit's via resistances, which the technology LEF leaves at zero. They are set for the
# extraction only, so the database that this stage writes keeps its technology as it was.
set tech [ord::get_db_tech]
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set saved_ohms {}
dict for {layer ohms} $cut_ohms {
  set cut [$tech findLayer $layer]
  dict set saved_ohms $layer [$cut getResistance]
  $cut setResistance $ohms
}
extract_routed $fast_dir/reports/vt.spef
dict for {layer ohms} $saved_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# The flow mode leaves the test pins and the BIST select free, so one session sees the paths of func and bist.
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(FAST_SDC)
set_cmd_units -time ps

set setup_margin 5
set hold_margin 7

proc figures {label} {
  foreach corner {slow fast} {
    # worst over the path groups; a query frees the paths of the one before
    set slacks {}
    foreach kind {max min} {
      set worst {}
      foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1] {
        lappend worst [get_property $path_end slack]
      }
      lappend slacks [tcl::mathfunc::min {*}$worst]
    }
    puts [format "vt: %s %s setup %.1f ps hold %.1f ps" $label $corner {*}$slacks]
  }
  report_tns
}

proc leakage {label} {
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_power -corner $corner
    set text [sta::redirect_string_end]
    if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> leak]} {
      error "vt: cannot read the leakage at $corner"
    }
    puts "vt: leakage $label $corner $leak W"
  }
}

figures before
leakage before

set db [ord::get_db]
set swapped {}

# LVT logic cells that may take the SLVT flavour: no flop, latch, clock gate, tap, spare or clock buffer, since
# the skew that hold was repaired against must not change.
proc swappable {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return ""
  }
  if {[regexp {^(SDF|ICG|DFF|DLL|DHL|TAP|FILL|TIE)} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set fast [$db findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} {
    return ""
  }
  return $fast
}

# Each failing path to an endpoint takes SLVT on its slowest LVT cells first, until the delay they are expected to
# save (a quarter of their delay) covers the path's miss. Timing is updated between rounds, and a cell swapped in an
# earlier round saves nothing more.
for {set round 1} {$round <= 12} {incr round} {
  # the paths are read out first, since a swap changes the netlist under them
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 20000 \
                      -endpoint_path_count 1] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne "" && [sta::pin_direction $pin] eq "output"} {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *dbITerm $iterm]} {
          lappend stages [list [$iterm getInst] [expr {$time - $previous}]]
        }
      }
      set previous $time
    }
    lappend misses [list [expr {$setup_margin - [get_property $path_end slack]}] $stages]
  }

  set changed 0
  foreach miss $misses {
    lassign $miss need stages
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$need <= 0} break
      lassign $stage inst delay
      if {[dict exists $swapped [$inst getName]]} continue
      set fast [swappable $inst]
      if {$fast eq ""} continue
      $inst swapMaster $fast
      dict set swapped [$inst getName] 1
      set need [expr {$need - 0.25 * $delay}]
      incr changed
    }
  }
  puts "vt: round $round, [llength $misses] endpoints under +$setup_margin ps, $changed cells to SLVT"
  if {!$changed} break
}
figures "after setup swaps"

# A faster cell also shortens the hold paths through it. A swap on a hold path under the margin at either corner
# goes back to LVT.
set reverted 0
for {set round 1} {$round <= 6} {incr round} {
  set back {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[string match *dbITerm $iterm] && [dict exists $swapped [[$iterm getInst] getName]]} {
        dict set back [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  dict for {name inst} $back {
    regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    dict unset swapped $name
  }
  incr reverted [dict size $back]
  if {![dict size $back]} break
}
puts "vt: $reverted swaps back to LVT for hold"
figures after
leakage after

# share of SLVT cells, spares and physical cells counted
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  incr total
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "vt: %d cells swapped to SLVT, %d SLVT of %d cells (%.1f%%)" [dict size $swapped] $slvt $total \
  [expr {100.0 * $slvt / $total}]]

set out [open $fast_dir/reports/vt_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  puts $out $name
}
close $out
write_db $fast_dir/vt.odb
