--- a/constraints/bpu.sdc
+++ b/constraints/bpu.sdc
@@ -12,7 +12,7 @@
   create_clock -name clk -period 10000 [get_ports clk]
   create_clock -name hclk -period 10000 [get_ports hclk]
 } else {
-  create_clock -name clk -period 1250 [get_ports clk]
+  create_clock -name clk -period 1111 [get_ports clk]
   create_clock -name hclk -period 2500 [get_ports hclk]
 }
 set_clock_uncertainty -setup 35 [all_clocks]
@@ -70,6 +70,20 @@
 set test_in [get_ports {test_mode scan_en scan_in*}]
 set test_out [get_ports {scan_out*}]
 
+# The first flops of chain 2 are on hclk, and at 900 MHz a clk edge comes within a picosecond of an hclk edge, so
+# outside the test modes that scan input is timed on hclk.
+set fabric_scan_in [get_ports {scan_in[2]}]
+set core_test_in {}
+set core_scan_in {}
+foreach port $test_in {
+  set name [get_full_name $port]
+  if {$name eq "scan_in\[2\]"} continue
+  lappend core_test_in $port
+  if {[string match scan_in* $name]} {
+    lappend core_scan_in $port
+  }
+}
+
 if {$mode in $test_modes} {
   # every port at 30% of the tester period
   set_input_delay {*}$core -min 0 [concat $east_in $south_in $test_in]
@@ -97,18 +111,21 @@
   set_output_delay {*}$fabric -min 0 $ahb_out
   set_output_delay {*}$fabric -max 1100 $ahb_out
 
-  # west edge, test pins at 30% of the core period
-  set_input_delay {*}$core -min 0 $test_in
-  set_input_delay {*}$core -max 375 $test_in
+  # west edge, test pins at 30% of the core period, chain 2's scan input at 30% of the fabric period
+  set_input_delay {*}$core -min 0 $core_test_in
+  set_input_delay {*}$core -max 333 $core_test_in
+  set_input_delay {*}$fabric -min 0 $fabric_scan_in
+  set_input_delay {*}$fabric -max 750 $fabric_scan_in
   set_output_delay {*}$core -min 0 $test_out
-  set_output_delay {*}$core -max 375 $test_out
+  set_output_delay {*}$core -max 333 $test_out
 }
 
 # The scan inputs reach the first flop of their chain through the port buffer alone, and hold on those paths came out
 # 16 ps worse after detailed routing than at global route. The flow repairs them against an input 25 ps earlier than
 # the sign-off modes state.
 if {$mode eq "flow"} {
-  set_input_delay {*}$core -min -25 [get_ports scan_in*]
+  set_input_delay {*}$core -min -25 $core_scan_in
+  set_input_delay {*}$fabric -min -25 $fabric_scan_in
 }
 
 # The flow mode times the scan enable, which the sign-off modes hold by case analysis, and it only has to
@@ -133,17 +150,17 @@
 
 # The clocks are asynchronous, so a synchronizer's first stage only needs its input to settle within one core
 # period, whatever the clock latencies.
-set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
+set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
 # first stages sample at any phase, so there is no hold relation
 set_false_path -hold -from [get_clocks clk] -to $into_fabric
 # same bound for the start request and the enables into clk
-set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
+set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
 # no hold relation into clk either
 set_false_path -hold -from [get_clocks hclk] -to $into_core
 
 # The BIST result words stay stable while the acknowledge crosses, and hclk captures them only once its
 # synchronizer has seen it, so the path is held to one core period and has no hold relation.
-set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $held_results
+set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $held_results
 # results are stable at capture
 set_false_path -hold -from [get_clocks clk] -to $held_results
 
@@ -153,7 +170,7 @@
   # The latch exists once the chains are stitched.
   set lockup [get_cells -quiet scan_lockup]
   if {[llength $lockup]} {
-    set_max_delay 1250 -ignore_clock_latency -from $lockup
+    set_max_delay 1111 -ignore_clock_latency -from $lockup
     # no hold relation between the asynchronous clocks
     set_false_path -hold -from $lockup
   }
