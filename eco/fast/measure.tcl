set odb $::env(ODB)
set spef $::env(SPEF)
set sdc $::env(SDC)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} {
    error "measure: cannot read $file"
  }
}
if {$corner ni {SS FF}} {
  error "measure: unknown corner $corner"
}
set_thread_count 2

# one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $odb
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

# path ends of each class
set macros [get_cells -filter "ref_name =~ fake*" *]
if {[llength $macros] != 22} {
  error "measure: found [llength $macros] macros, not 22"
}
set macro_clocks {}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
    lappend macro_clocks $pin
  } else {
    lappend macro_inputs $pin
  }
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_enables [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]
set launch [concat [all_registers -clock_pins] $macro_clocks]
set register_ends [concat [all_registers -data_pins] $gate_enables]
set select [get_pins {u_bist.bist_busy$*/QN}]

# next-block loop, as scripts/loop_path.tcl finds it
set banks [get_cells {u_btb.bank[*].u_sram.u_mem}]
set two_ahead [get_cells {u_tat.way[*].u_sram.u_mem}]
set address_register [get_cells {u_nba.p1_pc[*]*}]
set read_data [get_pins -of_objects $banks -filter "direction == output"]
set address_pins [get_pins -of_objects [concat $banks $two_ahead] -filter "name =~ addr_in*"]
set register_inputs [get_pins -of_objects $address_register -filter "name == D"]
if {[llength $banks] != 8 || [llength $address_pins] != 80 || ![llength $register_inputs]} {
  error "measure: loop parts not found"
}

set classes [list \
  internal [list -from $launch -to $register_ends] \
  macros [list -from $launch -to $macro_inputs] \
  loop [list -from $banks -through $read_data -to [concat $address_pins $register_inputs]] \
  loop_address [list -from $address_register -to $address_pins] \
  inputs [list -from [all_inputs]] \
  outputs [list -to [all_outputs]] \
  select [list -through $select]]

# worst slack, total negative slack and failing endpoints of a class
proc class_figures {kind filter} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 \
                      {*}$filter] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  set worst none
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$filter] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set path $path_end
    }
  }
  set total 0.0
  foreach slack [dict values $ends] {
    set total [expr {$total + $slack}]
  }
  if {$worst eq "none"} {
    return [list none 0.0 0 {}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [dict size $ends] $path]
}

# stages of a path: cell and wire delay, flavour and fanout of each cell
proc path_stages {path_end} {
  set cell_delay 0.0
  set wire_delay 0.0
  set lvt_delay 0.0
  set previous ""
  set rows {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous eq ""} {
      set previous $time
      set start $pin
      continue
    }
    set step [expr {$time - $previous}]
    set previous $time
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[sta::pin_direction $pin] eq "input"} {
      set wire_delay [expr {$wire_delay + $step}]
      continue
    }
    set cell_delay [expr {$cell_delay + $step}]
    set flavour [expr {[string match *_SL $master] ? "SLVT" : ([string match *_L $master] ? "LVT" : "")}]
    if {$flavour eq "LVT"} {
      set lvt_delay [expr {$lvt_delay + $step}]
    }
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    lappend rows [format "    %-52s %-26s %5.1f %3d" [get_full_name $pin] $master $step $fanout]
  }
  return [list $cell_delay $wire_delay $lvt_delay $rows]
}

foreach kind {max min} check {setup hold} {
  dict for {class filter} $classes {
    lassign [class_figures $kind $filter] worst total count path
    puts "class $mode $corner $check $class wns $worst tns $total failing $count"
    if {$kind eq "max" && $path ne ""} {
      lassign [path_stages $path] cell_delay wire_delay lvt_delay rows
      puts [format "  worst %s to %s: cell %.1f ps (LVT %.1f), wire %.1f ps, %d stages" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cell_delay $lvt_delay $wire_delay [llength $rows]]
      puts [join $rows \n]
    }
  }
}
