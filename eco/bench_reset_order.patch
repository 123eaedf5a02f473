--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -870,6 +870,7 @@
 
   // fabric reset with a transfer in the first cycle after it ends
   task automatic fabric_reset(int cycles, logic [11:0] address, logic [31:0] data);
+    bit refused;
     wait (!ahb_busy);
     ahb_busy = 1'b1;
     @(negedge hclk);
@@ -900,8 +901,16 @@
       @(posedge hclk);
       if (hreadyout) break;
     end
-    if (hresp) fail("first write after the fabric reset gave ERROR");
+    refused = hresp;
+    if (refused && address != REG_CTRL && address != REG_BIST_CTRL) fail("first write after the fabric reset gave ERROR");
     ahb_busy = 1'b0;
+
+    // The slave takes the core as in reset until the core's state has crossed after the release, so a write
+    // behind clk in the first cycles may be refused. It must then not have been performed.
+    if (refused) begin
+      if (address == REG_CTRL) ahb_expect(REG_CTRL, CTRL_RESET);
+      ahb_write(address, data);
+    end
     ahb_expect(address, data);
   endtask
 
@@ -1144,9 +1153,9 @@
   endtask
 
   // Back-to-back reads of BIST_STATUS across a core reset, one data phase at every hclk edge. The
-  // core side holds its reset state for seven clk cycles after rst_n rises and the synchronizer adds
-  // two to three hclk cycles, so bit 3 reads clear 5.5 to 6.5 hclk periods after the release, and
-  // the check allows one sampling period beyond that.
+  // core side holds its reset state for seven clk cycles after rst_n is first sampled high, and the
+  // synchronizer and the read add two to three hclk cycles, so bit 3 reads clear 6 to 7 hclk periods
+  // after the release. This check is looser (5.5 to 8), and measure_core_reset holds the window.
   task automatic watch_core_reset(int edges);
     realtime hclk_ns;
     realtime first_clear;
@@ -1189,6 +1198,251 @@
     end
   endtask
 
