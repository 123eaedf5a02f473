set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift capture flow}} {
  error "bpu.sdc: unknown mode $mode"
}

# clocks
set test_modes {shift capture}
if {$mode in $test_modes} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period 1250 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {$mode eq "shift"} {
  # scan shift runs with the test mode set
  set_case_analysis 1 [get_ports test_mode]
  # every flop shifts
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  # capture runs with the test mode set
  set_case_analysis 1 [get_ports test_mode]
  # every flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # functional and BIST modes run with the test mode off
  set_case_analysis 0 [get_ports test_mode]
  # no shift outside scan
  set_case_analysis 0 [get_ports scan_en]
}

# The BIST select register tells func from bist. Its flop has only an inverting output, so the case value on that
# pin is the inverse of the select. The bist mode leaves the register free, so that its own paths to every macro
# input mux and to the core reset are timed with both settings of the muxes. In shift and capture test_mode forces
# the wrapper select instead. The flow mode leaves the test pins and this register free, so that repair sees the
# paths of every mode at the core period.
set bist_select [get_pins {u_bist.bist_busy$*/QN}]
if {$mode eq "func"} {
  # select low, functional inputs reach the macros
  set_case_analysis 1 $bist_select
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew at the far loads of long routed nets came out up to 25% above the global-route estimate (95th percentile,
# runs/08), so the flow repairs to 255 ps against the cells' 320 ps and splits nets of more than 32 loads. The
# sign-off modes keep the Liberty limits.
if {$mode eq "flow"} {
  set_max_transition 255 [current_design]
  set_max_fanout 32 [current_design]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set east_in [get_ports {fetch*_ready dec_redirect_*}]
set east_out [get_ports {fetch*_valid fetch*_addr* fetch*_slots* fetch*_qidx*}]
set south_in [get_ports {exe_redirect_* ret*_* rst_n}]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]
set test_in [get_ports {test_mode scan_en scan_in*}]
set test_out [get_ports {scan_out*}]

if {$mode in $test_modes} {
  # every port at 30% of the tester period
  set_input_delay {*}$core -min 0 [concat $east_in $south_in $test_in]
  set_input_delay {*}$core -max 3000 [concat $east_in $south_in $test_in]
  set_output_delay {*}$core -min 0 [concat $east_out $test_out]
  set_output_delay {*}$core -max 3000 [concat $east_out $test_out]
  set_input_delay {*}$fabric -min 0 $ahb_in
  set_input_delay {*}$fabric -max 3000 $ahb_in
  set_output_delay {*}$fabric -min 0 $ahb_out
  set_output_delay {*}$fabric -max 3000 $ahb_out
} else {
  # east edge, fetch and decode
  set_input_delay {*}$core -min 0 $east_in
  set_input_delay {*}$core -max 450 $east_in
  set_output_delay {*}$core -min 0 $east_out
  set_output_delay {*}$core -max 500 $east_out

  # south edge, execute redirect, retire and core reset
  set_input_delay {*}$core -min 0 $south_in
  set_input_delay {*}$core -max 680 $south_in

  # west edge, AHB-Lite
  set_input_delay {*}$fabric -min 0 $ahb_in
  set_input_delay {*}$fabric -max 1100 $ahb_in
  set_output_delay {*}$fabric -min 0 $ahb_out
  set_output_delay {*}$fabric -max 1100 $ahb_out

  # west edge, test pins at 30% of the core period
  set_input_delay {*}$core -min 0 $test_in
  set_input_delay {*}$core -max 375 $test_in
  set_output_delay {*}$core -min 0 $test_out
  set_output_delay {*}$core -max 375 $test_out
}

# The scan inputs reach the first flop of their chain through the port buffer alone, and hold on those paths came out
# 16 ps worse after detailed routing than at global route. The flow repairs them against an input 25 ps earlier than
# the sign-off modes state.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min -25 [get_ports scan_in*]
}

# The flow mode times the scan enable, which the sign-off modes hold by case analysis, and it only has to
# settle within one shift period, eight core cycles.
if {$mode eq "flow"} {
  set_multicycle_path 8 -setup -from [get_ports scan_en] -to [get_clocks clk]
  # hold stays at the launch edge
  set_multicycle_path 7 -hold -from [get_ports scan_en] -to [get_clocks clk]
  # the same 10 ns in hclk periods
  set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks hclk]
  # hold stays at the launch edge, counted in hclk periods
  set_multicycle_path 3 -hold -end -from [get_ports scan_en] -to [get_clocks hclk]
}

# Crossings between clk and hclk. In shift the scan enable selects the scan inputs, so the data inputs of the first
# stages and result registers capture nothing there and keep the bound of the other modes. A capture cycle pulses
# one of the two clocks alone, so a crossing is launched by the last shift edge and no edge of the launching clock
# falls at the capture edge. The same bound and the missing hold relation hold there too.
set into_fabric [get_pins {u_ahb.u_ack_sync.stage1*/D u_ahb.u_core_reset_sync.stage1*/D}]
set into_core [get_pins {u_ahb.u_req_sync.stage1*/D u_ahb.enable_sync*.u_sync.stage1*/D}]
set held_results [get_pins {u_ahb.result_*/D}]

# The clocks are asynchronous, so a synchronizer's first stage only needs its input to settle within one core
# period, whatever the clock latencies.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
# first stages sample at any phase, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to $into_fabric
# same bound for the start request and the enables into clk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
# no hold relation into clk either
set_false_path -hold -from [get_clocks hclk] -to $into_core

# The BIST result words stay stable while the acknowledge crosses, and hclk captures them only once its
# synchronizer has seen it, so the path is held to one core period and has no hold relation.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $held_results
# results are stable at capture
set_false_path -hold -from [get_clocks clk] -to $held_results

if {$mode ne "shift"} {
  # The scan lockup latch (hclk) feeds only the scan input of a clk flop, which is sampled in shift alone, where the
  # two clocks are in phase. Outside shift the clocks are asynchronous, so the path keeps the crossings' bound.
  # The latch exists once the chains are stitched.
  set lockup [get_cells -quiet scan_lockup]
  if {[llength $lockup]} {
    set_max_delay 1250 -ignore_clock_latency -from $lockup
    # no hold relation between the asynchronous clocks
    set_false_path -hold -from $lockup
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their own delays take 10% either way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
