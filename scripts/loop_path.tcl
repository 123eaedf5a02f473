set odb build/flow/final.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set spef build/signoff/bpu/parasitics/SS.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set sdc constraints/bpu.sdc
foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} {
    error "loop_path: cannot read $file"
  }
}
set_thread_count 2

# libraries at SS, 0.63 V, 100 C
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# functional mode with the built tree, on-chip variation and macro derates from the constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set_cmd_units -time ps

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "loop_path: cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# loop parts by their RTL names
set banks [get_cells -quiet {u_btb.bank[*].u_sram.u_mem}]
set two_ahead [get_cells -quiet {u_tat.way[*].u_sram.u_mem}]
set address_register [get_cells -quiet {u_nba.p1_pc[*]*}]
if {[llength $banks] != 8 || [llength $two_ahead] != 2} {
  error "loop_path: found [llength $banks] BTB banks and [llength $two_ahead] two-ahead macros, not 8 and 2"
}
if {![llength $address_register]} {
  error "loop_path: no address register u_nba.p1_pc in $odb"
}
set read_data [get_pins -of_objects $banks -filter "direction == output"]
set address_pins [get_pins -of_objects [concat $banks $two_ahead] -filter "name =~ addr_in*"]
set register_inputs [get_pins -of_objects $address_register -filter "name == D"]
if {[llength $address_pins] != 80 || [llength $register_inputs] != [llength $address_register]} {
  error "loop_path: found [llength $address_pins] address pins and [llength $register_inputs] register inputs,\
    not 80 and [llength $address_register]"
}

# Centre-line length of the routed segments of a net, in database units. Vias and patches add none. The router
# writes every segment as a path of its own, so a branch opcode is not expected and is refused rather than guessed.
proc routed_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      error "loop_path: cannot measure the wire of [$net getName], it has a branch, short or virtual wire"
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# The worst path of a search, copied out before the next query of the timer frees it.
proc worst_path {label args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "loop_path: no timed path for the $label"
  }
  set points {}
  foreach point [get_property $worst points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }
  return [dict create slack [get_property $worst slack] end [get_full_name [get_property $worst endpoint]] \
    setup [expr {[$worst margin] * 1e12}] points $points]
}

# Prints the stages of a path and returns its figures. The launch row gives the clock-to-output delay, and every net
# counts with its whole routed length, branches to other loads included.
proc stages {label path} {
  global dbu unannotated
  set points [dict get $path points]
  set start [lindex $points 0]
  set launch [$start instance]
  set clock_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    error "loop_path: no clock pin on [get_full_name $launch]"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set cells 0
  set wire 0.0
  puts "\n$label"
  puts [format "  %-46s %-22s %8s %8s %9s" pin master "wire ps" "cell ps" "net um"]
  foreach {pin time} $points {
    set name [get_full_name $pin]
    if {[sta::pin_direction $pin] eq "input"} {
      set wire_delay [expr {$time - $arrival}]
      set arrival $time
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "loop_path: the net of $name has no routed wire"
    }
    if {[dict exists $unannotated [string map {\\ {}} $name]]} {
      error "loop_path: the net of $name has no parasitics in the SPEF"
    }
    set length [expr {double([routed_length $net]) / $dbu}]
    set wire [expr {$wire + $length}]
    set master [get_property [$pin instance] ref_name]
    if {$pin eq $start} {
      set access [expr {$time - $arrival}]
      puts [format "  %-46s %-22s %8s %8.1f %9.1f" $name $master "" $access $length]
    } else {
      puts [format "  %-46s %-22s %8.1f %8.1f %9.1f" $name $master $wire_delay [expr {$time - $arrival}] $length]
      incr cells
    }
    set arrival $time
  }
  set setup [dict get $path setup]
  puts [format "  %-46s %-22s %8.1f %8.1f" [dict get $path end] setup $wire_delay $setup]
  puts [format "  slack %+.1f ps" [dict get $path slack]]
  return [dict merge $path [dict create cells $cells wire $wire launch [get_full_name $launch] \
    start [get_full_name $start] access $access]]
}

# The macros register their address, so the loop closes in one cycle from a bank's clock through its read data and
# the next-block select to the address pins and the address register, all loaded at the same edge.
set loop_ends [concat $address_pins $register_inputs]
set loop [stages "loop, BTB read data to the address pins and the address register" \
  [worst_path loop -from $banks -through $read_data -to $loop_ends]]
set into [stages "address register to the address pins" \
  [worst_path "address register to the address pins" -from $address_register -to $address_pins]]
set out_of [stages "BTB read data to the address register" \
  [worst_path "BTB read data to the address register" -from $banks -through $read_data -to $register_inputs]]

puts ""
puts [format "loop: slack %+.1f ps at SS func, %d cells, %.1f um of wire, through %s to %s" [dict get $loop slack] \
  [dict get $loop cells] [dict get $loop wire] [dict get $loop launch] [dict get $loop end]]
puts [format "address register to address pins: slack %+.1f ps, %d cells, %.1f um of wire, from %s to %s" \
  [dict get $into slack] [dict get $into cells] [dict get $into wire] [dict get $into launch] [dict get $into end]]
puts [format "bank read data to address register: slack %+.1f ps, %d cells, %.1f um of wire, from %s to %s" \
  [dict get $out_of slack] [dict get $out_of cells] [dict get $out_of wire] [dict get $out_of start] [dict get $out_of end]]
puts [format "bank access: clock to read data %.1f ps in %s, address setup %.1f ps at %s" [dict get $loop access] \
  [dict get $loop launch] [dict get $loop setup] [dict get $loop end]]

set misses {}
foreach {label figures} [list loop $loop "address register to address pins" $into \
                           "bank read data to address register" $out_of] {
  if {[dict get $figures slack] < 0} {
    lappend misses [format "%s slack %.1f ps is negative" $label [dict get $figures slack]]
  }
}
if {[llength $misses]} {
  error "loop_path: [join $misses {, }]"
}
