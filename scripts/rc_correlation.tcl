set project [file normalize [file dirname [info script]]/..]
set work $::env(RC_WORK)
set signoff_spef $::env(RC_SIGNOFF_SPEF)
set flow_spef $::env(RC_FLOW_SPEF)
set threads 4
if {[info exists ::env(RC_THREADS)]} {
  set threads $::env(RC_THREADS)
}
set python python3
if {[info exists ::env(RC_PYTHON)]} {
  set python $::env(RC_PYTHON)
}
file mkdir $work
cd $project

# Routed wires per layer and vias per cut layer. This part reads route.odb in a session of its own (RC_INPUT=route),
# because one session holds one database.
if {[info exists ::env(RC_INPUT)] && $::env(RC_INPUT) eq "route"} {
  set_thread_count 1
  read_db $::env(FLOW_DIR)/route.odb
  report_wire_length -net * -detailed_route -verbose -file $work/routed_lengths.csv
  set out [open $work/routed_vias.csv w]
  puts $out "net V1 V2 V3 V4 V5 V6 V7 V8 V9"
  set decoder [odb::new_dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    array unset cuts
    foreach cut {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
      set cuts($cut) 0
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      regsub {^M} [[$via getBottomLayer] getName] V cut
      incr cuts($cut)
    }
    puts $out "[$net getName] $cuts(V1) $cuts(V2) $cuts(V3) $cuts(V4) $cuts(V5) $cuts(V6) $cuts(V7) $cuts(V8) $cuts(V9)"
  }
  close $out
  exit
}

# Libraries, grt.odb and the flow's wire RC. setup.tcl asks for 8 threads, and this session keeps to its own count.
rename set_thread_count set_thread_count_flow
proc set_thread_count {count} {
  set_thread_count_flow $::threads
}
set input grt
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/bpu.sdc

# nets with their loads
set out [open $work/nets.csv w]
puts $out "net type pins driver loads"
foreach net [$block getNets] {
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $out "[$net getName] [$net getSigType] $pins $driver [join $loads ,]"
}
close $out

# Worst slew of each input pin at each corner. The pin property slew_max is the worst over the corners, and the
# fast corner can have the larger load slew on a long net, so the corners are read apart.
proc write_slews {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    set keys(-scenes) $corner
    set scenes($corner) [sta::parse_scenes_or_all keys]
  }
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set line [get_full_name $pin]
    foreach corner {slow fast} {
      set worst 0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes($corner) max 0 3])}]
        }
      }
      append line " $worst"
    }
    puts $out $line
  }
  close $out
}

# global route as in grt.tcl
set start [clock seconds]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
report_wire_length -net * -global_route -verbose -file $work/estimate_lengths.csv
puts "rc_correlation: global route [expr {[clock seconds] - $start}] s"

# Estimate with the platform's RC. A SPEF file is written per corner (estimate_slow.spef, estimate_fast.spef).
estimate_parasitics -global_routing -spef_file $work/estimate.spef
write_slews $work/estimate_slews.txt

# fit, then estimate again with the fitted RC
exec $python $project/scripts/rc_correlation.py fit $work $signoff_spef $flow_spef >@ stdout 2>@ stderr
source $work/fitted_rc.tcl
estimate_parasitics -global_routing -spef_file $work/fitted.spef
write_slews $work/fitted_slews.txt

# Sign-off extraction, read last, so that no estimate has to replace it. Both corners take it, so that the slew
# at every pin comes from the SPEF.
set start [clock seconds]
foreach corner $corners {
  read_spef -corner $corner $signoff_spef
}
write_slews $work/signoff_slews.txt
puts "rc_correlation: sign-off SPEF [expr {[clock seconds] - $start}] s"

exec $python $project/scripts/rc_correlation.py compare $work $signoff_spef $flow_spef >@ stdout 2>@ stderr
