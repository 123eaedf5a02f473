set odb $::env(ODB)
set spef $::env(SPEF)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/bpu.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $odb $sdc {*}[expr {$spef eq "placement" ? {} : $spef}]] {
  if {![file readable $file]} {
    error "integration_figures: cannot read $file"
  }
}
if {$corner ni {SS FF}} {
  error "integration_figures: unknown corner $corner"
}
set_thread_count 2

# The port budgets count from the register whose clock arrival is nearest the mean, chosen by the constraints with the
# port driver at the clock pins. The insertion session leaves that driver off, so it takes the sign-off's choice from
# a session of its own before loading anything.
set insertion [expr {[info exists ::env(INSERTION)] && $::env(INSERTION)}]
set references {}
if {$insertion} {
  set log [exec env -u INSERTION REFERENCE_REGISTERS=1 timeout 600 openroad -no_init -exit [info script] 2>@1]
  foreach line [split $log \n] {
    if {[regexp {^reference register (\S+) (\S+)$} $line -> clock pin]} {
      if {[dict exists $references $clock]} {
        error "integration_figures: two reference registers of $clock"
      }
      dict set references $clock $pin
    }
  }
  if {[lsort [dict keys $references]] ne {clk hclk}} {
    puts $log
    error "integration_figures: no reference register of clk and hclk from the sign-off's constraints"
  }
}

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

# SPEF=placement estimates the wires of an unrouted database instead. The parasitics come before the constraints, as
# in the sign-off, because the constraints choose their reference registers by the clock arrival.
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef

  # Only the outputs of the tree's dummy loads and inputs that drive nothing may lack parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "integration_figures: cannot read the parasitic annotation report"
  }
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      set listed 1
      continue
    }
    set driver [string trim $line]
    if {!$listed || $driver eq "" || [string match clkload*/Y $driver]} continue

    # a spare cell's output is open and has no net to annotate
    set slash [string last / $driver]
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $driver 0 [expr {$slash - 1}]]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $driver [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    }
    set port [[ord::get_db_block] findBTerm $driver]
    if {$port eq "NULL" || ([$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]])} {
      error "integration_figures: $driver has no parasitics"
    }
  }
}

# Insertion delays are taken in a session of their own, from an ideal edge at the clock pins, so the port driver of
# the constraints is left off those two pins there.
if {$insertion} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk hclk}} {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

if {[info exists ::env(REFERENCE_REGISTERS)]} {
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts "reference register $clock $pin"
  }
  exit
}

# path ends of each class
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $macros] != 22} {
  error "integration_figures: found [llength $macros] macros, not 22"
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
set capture [concat [all_registers -data_pins] $macro_inputs $gate_enables]

# Paths of the BIST select are those from its flop's output, which the bist mode no longer holds.
set select [get_pins {u_bist.bist_busy$*/QN}]
if {[llength $select] != 1} {
  error "integration_figures: [llength $select] output pins of the BIST select flop"
}

# the worst slack over every path group
proc worst {kind args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

if {!$insertion} {
  puts "figure slack $mode $corner setup all [worst max]"
  puts "figure slack $mode $corner hold all [worst min]"
  foreach kind {max min} check {setup hold} {
    puts "figure slack $mode $corner $check internal [worst $kind -from $launch -to $capture]"
    puts "figure slack $mode $corner $check inputs [worst $kind -from [all_inputs]]"
    puts "figure slack $mode $corner $check outputs [worst $kind -to [all_outputs]]"
  }
  foreach kind {max min} check {setup hold} {
    puts "figure select $mode $corner $check all [worst $kind -through $select]"
    puts "figure select $mode $corner $check internal [worst $kind -from $launch -through $select -to $capture]"
    puts "figure select $mode $corner $check outputs [worst $kind -through $select -to [all_outputs]]"
  }
}

# Port groups of the budgets. Without the driver at the clock pins, in the insertion session, a budget counts from
# the reference register's arrival as the parent sees it.
set groups {
  east_in {fetch*_ready dec_redirect_*}
  south_in {exe_redirect_* ret*_* rst_n}
  ahb_in {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
  scan_in {scan_in*}
  east_out {fetch*_valid fetch*_addr* fetch*_slots* fetch*_qidx*}
  ahb_out {hreadyout hrdata* hresp}
  scan_out {scan_out*}
}
foreach {group names} $groups {
  set ports [get_ports $names]
  set side [expr {[string match *_in $group] ? "-from" : "-to"}]
  puts "figure [expr {$insertion ? "port_from_pin" : "port"}] $mode $corner $group setup [worst max $side $ports]\
    hold [worst min $side $ports]"
}
if {!$insertion} {
  exit
}

# insertion without derate
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  set_timing_derate -$side 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
}

# The port reference is the reference register's clock arrival after the edge at the block's clock pin, with no
# driver at the pin and no derate.
foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  set reference {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    if {[dict exists $references $clock] && [get_full_name $pin] eq [dict get $references $clock]} {
      set reference $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "figure insertion %s %s %s registers %d min %.1f max %.1f mean %.1f" $mode $corner $clock \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  if {$reference eq ""} {
    error "integration_figures: no $clock arrival at the reference register [dict get $references $clock]"
  }
  set own [lsearch -inline [array names ::clock_arrival::chosen] $clock,*]
  puts [format "figure reference %s %s %s %.1f register %s, without the driver %s" $mode $corner $clock $reference \
    [dict get $references $clock] [expr {$own eq "$clock,[dict get $references $clock]" ? "the same" : [lindex [split $own ,] 1]}]]
}
foreach clock {clk} {
  set times {}
  foreach pin $macro_clocks {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        lappend times [expr {$time * 1e12}]
      }
    }
  }
  if {[llength $times] != [llength $macro_clocks]} {
    error "integration_figures: [llength $times] of [llength $macro_clocks] macro clock pins have a $clock arrival"
  }
  puts [format "figure insertion %s %s %s macros %d min %.1f max %.1f" $mode $corner $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