+  // pipelined AHB-Lite master, each address phase offered in the data phase of the one before
+  localparam int TRAIN_MAX = 32;
+  int train_length = 0;
+  bit train_write[TRAIN_MAX];
+  logic [11:0] train_address[TRAIN_MAX];
+  logic [31:0] train_data[TRAIN_MAX];
+  bit train_error[TRAIN_MAX];
+  logic [31:0] train_read[TRAIN_MAX];
+  realtime train_taken_ns[TRAIN_MAX];
+  realtime train_end_ns[TRAIN_MAX];
+
+  function automatic void train_add(bit write, logic [11:0] address, logic [31:0] data);
+    train_write[train_length] = write;
+    train_address[train_length] = address;
+    train_data[train_length] = data;
+    train_length++;
+  endfunction
+
+  // starts at a falling edge of hclk with the bus held
+  task automatic ahb_train();
+    int next;
+    int active;
+    int waits;
+    next = 0;
+    active = -1;
+    waits = 0;
+    forever begin
+      if (next < train_length) begin
+        hsel = 1'b1;
+        haddr = train_address[next];
+        htrans = 2'b10;
+        hwrite = train_write[next];
+        hsize = 3'd2;
+      end else begin
+        hsel = 1'b0;
+        htrans = 2'b00;
+        hwrite = 1'b0;
+      end
+      if (active < 0 && next >= train_length) break;
+      @(posedge hclk);
+      if (active >= 0) begin
+        if (hreadyout) begin
+          train_error[active] = hresp;
+          train_read[active] = hrdata;
+          train_end_ns[active] = $realtime;
+          if (!hresp && waits > 0) fail($sformatf("OKAY response to %h after %0d wait states", train_address[active], waits));
+          if (hresp && waits != 1) fail($sformatf("ERROR response to %h not two cycles long", train_address[active]));
+          active = -1;
+        end else begin
+          waits++;
+        end
+      end
+      if (hready && next < train_length) begin
+        active = next;
+        train_taken_ns[next] = $realtime;
+        next++;
+        waits = 0;
+      end
+      @(negedge hclk);
+      if (active >= 0) hwdata = train_write[active] ? train_data[active] : 32'h0;
+    end
+  endtask
+
+  // Windows of BIST_STATUS[3] in hclk cycles, from an edge of rst_n at the port to the end of the data phase of
+  // the first read that shows the change. clk first samples the new level one clk cycle after the edge, which is
+  // half an hclk cycle at the 2:1 ratio, and the flag stays set for seven clk cycles after that, so it changes
+  // 0.5 hclk after rst_n falls and 4 hclk after it rises. The synchronizer's first flop takes it 0 to 1 hclk
+  // later, the second one hclk after that, and the read ends one hclk later again: 2.5 to 3.5 after the fall and
+  // 6 to 7 after the rise.
+  localparam real CORE_RESET_SET_EARLIEST = 2.5;
+  localparam real CORE_RESET_SET_LATEST = 3.5;
+  localparam real CORE_RESET_CLEAR_EARLIEST = 6.0;
+  localparam real CORE_RESET_CLEAR_LATEST = 7.0;
+
+  // after hresetn alone the synchronizer's two flops hold "core in reset" for two hclk cycles
+  localparam int FABRIC_RESET_REFUSED_CYCLES = 2;
+
+  // BIST_STATUS read at every hclk edge across a core reset alone, shifted by one clk cycle with phase
+  task automatic measure_core_reset(int phase);
+    realtime hclk_ns;
+    realtime fall_ns;
+    real set_hclk;
+    real clear_hclk;
+    int set_index;
+    int clear_index;
+    hclk_ns = 2.0 * period_ns;
+    wait (!ahb_busy);
+    ahb_busy = 1'b1;
+    train_length = 0;
+    repeat (24) train_add(1'b0, REG_BIST_STATUS, 32'h0);
+    @(negedge hclk);
+    fork
+      ahb_train();
+      begin
+        repeat (phase + 1) @(negedge clk);
+        core_reset_cycles = CORE_RESET_MIN;
+        wait (rst_n == 1'b0);
+        fall_ns = $realtime;
+      end
+    join
+    ahb_busy = 1'b0;
+
+    set_index = -1;
+    clear_index = -1;
+    for (int i = 0; i < train_length; i++) begin
+      if (set_index < 0 && train_read[i][STATUS_CORE_RESET]) set_index = i;
+      if (set_index >= 0 && clear_index < 0 && !train_read[i][STATUS_CORE_RESET]) clear_index = i;
+    end
+    if (set_index < 0 || clear_index < 0 || train_end_ns[set_index] < fall_ns) begin
+      fail("BIST_STATUS core reset bit not seen set and then clear across a core reset");
+      return;
+    end
+    set_hclk = (train_end_ns[set_index] - fall_ns) / hclk_ns;
+    clear_hclk = (train_end_ns[clear_index] - release_ns) / hclk_ns;
+    note($sformatf("BIST_STATUS core reset bit read set %0.2f hclk cycles after rst_n fell and clear %0.2f after it rose",
+                   set_hclk, clear_hclk));
+    if (set_hclk < CORE_RESET_SET_EARLIEST || set_hclk > CORE_RESET_SET_LATEST) begin
+      fail($sformatf("BIST_STATUS core reset bit read set %0.2f hclk cycles after rst_n fell", set_hclk));
+    end
+    if (clear_hclk < CORE_RESET_CLEAR_EARLIEST || clear_hclk > CORE_RESET_CLEAR_LATEST) begin
+      fail($sformatf("BIST_STATUS core reset bit read clear %0.2f hclk cycles after rst_n rose", clear_hclk));
+    end
+  endtask
+
+  // A start that got OKAY must lead to done, or firmware that polls for done waits forever.
+  task automatic expect_completed_run(string label);
+    logic [31:0] status;
+    logic [31:0] data;
+    longint start;
+    start = cycle;
+    forever begin
+      wait_cycles(12);
+      ahb_read(REG_BIST_STATUS, status);
+      if (status[STATUS_DONE]) break;
+      if (!status[STATUS_BUSY]) begin
+        fail($sformatf("%s got OKAY, then BIST_STATUS read %h, neither busy nor done, so done never rises", label, status));
+        return;
+      end
+      if (cycle - start > BIST_MAX_CYCLES + 400) begin
+        fail($sformatf("%s got OKAY, and done did not rise within %0d cycles", label, BIST_MAX_CYCLES + 400));
+        return;
+      end
+    end
+    if (status != 32'h2) fail($sformatf("%s: BIST_STATUS %h when done rose", label, status));
+    ahb_expect(REG_BIST_FAIL, 32'h0);
+    ahb_read(REG_BIST_CYCLES, data);
+    if (data < BIST_MIN_CYCLES || data > BIST_MAX_CYCLES) fail($sformatf("%s: BIST_CYCLES %0d", label, data));
+    note($sformatf("%s got OKAY and completed, BIST_CYCLES %0d", label, data));
+  endtask
+
+  // A refused start must not have been performed, and no run follows it.
+  task automatic expect_no_run(string label, logic [31:0] first_status);
+    logic [31:0] status;
+    status = first_status;
+    for (int i = 0; i < 16 && status[STATUS_CORE_RESET]; i++) begin
+      if (status[STATUS_BUSY] || status[STATUS_DONE]) break;
+      ahb_read(REG_BIST_STATUS, status);
+    end
+    if (status != 32'h0) fail($sformatf("%s got ERROR, then BIST_STATUS read %h", label, status));
+  endtask
+
+  // One fabric reset, after rst_n (released first, while the core's reset state is still set) or alone, and one
+  // BIST start in the offset-th hclk cycle after hresetn rises. Back to back, every cycle before the start reads
+  // BIST_STATUS and a read follows the start at once, so the refusal can be checked against the bit it saw.
+  task automatic start_after_reset(bit with_core, bit pipelined, int offset, output bit last);
+    string label;
+    realtime hclk_ns;
+    int start_index;
+    bit refused;
+    logic [31:0] status;
+    hclk_ns = 2.0 * period_ns;
+    label = $sformatf("BIST start in hclk cycle %0d after hresetn", offset);
+    if (with_core) label = {label, " (rst_n released first"};
+    else label = {label, " (hresetn alone"};
+    if (pipelined) label = {label, ", back to back)"};
+    else label = {label, ", single transfer)"};
+    wait (!ahb_busy);
+    ahb_busy = 1'b1;
+    train_length = 0;
+    if (pipelined) repeat (offset) train_add(1'b0, REG_BIST_STATUS, 32'h0);
+    start_index = train_length;
+    train_add(1'b1, REG_BIST_CTRL, 32'h1);
+    if (pipelined) train_add(1'b0, REG_BIST_STATUS, 32'h0);
+
+    // rst_n stays low past the end of hresetn's minimum, so that hresetn is released after it, and the two
+    // variants release it on either clk edge of an hclk cycle
+    @(posedge hclk);
+    repeat (1 + int'(pipelined)) @(negedge clk);
+    if (with_core) core_reset_cycles = CORE_RESET_MIN + 4;
+    @(negedge hclk);
+    hresetn = 1'b0;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    repeat (FABRIC_RESET_MIN) @(negedge hclk);
+    if (with_core) begin
+      if (rst_n) fail("bench: rst_n released before hresetn's minimum");
+      wait (rst_n == 1'b1);
+      @(negedge hclk);
+    end
+    hresetn = 1'b1;
+    if (!pipelined) repeat (offset) @(negedge hclk);
+    ahb_train();
+    ahb_busy = 1'b0;
+
+    refused = train_error[start_index];
+    for (int i = 0; i < train_length; i++) begin
+      if (train_write[i]) continue;
+      if (with_core && train_end_ns[i] >= release_ns + CORE_RESET_CLEAR_LATEST * hclk_ns && train_read[i][STATUS_CORE_RESET]) begin
+        fail($sformatf("%s: BIST_STATUS %h read %0.2f hclk cycles after rst_n rose", label, train_read[i],
+                       (train_end_ns[i] - release_ns) / hclk_ns));
+      end
+    end
+    if (pipelined && offset > 0 && train_read[start_index - 1][STATUS_CORE_RESET] != refused) begin
+      fail($sformatf("%s got %s, but BIST_STATUS read %h in its address phase", label, refused ? "ERROR" : "OKAY",
+                     train_read[start_index - 1]));
+    end
+
+    // can a later start still be refused
+    if (with_core) last = train_taken_ns[start_index] >= release_ns + CORE_RESET_CLEAR_LATEST * hclk_ns;
+    else last = offset >= FABRIC_RESET_REFUSED_CYCLES;
+    if (last && refused) fail($sformatf("%s got ERROR after the core's reset state had crossed", label));
+
+    if (pipelined) status = train_read[start_index + 1];
+    else ahb_read(REG_BIST_STATUS, status);
+    if (refused) begin
+      expect_no_run(label, status);
+    end else begin
+      if (!status[STATUS_BUSY]) begin
+        fail($sformatf("%s got OKAY, then BIST_STATUS read %h, neither busy nor done, so done never rises", label, status));
+        return;
+      end
+      expect_completed_run(label);
+    end
+  endtask
+
+  task automatic start_after_reset_sweep(bit with_core, bit pipelined);
+    bit last;
+    for (int offset = 0; offset < 16; offset++) begin
+      start_after_reset(with_core, pipelined, offset, last);
+      if (last) return;
+    end
+    fail("bench: BIST start offsets did not reach the end of the refusal window");
+  endtask
+
   task automatic test_resets();
     logic [31:0] data;
     start_program(random_program(seed));
@@ -1277,6 +1531,19 @@
     wait_cycles(400);
     ahb_read(REG_BIST_STATUS, data);
     if (data != 0) fail($sformatf("BIST status %h after the resets", data));
+
+    // BIST start in each of the first hclk cycles after the fabric reset
+    @(negedge clk);
+    engine_on = 1'b0;
+    clear_core_state();
+    measure_core_reset(0);
+    measure_core_reset(1);
+    start_after_reset_sweep(1'b1, 1'b0);
+    start_after_reset_sweep(1'b1, 1'b1);
+    start_after_reset_sweep(1'b0, 1'b0);
+    start_after_reset_sweep(1'b0, 1'b1);
+    restart();
+    wait_cycles(400);
   endtask
 
   task automatic test_ahb();
