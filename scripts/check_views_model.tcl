set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source scripts/check_views_paths.tcl

# the abstract and the timing model, as the parent reads them, with an OVERLAP layer for the abstract's outline
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
read_lef $views_dir/bpu.lef
define_corners $corner
read_liberty -corner $corner $views_dir/bpu_$corner.lib

# one instance of the block under a top with the same ports
set bits {}
set directions {}
foreach mterm [[[ord::get_db] findMaster bpu] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index {}
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict lappend bits $name {*}$index
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name indices} $bits {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set top [file tempfile top_path views_top.v]
puts $top "module views_top ([join [dict keys $bits] {, }]);"
puts $top [join $declarations \n]
puts $top "  bpu block ([join $connections {, }]);"
puts $top endmodule
close $top
read_verilog $top_path
file delete $top_path
link_design views_top

# Clocks and output loads of the functional constraints. The clocks are propagated, because with ideal clocks the
# timer takes the model's own clock tree latency out of its arcs.
set source [open $views_dir/bpu_func.sdc]
set lines [lsearch -all -inline -regexp [split [read $source] \n] {^(create_clock|set_load) }]
close $source
set sdc [file tempfile sdc_path views_top.sdc]
puts $sdc [join $lines \n]
close $sdc
read_sdc $sdc_path
file delete $sdc_path
set_propagated_clock [all_clocks]
set inputs [get_ports $::env(VIEW_INPUTS)]
set outputs [get_ports $::env(VIEW_OUTPUTS)]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

foreach port $::env(VIEW_INPUTS) {
  foreach check {setup hold} {
    dict for {clock transitions} [input_figures $port $check $corner] {
      dict for {rf value} $transitions {
        puts [format "figure %s %s %s %s %.3f" $check $port $rf $clock $value]
      }
    }
  }
}
foreach port $::env(VIEW_OUTPUTS) {
  dict for {clock transitions} [output_figures $port $corner] {
    dict for {rf value} $transitions {
      puts [format "figure output %s %s %s %.3f" $port $rf $clock $value]
    }
  }
}
