--- a/constraints/bpu.sdc
+++ b/constraints/bpu.sdc
@@ -2,12 +2,13 @@
 if {[info exists ::env(SIGNOFF_MODE)]} {
   set mode $::env(SIGNOFF_MODE)
 }
-if {$mode ni {func bist shift flow}} {
+if {$mode ni {func bist shift capture flow}} {
   error "bpu.sdc: unknown mode $mode"
 }
 
 # clocks
-if {$mode eq "shift"} {
+set test_modes {shift capture}
+if {$mode in $test_modes} {
   create_clock -name clk -period 10000 [get_ports clk]
   create_clock -name hclk -period 10000 [get_ports hclk]
 } else {
@@ -22,6 +23,11 @@
   set_case_analysis 1 [get_ports test_mode]
   # every flop shifts
   set_case_analysis 1 [get_ports scan_en]
+} elseif {$mode eq "capture"} {
+  # capture runs with the test mode set
+  set_case_analysis 1 [get_ports test_mode]
+  # every flop takes its functional input
+  set_case_analysis 0 [get_ports scan_en]
 } elseif {$mode ne "flow"} {
   # functional and BIST modes run with the test mode off
   set_case_analysis 0 [get_ports test_mode]
@@ -30,15 +36,14 @@
 }
 
 # The BIST select register tells func from bist. Its flop has only an inverting output, so the case value on that
-# pin is the inverse of the select. In shift test_mode forces the wrapper select instead. The flow mode leaves the
-# test pins and this register free, so that repair sees the paths of every mode at the core period.
+# pin is the inverse of the select. The bist mode leaves the register free, so that its own paths to every macro
+# input mux and to the core reset are timed with both settings of the muxes. In shift and capture test_mode forces
+# the wrapper select instead. The flow mode leaves the test pins and this register free, so that repair sees the
+# paths of every mode at the core period.
 set bist_select [get_pins {u_bist.bist_busy$*/QN}]
 if {$mode eq "func"} {
   # select low, functional inputs reach the macros
   set_case_analysis 1 $bist_select
-} elseif {$mode eq "bist"} {
-  # select high, the BIST controllers drive the macros and hold the core in reset
-  set_case_analysis 0 $bist_select
 }
 
 # port drivers and loads
@@ -65,8 +70,8 @@
 set test_in [get_ports {test_mode scan_en scan_in*}]
 set test_out [get_ports {scan_out*}]
 
-if {$mode eq "shift"} {
-  # every port at 30% of the shift period
+if {$mode in $test_modes} {
+  # every port at 30% of the tester period
   set_input_delay {*}$core -min 0 [concat $east_in $south_in $test_in]
   set_input_delay {*}$core -max 3000 [concat $east_in $south_in $test_in]
   set_output_delay {*}$core -min 0 [concat $east_out $test_out]
@@ -119,7 +124,9 @@
 }
 
 # Crossings between clk and hclk. In shift the scan enable selects the scan inputs, so the data inputs of the first
-# stages and result registers capture nothing there and keep the bound of the other modes.
+# stages and result registers capture nothing there and keep the bound of the other modes. A capture cycle pulses
+# one of the two clocks alone, so a crossing is launched by the last shift edge and no edge of the launching clock
+# falls at the capture edge. The same bound and the missing hold relation hold there too.
 set into_fabric [get_pins {u_ahb.u_ack_sync.stage1*/D u_ahb.u_core_reset_sync.stage1*/D}]
 set into_core [get_pins {u_ahb.u_req_sync.stage1*/D u_ahb.enable_sync*.u_sync.stage1*/D}]
 set held_results [get_pins {u_ahb.result_*/D}]
