set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

# Setup at SS, 0.63 V, 100 C and hold at SS and FF. SLVT is loaded beside LVT, so that repair can swap the flavour
# of cells on failing paths. The macros have a typical view only, which serves both corners.
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_*.lib*]
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# cells the flow never inserts, SLVT flops and latches among them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}

# wire parasitics as in placement
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
