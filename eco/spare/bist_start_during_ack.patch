--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -1086,6 +1086,7 @@
     int third_cycles;
     logic [31:0] status;
     start_program(random_program(seed));
+    bist_start_during_ack();
     run_bist(32'h0, first_cycles);
 
     // second run at once, with one stuck bit in every queue macro
@@ -1443,6 +1444,146 @@
     fail("bench: BIST start offsets did not reach the end of the refusal window");
   endtask
 
+  // BIST_STATUS read back to back, one data phase ending at every hclk edge, until a read shows done or, with
+  // stop_after above 0, until that many reads. Starts at a falling edge of hclk with the bus held and returns at the
+  // falling edge after the last read, with the read behind it still in its data phase.
+  task automatic poll_until_done(string label, logic [31:0] busy_status, int stop_after, output logic [31:0] status,
+                                 output realtime seen_ns, output int reads);
+    longint first_cycle;
+    hsel = 1'b1;
+    haddr = REG_BIST_STATUS;
+    htrans = 2'b10;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    @(posedge hclk);
+    first_cycle = cycle;
+    reads = 0;
+    forever begin
+      @(posedge hclk);
+      status = hrdata;
+      reads++;
+      if (!hreadyout || hresp) fail($sformatf("%s: BIST_STATUS read not OKAY in one cycle", label));
+      if (status[STATUS_DONE] || reads == stop_after) break;
+      if (status != busy_status) begin
+        fail($sformatf("%s: BIST_STATUS read %h during the run, expected %h", label, status, busy_status));
+        break;
+      end
+      if (cycle - first_cycle > BIST_MAX_CYCLES + 400) begin
+        fail($sformatf("%s: done did not rise within %0d cycles", label, BIST_MAX_CYCLES + 400));
+        break;
+      end
+    end
+    seen_ns = $realtime;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+  endtask
+
+  function automatic void check_run_results(string label, logic [31:0] fail_bits, logic [31:0] cycles_read,
+                                            logic [31:0] expected_fail, longint span);
+    if (fail_bits != expected_fail) fail($sformatf("%s: BIST_FAIL %h, expected %h", label, fail_bits, expected_fail));
+    if (cycles_read < BIST_MIN_CYCLES || cycles_read > BIST_MAX_CYCLES || cycles_read > span) begin
+      fail($sformatf("%s: BIST_CYCLES %0d against %0d cycles from the start write to done seen", label, cycles_read, span));
+    end
+    if (span - cycles_read > 96) begin
+      fail($sformatf("%s: BIST_CYCLES %0d but the run took %0d cycles from the start write", label, cycles_read, span));
+    end
+    note($sformatf("%s: BIST_FAIL %h, BIST_CYCLES %0d, %0d cycles from the start write to done seen", label, fail_bits,
+                   cycles_read, span));
+  endfunction
+
+  // Each start is written in the offset-th hclk cycle after the read that saw the last run's done, offset 0 being
+  // the first cycle in which a master can act on that read, and acts at the end of its data phase, two cycles after
+  // that read plus the offset. The request crosses to clk in two to three clk cycles, the acknowledge falls one clk
+  // cycle later and crosses back in two to three hclk cycles, so the synchronized acknowledge can fall as late as the
+  // fourth cycle after the read. Offsets 0 to 2 land in that window and 3 to 5 are margin.
+  //
+  // In simulation the synchronizers take their shorter latency, so offset 0 lands on the very edge at which the
+  // synchronized acknowledge falls and no start after a read that saw done is ever held. Offsets -2 and -1 are
+  // written without that read, timed from an earlier run of the same length, and land one and two cycles after
+  // done is set, where the hold keeps the request low. A run started by a held start is longer, so no negative
+  // offset is timed from one. The planted fault is on in every other run, so that no run passes on the results of
+  // the one before.
+  task automatic bist_start_during_ack();
+    int offsets[$] = '{0, -2, 1, -1, 2, 3, 4, 5};
+    logic [31:0] status;
+    logic [31:0] expected_fail;
+    logic [31:0] previous_fail;
+    logic [31:0] busy_status;
+    string label;
+    string previous_label;
+    realtime start_ns;
+    realtime seen_ns;
+    longint span;
+    longint previous_span;
+    int offset;
+    int stop_after;
+    int reads;
+    int done_reads;
+    ahb_read(REG_BIST_FAIL, previous_fail);
+    wait (!ahb_busy);
+    ahb_busy = 1'b1;
+    @(negedge hclk);
+    offset = 0;
+    done_reads = 0;
+    for (int run = 0; run <= offsets.size(); run++) begin
+      if (run > 0) offset = offsets[run - 1];
+      if (run == 0) label = "BIST start ahead of the offsets";
+      else if (offset >= 0) label = $sformatf("BIST start %0d hclk cycles after done was seen", offset);
+      else label = $sformatf("BIST start at offset %0d, before done could be seen", offset);
+      if (offset > 0) repeat (offset) @(negedge hclk);
+      fault_64x64 = run % 2 == 1 && run < offsets.size();
+      expected_fail = fault_64x64 ? FAIL_FTQ : 32'h0;
+      busy_status = previous_fail != 0 ? 32'h5 : 32'h1;
+
+      // start, then status and the last run's results, back to back
+      train_length = 0;
+      train_add(1'b1, REG_BIST_CTRL, 32'h1);
+      train_add(1'b0, REG_BIST_STATUS, 32'h0);
+      train_add(1'b0, REG_BIST_FAIL, 32'h0);
+      train_add(1'b0, REG_BIST_CYCLES, 32'h0);
+      ahb_train();
+      start_ns = train_end_ns[0];
+      for (int i = 0; i < train_length; i++) begin
+        if (train_error[i]) fail($sformatf("%s: transfer to %h gave ERROR", label, train_address[i]));
+      end
+      if (train_read[1] != busy_status) begin
+        fail($sformatf("%s: BIST_STATUS read %h straight after the start, expected %h", label, train_read[1], busy_status));
+      end
+      if (run > 0) check_run_results(previous_label, train_read[2], train_read[3], previous_fail, previous_span);
+
+      // a negative offset stops short of the read that would see done
+      stop_after = 0;
+      if (run < offsets.size() && offsets[run] < 0) begin
+        if (done_reads == 0) fail("bench: negative start offset with no run measured before");
+        stop_after = done_reads + offsets[run];
+      end
+      poll_until_done(label, busy_status, stop_after, status, seen_ns, reads);
+      if (stop_after > 0) begin
+        if (status[STATUS_DONE]) fail($sformatf("%s: done seen after %0d reads, earlier than in the run measured", label, reads));
+        seen_ns += -offsets[run] * 2.0 * period_ns;
+      end else begin
+        if (offset >= 0) done_reads = reads;
+        if (status != (expected_fail != 0 ? 32'h6 : 32'h2)) begin
+          fail($sformatf("%s: BIST_STATUS %h when done rose", label, status));
+        end
+      end
+      span = longint'((seen_ns - start_ns) / period_ns);
+      previous_label = label;
+      previous_fail = expected_fail;
+      previous_span = span;
+    end
+
+    // results of the last run
+    train_length = 0;
+    train_add(1'b0, REG_BIST_FAIL, 32'h0);
+    train_add(1'b0, REG_BIST_CYCLES, 32'h0);
+    ahb_train();
+    ahb_busy = 1'b0;
+    check_run_results(previous_label, train_read[0], train_read[1], previous_fail, previous_span);
+    fault_64x64 = 1'b0;
+  endtask
+
   task automatic test_resets();
     logic [31:0] data;
     start_program(random_program(seed));
