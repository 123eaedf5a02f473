set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 12

# the flow times func and bist together unless a mode is named
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}
if {[info exists corners]} {
  # Setup at SS, 0.63 V, 100 C and hold at SS and FF. SLVT is loaded beside LVT, so that repair can swap the
  # flavour of cells on failing paths. The macros have a typical view only, which serves both corners.
  define_corners {*}$corners
  foreach corner $corners process {SS FF} {
    foreach flavour {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
      }
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_*.lib*]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
} else {
  # libraries at SS, 0.63 V, 100 C
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells the flow never inserts. After placement, SLVT flops and latches join them, and repair may size a scan flop
# among the LVT scan flops of its own function, so that one driving a long net needs no buffer.
if {[info exists corners]} {
  if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_SL ICG* DFF* DHL* DLL* *_ASAP7_75t_R}
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
}

# Wire parasitics from the platform, with M8 and M9 given the extraction rules' resistance, which the platform
# leaves at zero, and clock wires taken on M5.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
if {[info exists corners]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Extraction of a routed database, read back at every corner, since extraction annotates only the first
proc extract_routed {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_stage {} {
  report_clock_skew
  report_tns
  report_wns
  report_worst_slack -min
  report_design_area
}
