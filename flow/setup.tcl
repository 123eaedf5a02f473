set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# the flow times func and bist together unless a mode is named
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

# libraries at SS, 0.63 V, 100 C
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells the flow never inserts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Wire parasitics from the platform, with M8 and M9 given the extraction rules' resistance, which the platform
# leaves at zero, and clock wires taken on M5.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
