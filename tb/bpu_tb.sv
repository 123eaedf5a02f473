module bpu_tb;

  import bpu_model_pkg::*;
  import bpu_programs_pkg::*;
  import bpu_tb_pkg::*;

  // clocks
  real period_ns = 1.25;
  real hclk_stretch = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // fabric clock at half the core rate with an odd phase offset
        #(period_ns * 0.37);
        forever begin
          real stretch;
          stretch = hclk_stretch;
          hclk_stretch = 0;
          #(period_ns + stretch) hclk = ~hclk;
        end
      end
    join_none
  end

  // design ports
  logic        rst_n = 1'b0;
  logic        fetch0_valid;
  logic        fetch0_ready = 1'b0;
  logic [47:0] fetch0_addr;
  logic [15:0] fetch0_slots;
  logic [6:0]  fetch0_qidx;
  logic        fetch1_valid;
  logic        fetch1_ready = 1'b0;
  logic [47:0] fetch1_addr;
  logic [15:0] fetch1_slots;
  logic [6:0]  fetch1_qidx;
  logic        dec_redirect_valid = 1'b0;
  logic [6:0]  dec_redirect_qidx = '0;
  logic [3:0]  dec_redirect_slot = '0;
  logic [1:0]  dec_redirect_kind = '0;
  logic [47:0] dec_redirect_target = '0;
  logic        exe_redirect_valid = 1'b0;
  logic [6:0]  exe_redirect_qidx = '0;
  logic [3:0]  exe_redirect_slot = '0;
  logic [1:0]  exe_redirect_kind = '0;
  logic        exe_redirect_taken = 1'b0;
  logic [47:0] exe_redirect_target = '0;
  logic        ret0_valid = 1'b0;
  logic [6:0]  ret0_qidx = '0;
  logic [15:0] ret0_branch_mask = '0;
  logic [15:0] ret0_taken_mask = '0;
  logic [1:0]  ret0_kind = '0;
  logic [47:0] ret0_target = '0;
  logic        ret1_valid = 1'b0;
  logic [6:0]  ret1_qidx = '0;
  logic [15:0] ret1_branch_mask = '0;
  logic [15:0] ret1_taken_mask = '0;
  logic [1:0]  ret1_kind = '0;
  logic [47:0] ret1_target = '0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // another slave's wait states, seen by this one on hready
  logic        hready_hold = 1'b0;
  assign hready = hreadyout & ~hready_hold;

  bpu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fetch0_valid        (fetch0_valid),
    .fetch0_ready        (fetch0_ready),
    .fetch0_addr         (fetch0_addr),
    .fetch0_slots        (fetch0_slots),
    .fetch0_qidx         (fetch0_qidx),
    .fetch1_valid        (fetch1_valid),
    .fetch1_ready        (fetch1_ready),
    .fetch1_addr         (fetch1_addr),
    .fetch1_slots        (fetch1_slots),
    .fetch1_qidx         (fetch1_qidx),
    .dec_redirect_valid  (dec_redirect_valid),
    .dec_redirect_qidx   (dec_redirect_qidx),
    .dec_redirect_slot   (dec_redirect_slot),
    .dec_redirect_kind   (dec_redirect_kind),
    .dec_redirect_target (dec_redirect_target),
    .exe_redirect_valid  (exe_redirect_valid),
    .exe_redirect_qidx   (exe_redirect_qidx),
    .exe_redirect_slot   (exe_redirect_slot),
    .exe_redirect_kind   (exe_redirect_kind),
    .exe_redirect_taken  (exe_redirect_taken),
    .exe_redirect_target (exe_redirect_target),
    .ret0_valid          (ret0_valid),
    .ret0_qidx           (ret0_qidx),
    .ret0_branch_mask    (ret0_branch_mask),
    .ret0_taken_mask     (ret0_taken_mask),
    .ret0_kind           (ret0_kind),
    .ret0_target         (ret0_target),
    .ret1_valid          (ret1_valid),
    .ret1_qidx           (ret1_qidx),
    .ret1_branch_mask    (ret1_branch_mask),
    .ret1_taken_mask     (ret1_taken_mask),
    .ret1_kind           (ret1_kind),
    .ret1_target         (ret1_target),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // verdict
  longint cycle = 0;
  string test_name = "workload";
  bit failed = 1'b0;
  int errors = 0;

  bit keep_going = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (keep_going && errors <= 20) $display("error: %s (cycle %0d)", message, cycle);
    if (!failed && !keep_going) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  // program and core model state
  program_model code;
  random_source bench_random;
  longint unsigned seed = 1;

  typedef struct {
    logic [47:0] addr;
    int first;
    int last;
    int qidx;
    longint fetched;
    int delay;
    int decode_last;
    bit decoded;
  } fetched_t;

  typedef struct {
    int qidx;
    logic [15:0] branch_mask;
    logic [15:0] taken_mask;
    logic [1:0] kind;
    logic [47:0] target;
    longint ready;
    bit before_younger;
  } retire_t;

  fetched_t fetch_queue[$];
  retire_t retire_queue[$];

  // bench controls, written by the test sequence on the falling edge
  bit engine_on = 1'b0;
  int ready_percent = 100;
  int ready1_percent = 100;
  bit fetch_hold = 1'b0;
  int retire_percent = 100;
  int execute_delay_low = 8;
  int execute_delay_high = 8;
  int execute_width = 4;
  int decode_delay = 3;
  int retire_delay = 2;
  int retire_delay_high = 2;
  bit ready1_alone = 1'b0;
  int spurious_percent = 0;
  int spurious_decode_percent = 0;
  bit cold_expected = 1'b0;
  bit retire_in_pairs = 1'b0;
  int younger_index = -1;
  int double_percent = 0;
  bit second_pending = 1'b0;
  int second_qidx = 0;
  int second_slot = 0;
  logic [1:0] second_kind = '0;
  bit second_taken = 1'b0;
  logic [47:0] second_target = '0;
  longint doubles = 0;
  int core_reset_cycles = 0;
  realtime release_ns = 0;
  bit restart_request = 1'b0;
  bit restart_on_release = 1'b0;
  bit junk_inputs = 1'b0;
  bit quiet_expected = 1'b0;
  bit expect_sequential = 1'b0;
  int implausible_limit = 0;
  int phantom_limit = 0;
  longint warmup_end = 0;

  // stale decode redirect injection
  bit inject_pending = 1'b0;
  longint inject_port_cycle = 0;
  int inject_qidx = 0;
  int inject_slot = 0;
  logic [47:0] inject_target = '0;
  bit inject_expect_accept = 1'b0;

  // redirect bookkeeping, in port cycles
  longint accepted_redirect[$];
  longint last_exe_port = -100;
  int last_exe_qidx = 0;
  bit stream_active = 1'b0;
  bit stream_stopped = 1'b1;
  bit reset_seen = 1'b0;
  longint last_accept_port = 0;
  bit reset_acted = 1'b0;
  int pair_decode = 0;
  int inject_skipped = 0;
  int inject_accepted = 0;
  int expect_qidx = 0;
  bit expect_first = 1'b0;
  logic [47:0] expect_addr = '0;
  bit latency_pending = 1'b0;
  bit latency_is_exe = 1'b0;
  longint latency_from = 0;
  bit have_previous = 1'b0;
  logic [47:0] previous_addr = '0;
  int previous_last = 0;
  longint last_transfer = 0;
  bit rst_n_before = 1'b1;
  bit shown0 = 1'b0;
  bit shown1 = 1'b0;
  logic [70:0] shown0_block = '0;
  logic [70:0] shown1_block = '0;
  bit shown0_moved = 1'b0;

  // statistics
  longint transfers = 0;
  longint discarded = 0;
  longint exe_redirects = 0;
  longint dec_redirects = 0;
  longint dec_dropped = 0;
  longint dec_injected = 0;
  longint retired = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_blocks = 0;
  int worst_exe_latency = 0;
  int worst_dec_latency = 0;
  int implausible = 0;
  int phantoms = 0;
  int midline_sequential = 0;
  int return_misses = 0;
  int return_miss_by_target[logic [47:0]];
  int coin_index = -1;
  int coin_misses = 0;
  // coin-flip mispredictions by the parity of their queue entry and the calls executed before their block, modulo 16
  bit coin_calls[2][16];
  longint burst_blocks = 0;
  bit burst_counting = 1'b0;

  // mispredictions of watched branches, with the ring pass and the branch's own execution count
  bit watched[int];
  int miss_site[$];
  longint unsigned miss_pass[$];
  int miss_run[$];
  bit miss_taken[$];

  // start addresses of blocks that must end at their own branch slot or run to slot 15
  int target_end[logic [47:0]];
  int stale_blocks = 0;
  int stale_at[logic [47:0]];

  // pairs shown with block A on fetch0, each counted once, and those whose second block ends at another slot
  logic [47:0] pair_source = '0;
  int source_pairs = 0;
  int stale_pairs = 0;

  function automatic int wrap(int value);
    return value & (QUEUE_ENTRIES - 1);
  endfunction

  function automatic bit in_window(int low, int high);
    foreach (accepted_redirect[i]) begin
      if (cycle >= accepted_redirect[i] + low && cycle <= accepted_redirect[i] + high) return 1'b1;
    end
    return 1'b0;
  endfunction

  longint window_redirects = 0;

  function automatic void accept_redirect(longint port_cycle, int qidx, logic [47:0] target, bit is_exe);
    if (port_cycle >= window_start && port_cycle < window_end) window_redirects++;
    accepted_redirect.push_back(port_cycle);
    if (accepted_redirect.size() > 4) void'(accepted_redirect.pop_front());
    stream_active = 1'b1;
    stream_stopped = 1'b0;
    reset_seen = 1'b0;
    last_accept_port = port_cycle;
    last_transfer = cycle;
    expect_qidx = wrap(qidx + 1);
    expect_first = 1'b1;
    expect_addr = target;
    have_previous = 1'b0;
    latency_pending = 1'b1;
    latency_is_exe = is_exe;
    latency_from = port_cycle;
  endfunction

  function automatic void clear_core_state();
    fetch_queue.delete();
    retire_queue.delete();
    accepted_redirect.delete();
    stream_active = 1'b0;
    stream_stopped = 1'b1;
    expect_first = 1'b0;
    latency_pending = 1'b0;
    have_previous = 1'b0;
  endfunction

  // port checks on one presented block
  function automatic void check_shape(string port, logic [47:0] addr, logic [15:0] slots);
    int first;
    int last;
    if (addr[1:0] != 2'b00) fail($sformatf("%s address %h not word aligned", port, addr));
    first = int'(addr[5:2]);
    last = -1;
    for (int i = 15; i >= 0; i--) begin
      if (slots[i]) begin
        last = i;
        break;
      end
    end
    if (last < first || slots != slot_mask(first, last)) begin
      fail($sformatf("%s slots %b do not run from start slot %0d of address %h", port, slots, first, addr));
    end
  endfunction

  function automatic int last_slot(logic [15:0] slots);
    for (int i = 15; i >= 0; i--) if (slots[i]) return i;
    return 0;
  endfunction

  // one block taken by the fetch unit
  function automatic void take_block(string port, logic [47:0] addr, logic [15:0] slots, logic [6:0] qidx);
    fetched_t block;
    int line_index;
    int code_kind;
    logic [47:0] sequential;
    transfers++;
    last_transfer = cycle;
    if (target_end.exists(addr) && last_slot(slots) != target_end[addr] && last_slot(slots) != 15) begin
      stale_blocks++;
      stale_at[addr]++;
      if (stale_blocks <= 3) note($sformatf("%s block %h ends at slot %0d, its own branch is at slot %0d", port, addr,
                                            last_slot(slots), target_end[addr]));
    end
    if (cold_expected && !in_window(0, 1) && last_slot(slots) != 15) begin
      fail($sformatf("%s block %h ends at slot %0d before any retire after BIST cleared the tables", port, addr, last_slot(slots)));
    end
    if (burst_counting) burst_blocks++;
    if (cycle >= window_start && cycle < window_end) window_blocks++;
    if (stream_stopped || in_window(0, 1)) begin
      discarded++;
      return;
    end
    if (int'(qidx) != expect_qidx) fail($sformatf("%s qidx %0d, expected %0d", port, qidx, expect_qidx));
    if (expect_first) begin
      if (addr != expect_addr) fail($sformatf("%s first block after redirect at %h, expected %h", port, addr, expect_addr));
      expect_first = 1'b0;
    end else if (have_previous) begin
      sequential = {previous_addr[47:6] + 42'd1, 6'd0};
      line_index = code.index_of(previous_addr);
      if (previous_last == 15 && addr[47:6] == sequential[47:6] && addr[5:0] != 6'd0 && line_index >= 0) begin
        // only a predicted branch in slot 15 may enter the next line above its first slot
        line_index = line_index - line_index % 16 + 15;
        if (!code.is_branch(line_index) || (code.kind[line_index] != KIND_RETURN && code.address(code.target[line_index]) != addr)) begin
          fail($sformatf("%s block %h follows %h (ended at slot 15) without starting at its line", port, addr, previous_addr));
        end
      end
      if (previous_last == 15 && previous_addr[5:2] != 4'd0 && addr == sequential) midline_sequential++;
      if (expect_sequential) begin
        if (previous_last != 15 || addr != sequential) begin
          fail($sformatf("%s block %h after %h (last slot %0d) with taken predictions disabled", port, addr, previous_addr, previous_last));
        end
      end
      line_index = code.index_of(previous_addr);
      if (line_index >= 0) begin
        line_index = line_index - line_index % 16;
        if (!code.plausible_successor(line_index, previous_last, addr)) begin
          code_kind = code.kind[line_index + previous_last];
          if (code_kind == KIND_NONE) phantoms++;
          else implausible++;
          if (phantoms + implausible <= 5) begin
            note($sformatf("block %h follows %h ending at slot %0d (program kind %0d)", addr, previous_addr, previous_last, code_kind));
          end
        end
      end
    end
    if (shadow_index >= 0 && code.index_of(addr) == shadow_index && last_slot(slots) == 6) shadow_phantoms++;
    block.addr = addr;
    block.first = int'(addr[5:2]);
    block.last = last_slot(slots);
    block.qidx = int'(qidx);
    block.fetched = cycle;
    block.delay = execute_delay_low + bench_random.below(execute_delay_high - execute_delay_low + 1);
    block.decode_last = -1;
    block.decoded = 1'b0;
    fetch_queue.push_back(block);
    expect_qidx = wrap(expect_qidx + 1);
    have_previous = 1'b1;
    previous_addr = addr;
    previous_last = block.last;
  endfunction

  // monitor of the fetch port, every core cycle
  bit trace = 1'b0;

  task automatic monitor();
    bit take0;
    bit take1;
    if (trace) $display("trace %0d rst %b v %b%b r %b%b q %0d a %h exe %b dec %b ret %b%b", cycle, rst_n, fetch0_valid, fetch1_valid,
                        fetch0_ready, fetch1_ready, fetch0_qidx, fetch0_addr, exe_redirect_valid, dec_redirect_valid, ret0_valid, ret1_valid);
    if (rst_n_before == 1'b0) begin
      reset_acted = 1'b1;
      if (last_accept_port < cycle) reset_seen = 1'b1;
      if (fetch0_valid !== 1'b0 || fetch1_valid !== 1'b0) fail("fetch request in a cycle after the core reset was sampled");
    end
    if (!reset_acted) return;
    if ($isunknown({fetch0_valid, fetch1_valid})) fail("unknown fetch valid");
    if (fetch0_valid && $isunknown({fetch0_addr, fetch0_slots, fetch0_qidx})) fail("unknown fetch0 request fields");
    if (fetch1_valid && $isunknown({fetch1_addr, fetch1_slots, fetch1_qidx})) fail("unknown fetch1 request fields");
    if (fetch1_valid && !fetch0_valid) fail("fetch1_valid without fetch0_valid");
    if (fetch0_valid) check_shape("fetch0", fetch0_addr, fetch0_slots);
    if (fetch1_valid) begin
      check_shape("fetch1", fetch1_addr, fetch1_slots);
      if (fetch0_valid && fetch1_qidx != 7'(fetch0_qidx + 7'd1)) fail($sformatf("fetch1 qidx %0d after fetch0 qidx %0d", fetch1_qidx, fetch0_qidx));
    end
    if ((fetch0_valid || fetch1_valid) && (quiet_expected || reset_seen)) begin
      fail($sformatf("fetch request %h while none may be made", fetch0_addr));
    end
    if ((fetch0_valid || fetch1_valid) && in_window(2, 3)) fail("fetch request in the second or third cycle after a redirect");

    // a block stays on its port until it transfers
    if (!in_window(1, 4) && !stream_stopped && !quiet_expected) begin
      if (shown0 && !shown0_moved && (!fetch0_valid || {fetch0_addr, fetch0_slots, fetch0_qidx} != shown0_block)) begin
        fail($sformatf("fetch0 block %h withdrawn or changed before it transferred", shown0_block[70:23]));
      end
      if (shown1 && shown0_moved && (!fetch0_valid || {fetch0_addr, fetch0_slots, fetch0_qidx} != shown1_block)) begin
        fail($sformatf("fetch1 block %h did not move to fetch0 after fetch0 transferred alone", shown1_block[70:23]));
      end
      if (shown1 && !shown0_moved && (!fetch1_valid || {fetch1_addr, fetch1_slots, fetch1_qidx} != shown1_block)) begin
        fail($sformatf("fetch1 block %h withdrawn or changed before it transferred", shown1_block[70:23]));
      end
    end

    // latency of the new path
    if (latency_pending && fetch0_valid && !in_window(0, 1)) begin
      int latency;
      latency = int'(cycle - latency_from);
      latency_pending = 1'b0;
      if (latency_is_exe) begin
        if (latency > worst_exe_latency) worst_exe_latency = latency;
      end else begin
        if (latency > worst_dec_latency) worst_dec_latency = latency;
      end
      if (test_name == "redirect" && latency > REDIRECT_LIMIT) fail($sformatf("redirect to fetch request took %0d cycles", latency));
    end
    if (latency_pending && cycle > latency_from + 24) fail("no fetch request within 24 cycles of a redirect");

    // a pair shown after A joins A's current target with that target's own block
    if (pair_source != '0 && fetch0_valid && fetch1_valid && fetch0_addr == pair_source && target_end.exists(fetch1_addr) &&
        !(shown1 && !shown0_moved && {fetch1_addr, fetch1_slots, fetch1_qidx} == shown1_block)) begin
      source_pairs++;
      if (last_slot(fetch1_slots) != target_end[fetch1_addr]) begin
        stale_pairs++;
        if (stale_pairs <= 3) note($sformatf("fetch1 block %h (qidx %0d) after A %h (qidx %0d) ends at slot %0d, its own branch is at slot %0d",
                                             fetch1_addr, fetch1_qidx, fetch0_addr, fetch0_qidx, last_slot(fetch1_slots),
                                             target_end[fetch1_addr]));
      end
    end

    take0 = fetch0_valid && fetch0_ready;
    take1 = take0 && fetch1_valid && fetch1_ready;
    shown0 = fetch0_valid && !take0;
    shown0_block = {fetch0_addr, fetch0_slots, fetch0_qidx};
    shown1 = fetch1_valid && !take1;
    shown1_block = {fetch1_addr, fetch1_slots, fetch1_qidx};
    shown0_moved = take0 && !take1;
    if (take0) take_block("fetch0", fetch0_addr, fetch0_slots, fetch0_qidx);
    if (take1) take_block("fetch1", fetch1_addr, fetch1_slots, fetch1_qidx);

    if (stream_active && engine_on && !fetch_hold && fetch_queue.size() == 0 && cycle - last_transfer > 300) begin
      fail("fetch stalled for 300 cycles with the fetch unit empty and ready");
    end
  endtask

  // drive an execute redirect in the next cycle
  task automatic issue_exe(int qidx, int slot, logic [1:0] kind, bit taken, logic [47:0] target);
    exe_redirect_valid <= 1'b1;
    exe_redirect_qidx <= 7'(qidx);
    exe_redirect_slot <= 4'(slot);
    exe_redirect_kind <= kind;
    exe_redirect_taken <= taken;
    exe_redirect_target <= target;
    exe_redirects++;
    last_exe_port = cycle + 1;
    last_exe_qidx = qidx;
    accept_redirect(cycle + 1, qidx, target, 1'b1);
  endtask

  task automatic issue_dec(int qidx, int slot, logic [1:0] kind, logic [47:0] target);
    dec_redirect_valid <= 1'b1;
    dec_redirect_qidx <= 7'(qidx);
    dec_redirect_slot <= 4'(slot);
    dec_redirect_kind <= kind;
    dec_redirect_target <= target;
  endtask

  // decode redirect acceptance at the port, per the interface rules
  function automatic bit decode_accepted(bit exe_same_cycle, bit in_flight);
    longint port_cycle;
    port_cycle = cycle + 1;
    if (exe_same_cycle) return 1'b0;
    if (!in_flight) return 1'b0;
    if (port_cycle - last_exe_port >= 1 && port_cycle - last_exe_port <= DECODE_WINDOW) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_block(int qidx);
    foreach (fetch_queue[i]) if (fetch_queue[i].qidx == qidx) return i;
    return -1;
  endfunction

  function automatic void purge_after(int position);
    while (fetch_queue.size() > position + 1) void'(fetch_queue.pop_back());
  endfunction

  // execute stage: in order, on the correct path
  task automatic execute(output bit exe_issued, output bit dec_issued);
    block_result_t result;
    fetched_t block;
    int last;
    bit miss;
    longint unsigned calls_before;
    exe_issued = 1'b0;
    dec_issued = 1'b0;
    for (int n = 0; n < execute_width; n++) begin
      if (fetch_queue.size() == 0) break;
      block = fetch_queue[0];
      if (cycle < block.fetched + block.delay) break;
      if (block.addr != code.address(code.pc)) begin
        fail($sformatf("block %h at execute, architectural pc %h", block.addr, code.address(code.pc)));
        return;
      end
      last = block.decode_last >= 0 ? block.decode_last : block.last;
      result = code.run_block(last, 1'b0);
      if (result.taken_slot >= 0 && result.taken_slot < last) begin
        miss = 1'b1;
      end else begin
        if (fetch_queue.size() < 2) break;
        miss = fetch_queue[1].addr != code.address(result.next_index);
      end
      if (!miss && spurious_percent > 0 && bench_random.chance(spurious_percent)) miss = 1'b1;
      calls_before = code.executed_calls;
      result = code.run_block(last, 1'b1);
      begin
        retire_t record;
        record.qidx = block.qidx;
        record.branch_mask = result.branch_mask;
        record.taken_mask = result.taken_mask;
        record.kind = result.kind;
        record.target = result.target;
        record.ready = cycle + retire_delay + bench_random.below(retire_delay_high - retire_delay + 1);
        record.before_younger = younger_index >= 0 && result.next_index / 16 == younger_index / 16 &&
                                result.next_index <= younger_index;
        retire_queue.push_back(record);
      end
      if (miss && cycle >= warmup_end) begin
        int index;
        index = code.index_of(block.addr);
        index = index - index % 16 + result.resolve_slot;
        if (code.kind[index] == KIND_RETURN) begin
          return_misses++;
          return_miss_by_target[code.address(result.next_index)]++;
          if (return_misses <= 3) begin
            note($sformatf("return at %h to %h mispredicted, block %h slots %0d-%0d followed by %h", code.address(index),
                           code.address(result.next_index), block.addr, block.first, block.last,
                           fetch_queue.size() > 1 ? fetch_queue[1].addr : 48'h0));
          end
        end
        if (index == coin_index) begin
          coin_misses++;
          coin_calls[block.qidx % 2][calls_before % 16] = 1'b1;
        end
        if (watched.exists(index)) begin
          miss_site.push_back(index);
          miss_pass.push_back(code.head_arrivals);
          miss_run.push_back(code.count[index] - 1);
          miss_taken.push_back(result.taken_slot >= 0 && result.taken_slot == result.resolve_slot);
        end
      end
      if (miss) begin
        if (pair_decode > 0 && fetch_queue.size() > 1) begin
          // a younger block's decode redirect in the same cycle must lose
          pair_decode--;
          issue_dec(fetch_queue[1].qidx, fetch_queue[1].last, 2'(KIND_JUMP), code.address(0));
          dec_issued = 1'b1;
          dec_dropped++;
          dec_injected++;
        end
        if (double_percent > 0 && bench_random.chance(double_percent)) begin
          // a first redirect to another path, replaced by the right one in the next cycle
          second_pending = 1'b1;
          second_qidx = block.qidx;
          second_slot = result.resolve_slot;
          second_kind = result.resolve_kind;
          second_taken = result.taken_slot >= 0;
          second_target = code.address(result.next_index);
          doubles++;
          issue_exe(block.qidx, result.resolve_slot, 2'(KIND_JUMP), 1'b1, code.address(bench_random.below(64) * 16));
        end else begin
          issue_exe(block.qidx, result.resolve_slot, result.resolve_kind, result.taken_slot >= 0, code.address(result.next_index));
        end
        purge_after(0);
        void'(fetch_queue.pop_front());
        exe_issued = 1'b1;
        break;
      end
      void'(fetch_queue.pop_front());
    end
  endtask

  // decode stage: direct jumps and calls that a block runs past
  task automatic decode(bit exe_issued, inout bit dec_issued);
    int index;
    int line_base;
    int slot;
    logic [1:0] kind;
    logic [47:0] target;
    bit accepted;
    if (dec_issued) return;
    for (int i = 0; i < fetch_queue.size(); i++) begin
      if (fetch_queue[i].decoded) continue;
      if (cycle < fetch_queue[i].fetched + decode_delay) break;
      fetch_queue[i].decoded = 1'b1;
      index = code.index_of(fetch_queue[i].addr);
      if (index < 0) continue;
      line_base = index - index % 16;
      slot = code.decode_slot(line_base, fetch_queue[i].first, fetch_queue[i].last);
      if (slot < 0 && code.kind[line_base + fetch_queue[i].last] == KIND_JUMP && spurious_decode_percent > 0 &&
          bench_random.chance(spurious_decode_percent)) begin
        // a redirect to the path already predicted
        slot = fetch_queue[i].last;
      end
      if (slot >= 0) begin
        kind = 2'(code.kind[line_base + slot]);
        target = code.address(code.target[line_base + slot]);
      end else begin
        continue;
      end
      issue_dec(fetch_queue[i].qidx, slot, kind, target);
      dec_issued = 1'b1;
      accepted = decode_accepted(exe_issued, 1'b1);
      if (accepted) begin
        dec_redirects++;
        fetch_queue[i].decode_last = slot;
        purge_after(i);
        accept_redirect(cycle + 1, fetch_queue[i].qidx, target, 1'b0);
      end else begin
        dec_dropped++;
      end
      break;
    end
  endtask

  task automatic inject(bit exe_issued, inout bit dec_issued);
    int position;
    bit accepted;
    if (!inject_pending || cycle + 1 < inject_port_cycle) return;
    inject_pending = 1'b0;
    if (cycle + 1 > inject_port_cycle || dec_issued) begin
      inject_skipped++;
      return;
    end
    dec_injected++;
    dec_issued = 1'b1;
    position = find_block(inject_qidx);
    if (position >= 0 && inject_slot < fetch_queue[position].first) inject_slot = fetch_queue[position].last;
    issue_dec(inject_qidx, inject_slot, 2'(KIND_JUMP), inject_target);
    accepted = decode_accepted(exe_issued, position >= 0);
    if (accepted && inject_expect_accept) inject_accepted++;
    if (accepted) begin
      fetch_queue[position].decode_last = inject_slot;
      purge_after(position);
      accept_redirect(cycle + 1, inject_qidx, inject_target, 1'b0);
      dec_redirects++;
    end else begin
      dec_dropped++;
    end
  endtask

  task automatic retire();
    if (retire_in_pairs && (retire_queue.size() < 2 || retire_queue[1].ready > cycle)) return;
    // the block before the one holding younger_index retires on ret0 beside it, so that block is on ret1
    if (retire_queue.size() > 0 && retire_queue[0].before_younger && (retire_queue.size() < 2 || retire_queue[1].ready > cycle)) return;
    for (int port = 0; port < 2; port++) begin
      retire_t record;
      if (retire_queue.size() == 0 || retire_queue[0].ready > cycle) break;
      if (retire_percent < 100 && !bench_random.chance(retire_percent)) break;
      if (port == 1 && retire_queue[0].before_younger) break;
      record = retire_queue.pop_front();
      retired++;
      cold_expected = 1'b0;
      if (port == 0) begin
        ret0_valid <= 1'b1;
        ret0_qidx <= 7'(record.qidx);
        ret0_branch_mask <= record.branch_mask;
        ret0_taken_mask <= record.taken_mask;
        ret0_kind <= record.kind;
        ret0_target <= record.target;
      end else begin
        ret1_valid <= 1'b1;
        ret1_qidx <= 7'(record.qidx);
        ret1_branch_mask <= record.branch_mask;
        ret1_taken_mask <= record.taken_mask;
        ret1_kind <= record.kind;
        ret1_target <= record.target;
      end
    end
  endtask

  task automatic drive_junk();
    exe_redirect_valid <= bench_random.chance(20);
    exe_redirect_qidx <= 7'(bench_random.next());
    exe_redirect_target <= 48'(bench_random.next()) & ~48'd3;
    exe_redirect_slot <= 4'(bench_random.next());
    exe_redirect_kind <= 2'(bench_random.next());
    exe_redirect_taken <= 1'(bench_random.next());
    dec_redirect_valid <= bench_random.chance(20);
    dec_redirect_qidx <= 7'(bench_random.next());
    dec_redirect_target <= 48'(bench_random.next()) & ~48'd3;
    ret0_valid <= bench_random.chance(20);
    ret0_qidx <= 7'(bench_random.next());
    ret0_branch_mask <= 16'(bench_random.next());
    ret0_taken_mask <= 16'(bench_random.next());
    ret1_valid <= 1'b0;
  endtask

  // core side, every rising edge of clk
  always @(posedge clk) begin
    bit exe_issued;
    bit dec_issued;
    cycle++;
    monitor();
    rst_n_before = rst_n;

    exe_redirect_valid <= 1'b0;
    dec_redirect_valid <= 1'b0;
    ret0_valid <= 1'b0;
    ret1_valid <= 1'b0;

    if (core_reset_cycles > 0) begin
      core_reset_cycles--;
      rst_n <= 1'b0;
      clear_core_state();
      if (junk_inputs) drive_junk();
      if (core_reset_cycles == 0) begin
        // the last low cycle must be ignored as well
        drive_junk();
        exe_redirect_valid <= 1'b1;
        dec_redirect_valid <= 1'b1;
        ret0_valid <= 1'b1;
        ret1_valid <= 1'b1;
        ret1_qidx <= 7'(bench_random.next());
        ret1_branch_mask <= 16'(bench_random.next());
        ret1_taken_mask <= 16'h0100;
      end
    end else if (rst_n == 1'b0 && restart_on_release) begin
      rst_n <= 1'b1;
      release_ns = $realtime;
      restart_on_release = 1'b0;
      restart_request = 1'b1;
    end else if (rst_n == 1'b0) begin
      rst_n <= 1'b1;
      release_ns = $realtime;
    end else if (junk_inputs) begin
      drive_junk();
    end

    if (restart_request) begin
      restart_request = 1'b0;
      clear_core_state();
      issue_exe(bench_random.below(QUEUE_ENTRIES), bench_random.below(16), 2'(bench_random.below(4)), 1'(bench_random.below(2)),
                code.address(code.pc));
      expect_qidx = 0;
    end else if (second_pending) begin
      second_pending = 1'b0;
      fetch_queue.delete();
      issue_exe(second_qidx, second_slot, second_kind, second_taken, second_target);
    end else if (engine_on && rst_n && !junk_inputs) begin
      execute(exe_issued, dec_issued);
      inject(exe_issued, dec_issued);
      decode(exe_issued, dec_issued);
      retire();
    end

    // fetch readiness for the next cycle
    if (fetch_hold) begin
      fetch0_ready <= 1'b0;
      fetch1_ready <= 1'b0;
    end else begin
      bit ready0;
      ready0 = ready_percent >= 100 || bench_random.chance(ready_percent);
      fetch0_ready <= ready0;
      fetch1_ready <= (ready0 || ready1_alone) && (ready1_percent >= 100 || bench_random.chance(ready1_percent));
    end
  end

  // fabric side: reset response and control outputs
  bit error_first_seen = 1'b0;

  always @(posedge hclk) begin
    if ($isunknown({hreadyout, hresp}) && hresetn && reset_acted) fail("unknown hreadyout or hresp");
    if (reset_acted && !hreadyout && !hresp) fail("hreadyout low outside an ERROR response");
    if (reset_acted && error_first_seen && !(hreadyout && hresp)) fail("ERROR response without its second cycle");
    if (reset_acted && !error_first_seen && hreadyout && hresp) fail("hresp high outside an ERROR response");
    error_first_seen = reset_acted && !hreadyout && hresp;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AHB-Lite master, one transfer at a time
  bit ahb_busy = 1'b0;
  bit bus_writes_in_run = 1'b0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    bit first_error;
    int waits;
    wait (!ahb_busy);
    ahb_busy = 1'b1;

    // address phase, driven away from the sampling edge
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    do @(posedge hclk); while (!hready);

    // data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    first_error = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      waits++;
      if (hresp) first_error = 1'b1;
    end
    error = hresp;
    read_data = hrdata;
    if (hresp && !first_error) fail($sformatf("ERROR response to %h without its first cycle", address));
    if (!hresp && first_error) fail($sformatf("OKAY response to %h after an ERROR first cycle", address));
    if (!hresp && waits > 0) fail($sformatf("OKAY response to %h after %0d wait states", address, waits));
    if (hresp && waits != 1) fail($sformatf("ERROR response to %h not two cycles long", address));
    if (trace) $display("ahb %0d %s %h data %h %s", cycle, write ? "write" : "read", address, write ? data : hrdata, error ? "ERROR" : "OKAY");
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
    logic [31:0] read_data;
    bit error;
    ahb_transfer(1'b1, address, data, size, read_data, error);
    if (error != expect_error) fail($sformatf("write %h to %h gave %s", data, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, size, data, error);
    if (error) fail($sformatf("read of %h gave ERROR", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // fabric reset with a transfer in the first cycle after it ends
  task automatic fabric_reset(int cycles, logic [11:0] address, logic [31:0] data);
    bit refused;
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    repeat (cycles - 1) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB slave not idle OKAY during its reset");
    end

    // release with an address phase in the same cycle
    @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
    end
    refused = hresp;
    if (refused && address != REG_CTRL && address != REG_BIST_CTRL) fail("first write after the fabric reset gave ERROR");
    ahb_busy = 1'b0;

    // The slave takes the core as in reset until the core's state has crossed after the release, so a write
    // behind clk in the first cycles may be refused. It must then not have been performed.
    if (refused) begin
      if (address == REG_CTRL) ahb_expect(REG_CTRL, CTRL_RESET);
      ahb_write(address, data);
    end
    ahb_expect(address, data);
  endtask

  // program start
  task automatic start_program(program_model program_code);
    code = program_code;
  endtask

  task automatic restart();
    @(negedge clk);
    restart_request = 1'b1;
    engine_on = 1'b1;
    @(negedge clk);
  endtask

  task automatic reset_both();
    @(negedge clk);
    core_reset_cycles = CORE_RESET_MIN;
    engine_on = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_MIN + 1) @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(12);
  endtask

  task automatic core_reset_alone(int cycles);
    @(negedge clk);
    engine_on = 1'b1;
    core_reset_cycles = cycles;
    restart_on_release = 1'b1;
    @(negedge clk);
    wait (rst_n == 1'b1);
    wait_cycles(2);
  endtask

  // bist over the bus
  task automatic run_bist(logic [31:0] expected_fail, output int register_cycles);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    longint span;
    ahb_write(REG_BIST_CTRL, 32'h1);
    start = cycle;
    if (bus_writes_in_run) begin
      // a second start and a control write while the run is busy
      wait_cycles(200);
      ahb_write(REG_BIST_CTRL, 32'h1);
      ahb_write(REG_CTRL, CTRL_RESET);
    end
    forever begin
      wait_cycles(12);
      ahb_read(REG_BIST_STATUS, status);
      if (status[STATUS_DONE]) break;
      if (!status[STATUS_BUSY]) fail($sformatf("BIST status %h neither busy nor done during a run", status));
      if (status[STATUS_FAIL]) fail("BIST status fail bit set before done");
      if (cycle - start > 40000) begin
        fail("BIST did not finish in 40000 cycles");
        return;
      end
    end
    span = cycle - start;
    if (span < BIST_MIN_CYCLES) fail($sformatf("BIST reported done %0d cycles after its start", span));
    if (status[STATUS_BUSY]) fail("BIST status busy together with done");
    if (status[STATUS_FAIL] != (expected_fail != 0)) fail($sformatf("BIST status fail bit %0d", status[STATUS_FAIL]));
    ahb_expect(REG_BIST_FAIL, expected_fail);
    ahb_read(REG_BIST_CYCLES, data);
    register_cycles = int'(data);
    if (data[31:16] != 16'd0) fail($sformatf("BIST_CYCLES upper bits %h", data));
    if (register_cycles < BIST_MIN_CYCLES || register_cycles > BIST_MAX_CYCLES || register_cycles > span) begin
      fail($sformatf("BIST_CYCLES %0d against %0d cycles seen from start to done", register_cycles, span));
    end
    if (span - register_cycles > 96) fail($sformatf("BIST_CYCLES %0d but the run took %0d cycles from the start write", register_cycles, span));
    note($sformatf("BIST run: %0d cycles by register, %0d from the start write to done seen", register_cycles, span));
  endtask

  // stop the core side, run bist with junk on the core ports, and restart
  task automatic bist_in_traffic(logic [31:0] expected_fail, output int register_cycles);
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    fork
      run_bist(expected_fail, register_cycles);
      begin
        wait_cycles(40);
        quiet_expected = 1'b1;
        junk_inputs = 1'b1;
        wait_cycles(1000);
        junk_inputs = 1'b0;
      end
    join
    clear_faults();
    wait_cycles(4);
    quiet_expected = 1'b0;
    restart();
    cold_expected = 1'b1;
  endtask

  function automatic void clear_faults();
    fault_256x64 = 1'b0;
    fault_256x34 = 1'b0;
    fault_64x64 = 1'b0;
    fault_256x64_low = 1'b0;
    fault_256x34_low = 1'b0;
    fault_64x64_low = 1'b0;
    fault_bit = 11;
  endfunction

  function automatic void set_window(longint from, longint length);
    window_start = from;
    window_end = from + length;
    window_blocks = 0;
    window_redirects = 0;
  endfunction

  task automatic settle();
    wait_cycles(40);
  endtask

  // hclk edges moved later against clk by a fraction of a clk period, with the bus held and idle
  task automatic shift_hclk(real fraction);
    @(negedge hclk);
    hclk_stretch = fraction * period_ns;
    repeat (2) @(posedge hclk);
    note($sformatf("hclk edges moved %0.2f clk periods later", fraction));
  endtask

  task automatic shift_hclk_idle(real fraction);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    shift_hclk(fraction);
    ahb_busy = 1'b0;
  endtask

  // results of the last completed run, as the registers must show them
  logic [31:0] last_fail = '0;
  logic [31:0] last_cycles = '0;

  task automatic read_results(output logic [31:0] status, output logic [31:0] fail_bits, output logic [31:0] cycles_read);
    // the core reset state must have crossed back first
    for (int i = 0; i < 20; i++) begin
      ahb_read(REG_BIST_STATUS, status);
      if (!status[STATUS_CORE_RESET]) break;
    end
    if (status[STATUS_CORE_RESET]) fail("BIST_STATUS core reset bit still set 20 reads after the release");
    ahb_read(REG_BIST_FAIL, fail_bits);
    ahb_read(REG_BIST_CYCLES, cycles_read);
  endtask

  task automatic complete_run(bit faulty);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] cycles_read;
    longint start;
    fault_64x64 = faulty;
    ahb_write(REG_BIST_CTRL, 32'h1);
    start = cycle;
    do begin
      wait_cycles(12);
      ahb_read(REG_BIST_STATUS, status);
      if (cycle - start > BIST_MAX_CYCLES + 400) begin
        fail("BIST run did not complete");
        return;
      end
    end while (!status[STATUS_DONE]);
    fault_64x64 = 1'b0;
    read_results(status, fail_bits, cycles_read);
    if (fail_bits != (faulty ? FAIL_FTQ : 32'h0)) fail($sformatf("BIST_FAIL %h after a completed run", fail_bits));
    if (cycles_read < BIST_MIN_CYCLES || cycles_read > BIST_MAX_CYCLES) fail($sformatf("BIST_CYCLES %0d after a completed run", cycles_read));
    last_fail = fail_bits;
    last_cycles = cycles_read;
  endtask

  // The registers after a core reset: done with the results of the run just made, or no done with those of the
  // last completed run. Either way no run follows.
  task automatic check_results_after_reset(string label, bit done_allowed, logic [31:0] run_fail, logic [31:0] run_cycles,
                                           output bit done);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] cycles_read;
    logic [31:0] expected_fail;
    logic [31:0] expected_cycles;
    read_results(status, fail_bits, cycles_read);
    done = status[STATUS_DONE];
    expected_fail = done ? run_fail : last_fail;
    expected_cycles = done ? run_cycles : last_cycles;
    if (done && !done_allowed) fail($sformatf("%s: done set, BIST_STATUS %h", label, status));
    if (status != {29'd0, expected_fail != 0, done, 1'b0}) begin
      fail($sformatf("%s: BIST_STATUS %h, BIST_FAIL %h, BIST_CYCLES %0d", label, status, fail_bits, cycles_read));
    end
    if (fail_bits != expected_fail || cycles_read != expected_cycles) begin
      fail($sformatf("%s: done %0d with BIST_FAIL %h and BIST_CYCLES %0d, expected %h and %0d", label, done, fail_bits,
                     cycles_read, expected_fail, expected_cycles));
    end
    wait_cycles(200);
    ahb_expect(REG_BIST_STATUS, status);
    if (done) begin
      last_fail = run_fail;
      last_cycles = run_cycles;
    end
  endtask

  // A core reset whose first low cycle is the after-th cycle after the last cycle of a run. A block held on fetch0
  // marks the run's second cycle, the first with the fetch valids low, and the run lasts BIST_CYCLES of the last
  // completed one.
  task automatic reset_after_run(int after, int low_cycles, bit faulty);
    string label;
    longint run_first;
    longint run_last;
    logic [31:0] run_cycles;
    bit done;
    label = $sformatf("rst_n low for %0d cycles, starting %0d after the last cycle of a run", low_cycles, after);
    run_cycles = last_cycles;
    fetch_hold = 1'b1;
    restart();
    wait_cycles(20);
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    if (!fetch0_valid) fail("bench: no block held on fetch0 before the BIST start");
    fault_64x64 = faulty;
    ahb_write(REG_BIST_CTRL, 32'h1);
    run_first = cycle;
    while (fetch0_valid) begin
      @(negedge clk);
      if (cycle > run_first + 100) begin
        fail("fetch0_valid did not fall after a BIST start");
        return;
      end
    end
    run_first = cycle;
    run_last = run_first + longint'(run_cycles) - 1;
    if (cycle > run_last + after - 2) fail("bench: core reset scheduled in the past");
    while (cycle < run_last + after - 2) @(negedge clk);
    core_reset_cycles = low_cycles;
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    fault_64x64 = 1'b0;
    fetch_hold = 1'b0;
    wait_cycles(8);
    check_results_after_reset(label, after >= 0, faulty ? FAIL_FTQ : 32'h0, run_cycles, done);
    if (done) note($sformatf("%s: done with the run's results", label));
    else note($sformatf("%s: no done, the results of the run before", label));
  endtask

  // core resets from just before to just after the last cycle of a run, the run with and without a fault
  task automatic reset_after_run_sweep();
    for (int after = -1; after <= 4; after++) reset_after_run(after, CORE_RESET_MIN + (after + 1) % 5, after % 2 != 0);
  endtask

  // BIST_STATUS read back to back while rst_n falls, with a start written at position, or none when position is
  // negative. rst_n falls at the same point of every train.
  task automatic train_across_reset(int position, int reads, output int start_index);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    train_length = 0;
    start_index = -1;
    for (int i = 0; i < reads; i++) begin
      if (i == position) begin
        start_index = train_length;
        train_add(1'b1, REG_BIST_CTRL, 32'h1);
      end
      train_add(1'b0, REG_BIST_STATUS, 32'h0);
    end
    @(negedge hclk);
    fork
      ahb_train();
      begin
        repeat (2) @(posedge hclk);
        @(negedge clk);
        core_reset_cycles = CORE_RESET_MIN + 4;
      end
    join
    ahb_busy = 1'b0;
  endtask

  // A start written after done was set, as BIST_STATUS[3] rises after rst_n falls. A refused start leaves done and
  // the results. An accepted one is aborted by the reset, so done and busy read clear afterwards, and no run follows.
  task automatic start_as_reset_rises(int position, output bit refused);
    string label;
    int start_index;
    logic [31:0] status;
    bit done;
    ahb_read(REG_BIST_STATUS, status);
    if (!status[STATUS_DONE]) complete_run(1'b0);
    train_across_reset(position, 12, start_index);
    refused = train_error[start_index];
    label = $sformatf("BIST start with its address phase %0d hclk cycles into a train across the fall of rst_n", position);
    if (refused) label = {label, " (ERROR)"};
    else label = {label, " (OKAY)"};
    if (train_read[start_index - 1][STATUS_CORE_RESET] != refused) begin
      fail($sformatf("%s, but BIST_STATUS read %h in its address phase", label, train_read[start_index - 1]));
    end
    wait (rst_n == 1'b1);
    wait_cycles(8);
    check_results_after_reset(label, refused, last_fail, last_cycles, done);
    if (refused && !done) fail($sformatf("%s: done clear afterwards", label));
    note($sformatf("%s: BIST_STATUS read %h, %h and %h around it, done %0d afterwards", label, train_read[start_index - 1],
                   train_read[start_index + 1], train_read[start_index + 2], done));
  endtask

  // starts from the cycle before the edge at which the core reset state is first read set, up to the first one
  // refused
  task automatic start_as_reset_rises_sweep();
    int start_index;
    int rise;
    bit refused;
    train_across_reset(-1, 12, start_index);
    rise = -1;
    for (int i = 0; i < train_length; i++) begin
      if (rise < 0 && train_read[i][STATUS_CORE_RESET]) rise = i;
    end
    wait (rst_n == 1'b1);
    wait_cycles(40);
    if (rise < 3) begin
      fail($sformatf("bench: BIST_STATUS core reset bit read set at read %0d of a train across the fall of rst_n", rise));
      return;
    end
    for (int position = rise - 1; position <= rise + 2; position++) begin
      start_as_reset_rises(position, refused);
      if (refused) begin
        if (position < rise) fail($sformatf("BIST start refused at position %0d, the core reset bit first read set at %0d", position, rise));
        return;
      end
    end
    fail("BIST start never refused across the rise of the core reset bit");
  endtask

  // runs
  task automatic test_workload();
    start_program(workload_program(seed));
    restart();
    wait_cycles(2500);
    set_window(cycle + 1, 3000);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("FIGURE blocks_per_cycle %0.3f", real'(window_blocks) / 3000.0);
    note($sformatf("window: %0d blocks in 3000 cycles, %0d redirects", window_blocks, window_redirects));
    if (window_blocks == 0) fail("no blocks in the measuring window");
    if (window_redirects != 0) fail($sformatf("%0d redirects in the measuring window after training", window_redirects));
  endtask

  task automatic test_redirect();
    start_program(random_program(seed));
    spurious_decode_percent = 5;
    restart();
    wait_cycles(3000);
    spurious_percent = 2;
    wait_cycles(2000);
    spurious_percent = 0;
    settle();
    $display("FIGURE redirect_cycles %0d", worst_exe_latency);
    note($sformatf("worst decode redirect to fetch request: %0d cycles", worst_dec_latency));
    if (worst_exe_latency < REDIRECT_CYCLES) fail("no execute redirect measured");
    if (worst_dec_latency > REDIRECT_LIMIT) fail($sformatf("decode redirect to fetch request took %0d cycles", worst_dec_latency));
  endtask

  function automatic void tables_cleared();
    phantoms = 0;
    implausible = 0;
    phantom_limit = 0;
    implausible_limit = 0;
  endfunction

  task automatic test_bist();
    int register_cycles;
    start_program(random_program(seed));
    restart();
    wait_cycles(400);
    bus_writes_in_run = 1'b1;
    bist_in_traffic(32'h0, register_cycles);
    bus_writes_in_run = 1'b0;
    tables_cleared();
    wait_cycles(600);
    $display("FIGURE bist_cycles %0d", register_cycles);
  endtask

  task automatic test_bist_twice();
    int first_cycles;
    int second_cycles;
    int third_cycles;
    logic [31:0] status;
    start_program(random_program(seed));
    bist_start_during_ack();
    run_bist(32'h0, first_cycles);

    // second run at once, with one stuck bit in every queue macro
    fault_64x64 = 1'b1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_read(REG_BIST_STATUS, status);
    if (status[STATUS_DONE] || !status[STATUS_BUSY]) fail($sformatf("BIST status %h straight after a second start", status));
    wait_cycles(1000);
    ahb_expect(REG_BIST_STATUS, 32'h1);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_BIST_CYCLES, first_cycles);
    run_bist_wait(FAIL_FTQ, second_cycles);
    fault_64x64 = 1'b0;
    if (second_cycles < BIST_MIN_CYCLES || second_cycles > BIST_MAX_CYCLES) fail($sformatf("second BIST_CYCLES %0d", second_cycles));

    // each reset alone after a completed run must not start another
    tables_cleared();
    restart();
    cold_expected = 1'b1;
    wait_cycles(300);
    core_reset_alone(CORE_RESET_MIN);
    wait_cycles(800);
    ahb_read(REG_BIST_STATUS, status);
    if (status != 32'h6) fail($sformatf("BIST status %h after the core reset alone", status));
    ahb_expect(REG_BIST_FAIL, FAIL_FTQ);
    ahb_expect(REG_BIST_CYCLES, second_cycles);
    fabric_reset(FABRIC_RESET_MIN, REG_CTRL, 32'h0000000B);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_BIST_CYCLES, 32'h0);
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(800);
    ahb_expect(REG_BIST_STATUS, 32'h0);

    // third run in traffic, an even bit stuck at 0 in every table macro
    fault_256x64 = 1'b1;
    fault_256x64_low = 1'b1;
    fault_256x34 = 1'b1;
    fault_256x34_low = 1'b1;
    bist_in_traffic(FAIL_BTB | FAIL_TAT | FAIL_TAGE, third_cycles);
    tables_cleared();
    wait_cycles(400);

    // core resets around the end of a run, at two hclk phases
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    core_reset_cycles = CORE_RESET_MIN;
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    ahb_read(REG_BIST_FAIL, last_fail);
    ahb_read(REG_BIST_CYCLES, last_cycles);
    reset_after_run_sweep();
    shift_hclk_idle(0.5);
    reset_after_run_sweep();
    $display("FIGURE bist_cycles %0d", second_cycles);
  endtask

  // a run already started over the bus: poll to done and check its result
  task automatic run_bist_wait(logic [31:0] expected_fail, output int register_cycles);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      wait_cycles(12);
      ahb_read(REG_BIST_STATUS, status);
      if (status[STATUS_DONE]) break;
      if (cycle - start > 40000) begin
        fail("second BIST did not finish in 40000 cycles");
        return;
      end
    end
    if (!status[STATUS_FAIL]) fail("second BIST with a planted fault reports no failure");
    ahb_expect(REG_BIST_FAIL, expected_fail);
    ahb_read(REG_BIST_CYCLES, data);
    register_cycles = int'(data);
  endtask

  // Back-to-back reads of BIST_STATUS across a core reset, one data phase at every hclk edge. The
  // core side holds its reset state for seven clk cycles after rst_n is first sampled high, and the
  // synchronizer and the read add two to three hclk cycles, so bit 3 reads clear 6 to 7 hclk periods
  // after the release. This check is looser (5.5 to 8), and measure_core_reset holds the window.
  task automatic watch_core_reset(int edges);
    realtime hclk_ns;
    realtime first_clear;
    bit seen_set;
    hclk_ns = 2.0 * period_ns;
    first_clear = 0;
    seen_set = 1'b0;
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_BIST_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    repeat (edges) begin
      @(posedge hclk);
      if (hrdata[STATUS_CORE_RESET]) seen_set = 1'b1;
      if (seen_set && !hrdata[STATUS_CORE_RESET] && first_clear == 0) first_clear = $realtime;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    ahb_busy = 1'b0;
    if (!seen_set || first_clear == 0 || first_clear < release_ns) begin
      fail("BIST_STATUS core reset bit not seen set and then clear across a core reset");
    end else begin
      note($sformatf("BIST_STATUS core reset bit first read clear %0.2f hclk periods after the release",
                     (first_clear - release_ns) / hclk_ns));
      if (first_clear < release_ns + 7.0 * period_ns + 2.0 * hclk_ns) begin
        fail($sformatf("BIST_STATUS core reset bit read clear %0.2f hclk periods after the release",
                       (first_clear - release_ns) / hclk_ns));
      end
      if (first_clear > release_ns + 8.0 * hclk_ns) begin
        fail($sformatf("BIST_STATUS core reset bit still set %0.2f hclk periods after the release",
                       (first_clear - release_ns) / hclk_ns));
      end
    end
  endtask

  // pipelined AHB-Lite master, each address phase offered in the data phase of the one before
  localparam int TRAIN_MAX = 32;
  int train_length = 0;
  bit train_write[TRAIN_MAX];
  logic [11:0] train_address[TRAIN_MAX];
  logic [31:0] train_data[TRAIN_MAX];
  bit train_error[TRAIN_MAX];
  logic [31:0] train_read[TRAIN_MAX];
  realtime train_taken_ns[TRAIN_MAX];
  realtime train_end_ns[TRAIN_MAX];

  function automatic void train_add(bit write, logic [11:0] address, logic [31:0] data);
    train_write[train_length] = write;
    train_address[train_length] = address;
    train_data[train_length] = data;
    train_length++;
  endfunction

  // starts at a falling edge of hclk with the bus held
  task automatic ahb_train();
    int next;
    int active;
    int waits;
    next = 0;
    active = -1;
    waits = 0;
    forever begin
      if (next < train_length) begin
        hsel = 1'b1;
        haddr = train_address[next];
        htrans = 2'b10;
        hwrite = train_write[next];
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (active < 0 && next >= train_length) break;
      @(posedge hclk);
      if (active >= 0) begin
        if (hreadyout) begin
          train_error[active] = hresp;
          train_read[active] = hrdata;
          train_end_ns[active] = $realtime;
          if (!hresp && waits > 0) fail($sformatf("OKAY response to %h after %0d wait states", train_address[active], waits));
          if (hresp && waits != 1) fail($sformatf("ERROR response to %h not two cycles long", train_address[active]));
          active = -1;
        end else begin
          waits++;
        end
      end
      if (hready && next < train_length) begin
        active = next;
        train_taken_ns[next] = $realtime;
        next++;
        waits = 0;
      end
      @(negedge hclk);
      if (active >= 0) hwdata = train_write[active] ? train_data[active] : 32'h0;
    end
  endtask

  // Windows of BIST_STATUS[3] in hclk cycles, from an edge of rst_n at the port to the end of the data phase of
  // the first read that shows the change. clk first samples the new level one clk cycle after the edge, which is
  // half an hclk cycle at the 2:1 ratio, and the flag stays set for seven clk cycles after that, so it changes
  // 0.5 hclk after rst_n falls and 4 hclk after it rises. The synchronizer's first flop takes it 0 to 1 hclk
  // later, the second one hclk after that, and the read ends one hclk later again: 2.5 to 3.5 after the fall and
  // 6 to 7 after the rise.
  localparam real CORE_RESET_SET_EARLIEST = 2.5;
  localparam real CORE_RESET_SET_LATEST = 3.5;
  localparam real CORE_RESET_CLEAR_EARLIEST = 6.0;
  localparam real CORE_RESET_CLEAR_LATEST = 7.0;

  // after hresetn alone the synchronizer's two flops hold "core in reset" for two hclk cycles
  localparam int FABRIC_RESET_REFUSED_CYCLES = 2;

  // BIST_STATUS read at every hclk edge across a core reset alone, shifted by one clk cycle with phase
  task automatic measure_core_reset(int phase);
    realtime hclk_ns;
    realtime fall_ns;
    real set_hclk;
    real clear_hclk;
    int set_index;
    int clear_index;
    hclk_ns = 2.0 * period_ns;
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    train_length = 0;
    repeat (24) train_add(1'b0, REG_BIST_STATUS, 32'h0);
    @(negedge hclk);
    fork
      ahb_train();
      begin
        repeat (phase + 1) @(negedge clk);
        core_reset_cycles = CORE_RESET_MIN;
        wait (rst_n == 1'b0);
        fall_ns = $realtime;
      end
    join
    ahb_busy = 1'b0;

    set_index = -1;
    clear_index = -1;
    for (int i = 0; i < train_length; i++) begin
      if (set_index < 0 && train_read[i][STATUS_CORE_RESET]) set_index = i;
      if (set_index >= 0 && clear_index < 0 && !train_read[i][STATUS_CORE_RESET]) clear_index = i;
    end
    if (set_index < 0 || clear_index < 0 || train_end_ns[set_index] < fall_ns) begin
      fail("BIST_STATUS core reset bit not seen set and then clear across a core reset");
      return;
    end
    set_hclk = (train_end_ns[set_index] - fall_ns) / hclk_ns;
    clear_hclk = (train_end_ns[clear_index] - release_ns) / hclk_ns;
    note($sformatf("BIST_STATUS core reset bit read set %0.2f hclk cycles after rst_n fell and clear %0.2f after it rose",
                   set_hclk, clear_hclk));
    if (set_hclk < CORE_RESET_SET_EARLIEST || set_hclk > CORE_RESET_SET_LATEST) begin
      fail($sformatf("BIST_STATUS core reset bit read set %0.2f hclk cycles after rst_n fell", set_hclk));
    end
    if (clear_hclk < CORE_RESET_CLEAR_EARLIEST || clear_hclk > CORE_RESET_CLEAR_LATEST) begin
      fail($sformatf("BIST_STATUS core reset bit read clear %0.2f hclk cycles after rst_n rose", clear_hclk));
    end
  endtask

  // A start that got OKAY must lead to done, or firmware that polls for done waits forever.
  task automatic expect_completed_run(string label);
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      wait_cycles(12);
      ahb_read(REG_BIST_STATUS, status);
      if (status[STATUS_DONE]) break;
      if (!status[STATUS_BUSY]) begin
        fail($sformatf("%s got OKAY, then BIST_STATUS read %h, neither busy nor done, so done never rises", label, status));
        return;
      end
      if (cycle - start > BIST_MAX_CYCLES + 400) begin
        fail($sformatf("%s got OKAY, and done did not rise within %0d cycles", label, BIST_MAX_CYCLES + 400));
        return;
      end
    end
    if (status != 32'h2) fail($sformatf("%s: BIST_STATUS %h when done rose", label, status));
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_read(REG_BIST_CYCLES, data);
    if (data < BIST_MIN_CYCLES || data > BIST_MAX_CYCLES) fail($sformatf("%s: BIST_CYCLES %0d", label, data));
    note($sformatf("%s got OKAY and completed, BIST_CYCLES %0d", label, data));
  endtask

  // A refused start must not have been performed, and no run follows it.
  task automatic expect_no_run(string label, logic [31:0] first_status);
    logic [31:0] status;
    status = first_status;
    for (int i = 0; i < 16 && status[STATUS_CORE_RESET]; i++) begin
      if (status[STATUS_BUSY] || status[STATUS_DONE]) break;
      ahb_read(REG_BIST_STATUS, status);
    end
    if (status != 32'h0) fail($sformatf("%s got ERROR, then BIST_STATUS read %h", label, status));
  endtask

  // One fabric reset, after rst_n (released first, while the core's reset state is still set) or alone, and one
  // BIST start in the offset-th hclk cycle after hresetn rises. Back to back, every cycle before the start reads
  // BIST_STATUS and a read follows the start at once, so the refusal can be checked against the bit it saw.
  task automatic start_after_reset(bit with_core, bit pipelined, int offset, output bit last);
    string label;
    realtime hclk_ns;
    int start_index;
    bit refused;
    logic [31:0] status;
    hclk_ns = 2.0 * period_ns;
    label = $sformatf("BIST start in hclk cycle %0d after hresetn", offset);
    if (with_core) label = {label, " (rst_n released first"};
    else label = {label, " (hresetn alone"};
    if (pipelined) label = {label, ", back to back)"};
    else label = {label, ", single transfer)"};
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    train_length = 0;
    if (pipelined) repeat (offset) train_add(1'b0, REG_BIST_STATUS, 32'h0);
    start_index = train_length;
    train_add(1'b1, REG_BIST_CTRL, 32'h1);
    if (pipelined) train_add(1'b0, REG_BIST_STATUS, 32'h0);

    // rst_n stays low past the end of hresetn's minimum, so that hresetn is released after it, and the two
    // variants release it on either clk edge of an hclk cycle
    @(posedge hclk);
    repeat (1 + int'(pipelined)) @(negedge clk);
    if (with_core) core_reset_cycles = CORE_RESET_MIN + 4;
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    repeat (FABRIC_RESET_MIN) @(negedge hclk);
    if (with_core) begin
      if (rst_n) fail("bench: rst_n released before hresetn's minimum");
      wait (rst_n == 1'b1);
      @(negedge hclk);
    end
    hresetn = 1'b1;
    if (!pipelined) repeat (offset) @(negedge hclk);
    ahb_train();
    ahb_busy = 1'b0;

    refused = train_error[start_index];
    for (int i = 0; i < train_length; i++) begin
      if (train_write[i]) continue;
      if (with_core && train_end_ns[i] >= release_ns + CORE_RESET_CLEAR_LATEST * hclk_ns && train_read[i][STATUS_CORE_RESET]) begin
        fail($sformatf("%s: BIST_STATUS %h read %0.2f hclk cycles after rst_n rose", label, train_read[i],
                       (train_end_ns[i] - release_ns) / hclk_ns));
      end
    end
    if (pipelined && offset > 0 && train_read[start_index - 1][STATUS_CORE_RESET] != refused) begin
      fail($sformatf("%s got %s, but BIST_STATUS read %h in its address phase", label, refused ? "ERROR" : "OKAY",
                     train_read[start_index - 1]));
    end

    // can a later start still be refused
    if (with_core) last = train_taken_ns[start_index] >= release_ns + CORE_RESET_CLEAR_LATEST * hclk_ns;
    else last = offset >= FABRIC_RESET_REFUSED_CYCLES;
    if (last && refused) fail($sformatf("%s got ERROR after the core's reset state had crossed", label));

    if (pipelined) status = train_read[start_index + 1];
    else ahb_read(REG_BIST_STATUS, status);
    if (refused) begin
      expect_no_run(label, status);
    end else begin
      if (!status[STATUS_BUSY]) begin
        fail($sformatf("%s got OKAY, then BIST_STATUS read %h, neither busy nor done, so done never rises", label, status));
        return;
      end
      expect_completed_run(label);
    end
  endtask

  task automatic start_after_reset_sweep(bit with_core, bit pipelined);
    bit last;
    for (int offset = 0; offset < 16; offset++) begin
      start_after_reset(with_core, pipelined, offset, last);
      if (last) return;
    end
    fail("bench: BIST start offsets did not reach the end of the refusal window");
  endtask

  // BIST_STATUS read back to back, one data phase ending at every hclk edge, until a read shows done or, with
  // stop_after above 0, until that many reads. Starts at a falling edge of hclk with the bus held and returns at the
  // falling edge after the last read, with the read behind it still in its data phase.
  task automatic poll_until_done(string label, logic [31:0] busy_status, int stop_after, output logic [31:0] status,
                                 output realtime seen_ns, output int reads);
    longint first_cycle;
    hsel = 1'b1;
    haddr = REG_BIST_STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    first_cycle = cycle;
    reads = 0;
    forever begin
      @(posedge hclk);
      status = hrdata;
      reads++;
      if (!hreadyout || hresp) fail($sformatf("%s: BIST_STATUS read not OKAY in one cycle", label));
      if (status[STATUS_DONE] || reads == stop_after) break;
      if (status != busy_status) begin
        fail($sformatf("%s: BIST_STATUS read %h during the run, expected %h", label, status, busy_status));
        break;
      end
      if (cycle - first_cycle > BIST_MAX_CYCLES + 400) begin
        fail($sformatf("%s: done did not rise within %0d cycles", label, BIST_MAX_CYCLES + 400));
        break;
      end
    end
    seen_ns = $realtime;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  function automatic void check_run_results(string label, logic [31:0] fail_bits, logic [31:0] cycles_read,
                                            logic [31:0] expected_fail, longint span);
    if (fail_bits != expected_fail) fail($sformatf("%s: BIST_FAIL %h, expected %h", label, fail_bits, expected_fail));
    if (cycles_read < BIST_MIN_CYCLES || cycles_read > BIST_MAX_CYCLES || cycles_read > span) begin
      fail($sformatf("%s: BIST_CYCLES %0d against %0d cycles from the start write to done seen", label, cycles_read, span));
    end
    if (span - cycles_read > 96) begin
      fail($sformatf("%s: BIST_CYCLES %0d but the run took %0d cycles from the start write", label, cycles_read, span));
    end
    note($sformatf("%s: BIST_FAIL %h, BIST_CYCLES %0d, %0d cycles from the start write to done seen", label, fail_bits,
                   cycles_read, span));
  endfunction

  // Each start is written in the offset-th hclk cycle after the read that saw the last run's done, offset 0 being
  // the first cycle in which a master can act on that read, and acts at the end of its data phase, two cycles after
  // that read plus the offset. The request crosses to clk in two to three clk cycles, the acknowledge falls one clk
  // cycle later and crosses back in two to three hclk cycles, so the synchronized acknowledge can fall as late as the
  // fourth cycle after the read. Offsets 0 to 2 land in that window and 3 to 5 are margin.
  //
  // In simulation the synchronizers take their shorter latency, so offset 0 lands on the very edge at which the
  // synchronized acknowledge falls and no start after a read that saw done is ever held. Offsets -2 and -1 are
  // written without that read, timed from an earlier run of the same length, and land one and two cycles after
  // done is set, where the hold keeps the request low. A run started by a held start is longer, so no negative
  // offset is timed from one. The planted fault is on in every other run, so that no run passes on the results of
  // the one before.
  task automatic bist_start_during_ack();
    int offsets[$] = '{0, -2, 1, -1, 2, 3, 4, 5};
    logic [31:0] status;
    logic [31:0] expected_fail;
    logic [31:0] previous_fail;
    logic [31:0] busy_status;
    string label;
    string previous_label;
    realtime start_ns;
    realtime seen_ns;
    longint span;
    longint previous_span;
    int offset;
    int stop_after;
    int reads;
    int done_reads;
    ahb_read(REG_BIST_FAIL, previous_fail);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    @(negedge hclk);
    offset = 0;
    done_reads = 0;
    for (int run = 0; run <= offsets.size(); run++) begin
      if (run > 0) offset = offsets[run - 1];
      if (run == 0) label = "BIST start ahead of the offsets";
      else if (offset >= 0) label = $sformatf("BIST start %0d hclk cycles after done was seen", offset);
      else label = $sformatf("BIST start at offset %0d, before done could be seen", offset);
      if (offset > 0) repeat (offset) @(negedge hclk);
      fault_64x64 = run % 2 == 1 && run < offsets.size();
      expected_fail = fault_64x64 ? FAIL_FTQ : 32'h0;
      busy_status = previous_fail != 0 ? 32'h5 : 32'h1;

      // start, then status and the last run's results, back to back
      train_length = 0;
      train_add(1'b1, REG_BIST_CTRL, 32'h1);
      train_add(1'b0, REG_BIST_STATUS, 32'h0);
      train_add(1'b0, REG_BIST_FAIL, 32'h0);
      train_add(1'b0, REG_BIST_CYCLES, 32'h0);
      ahb_train();
      start_ns = train_end_ns[0];
      for (int i = 0; i < train_length; i++) begin
        if (train_error[i]) fail($sformatf("%s: transfer to %h gave ERROR", label, train_address[i]));
      end
      if (train_read[1] != busy_status) begin
        fail($sformatf("%s: BIST_STATUS read %h straight after the start, expected %h", label, train_read[1], busy_status));
      end
      if (run > 0) check_run_results(previous_label, train_read[2], train_read[3], previous_fail, previous_span);

      // a negative offset stops short of the read that would see done
      stop_after = 0;
      if (run < offsets.size() && offsets[run] < 0) begin
        if (done_reads == 0) fail("bench: negative start offset with no run measured before");
        stop_after = done_reads + offsets[run];
      end
      poll_until_done(label, busy_status, stop_after, status, seen_ns, reads);
      if (stop_after > 0) begin
        if (status[STATUS_DONE]) fail($sformatf("%s: done seen after %0d reads, earlier than in the run measured", label, reads));
        seen_ns += -offsets[run] * 2.0 * period_ns;
      end else begin
        if (offset >= 0) done_reads = reads;
        if (status != (expected_fail != 0 ? 32'h6 : 32'h2)) begin
          fail($sformatf("%s: BIST_STATUS %h when done rose", label, status));
        end
      end
      span = longint'((seen_ns - start_ns) / period_ns);
      previous_label = label;
      previous_fail = expected_fail;
      previous_span = span;
    end

    // results of the last run
    train_length = 0;
    train_add(1'b0, REG_BIST_FAIL, 32'h0);
    train_add(1'b0, REG_BIST_CYCLES, 32'h0);
    ahb_train();
    ahb_busy = 1'b0;
    check_run_results(previous_label, train_read[0], train_read[1], previous_fail, previous_span);
    fault_64x64 = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    start_program(random_program(seed));
    restart();
    ready_percent = 80;
    wait_cycles(800);

    // core reset alone, in traffic, with junk on the core inputs and bus accesses meanwhile
    @(negedge clk);
    junk_inputs = 1'b1;
    core_reset_cycles = 90;
    restart_on_release = 1'b1;
    fork
      begin
        repeat (8) @(posedge hclk);
        ahb_expect(REG_BIST_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET);
        ahb_write(REG_CTRL, 32'h3, 1'b1);
        ahb_write(REG_BIST_CTRL, 32'h1, 1'b1);
        ahb_write(12'h040, 32'h1);
        ahb_expect(REG_CTRL, CTRL_RESET);
        ahb_expect(REG_ID, ID_VALUE);
      end
      begin
        wait_cycles(80);
        junk_inputs = 1'b0;
      end
    join
    wait (rst_n == 1'b1);
    wait_cycles(40);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(600);

    // fabric reset alone, in traffic, with a write in its first cycle after release
    fabric_reset(6, REG_CTRL, 32'h0000000B);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    wait_cycles(300);
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(600);

    // core reset during a run aborts it
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(40);
    quiet_expected = 1'b1;
    wait_cycles(1000);
    core_reset_alone(CORE_RESET_MIN + 4);
    quiet_expected = 1'b0;
    phantom_limit = 100000;
    implausible_limit = 100000;
    wait_cycles(20);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_BIST_CYCLES, 32'h0);
    wait_cycles(600);

    // fabric reset during a run aborts it, and the predictor waits for a redirect
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(40);
    quiet_expected = 1'b1;
    wait_cycles(1000);
    fabric_reset(FABRIC_RESET_MIN, REG_CTRL, CTRL_RESET);
    wait_cycles(60);
    quiet_expected = 1'b0;
    restart();
    ahb_expect(REG_BIST_STATUS, 32'h0);
    wait_cycles(600);

    // both together, then the core reset alone again without bus traffic
    reset_both();
    restart();
    wait_cycles(400);
    core_reset_alone(CORE_RESET_MIN);
    wait_cycles(400);

    // the core reset state across a release, read at every hclk edge
    fork
      core_reset_alone(CORE_RESET_MIN);
      watch_core_reset(48);
    join
    wait_cycles(400);
    ahb_read(REG_BIST_STATUS, data);
    if (data != 0) fail($sformatf("BIST status %h after the resets", data));

    // BIST start in each of the first hclk cycles after the fabric reset
    @(negedge clk);
    engine_on = 1'b0;
    clear_core_state();
    measure_core_reset(0);
    measure_core_reset(1);
    start_after_reset_sweep(1'b1, 1'b0);
    start_after_reset_sweep(1'b1, 1'b1);
    start_after_reset_sweep(1'b0, 1'b0);
    start_after_reset_sweep(1'b0, 1'b1);

    // a start as the core reset state rises, at two hclk phases
    ahb_read(REG_BIST_FAIL, last_fail);
    ahb_read(REG_BIST_CYCLES, last_cycles);
    start_as_reset_rises_sweep();
    shift_hclk_idle(0.5);
    start_as_reset_rises_sweep();
    restart();
    wait_cycles(400);
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    start_program(random_program(seed));

    // reset values
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, CTRL_RESET);
    ahb_expect(REG_BIST_CTRL, 32'h0);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_BIST_CYCLES, 32'h0);

    // control register fields
    ahb_write(REG_CTRL, 32'hFFFFFFF0);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_write(REG_CTRL, 32'hFFFFFFFF);
    ahb_expect(REG_CTRL, CTRL_MASK);
    ahb_write(REG_CTRL, 32'h5);
    ahb_expect(REG_CTRL, 32'h5);
    ahb_write(REG_CTRL, 32'hA, 1'b0, 3'd0);
    ahb_expect(REG_CTRL, 32'hA);
    ahb_read(REG_CTRL, data, 3'd1);
    if (data != 32'hA) fail($sformatf("halfword read of CTRL gave %h", data));
    ahb_expect(REG_CTRL | 12'h2, 32'hA);
    ahb_write(REG_CTRL, CTRL_RESET);

    // read-only registers ignore writes
    ahb_write(REG_ID, 32'h12345678);
    ahb_write(REG_BIST_STATUS, 32'hF);
    ahb_write(REG_BIST_FAIL, 32'h3FFFFF);
    ahb_write(REG_BIST_CYCLES, 32'hFFFF);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_BIST_STATUS, 32'h0);
    ahb_expect(REG_BIST_FAIL, 32'h0);
    ahb_expect(REG_BIST_CYCLES, 32'h0);

    // unmapped offsets
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFFFFFF);
      ahb_expect(unmapped[i], 32'h0);
    end
    ahb_expect(REG_CTRL, CTRL_RESET);

    // idle transfers and transfers to another slave change nothing
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_CTRL;
    htrans = 2'b00;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    haddr = REG_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hwdata = 32'h1;
    @(negedge hclk);
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h2;
    @(posedge hclk);
    if (!hreadyout || hresp) fail("AHB slave answered a transfer that was not its own");
    ahb_busy = 1'b0;
    ahb_expect(REG_CTRL, CTRL_RESET);

    // address phase held by another slave's wait states
    ahb_busy = 1'b1;
    @(negedge hclk);
    hready_hold = 1'b1;
    hsel = 1'b1;
    haddr = REG_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    hwdata = 32'h3;
    repeat (2) @(negedge hclk);
    hready_hold = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h6;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
    end
    if (hresp) fail("write held by wait states gave ERROR");
    ahb_busy = 1'b0;
    ahb_expect(REG_CTRL, 32'h6);

    // pipelined write then read of the same register
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = REG_CTRL;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    haddr = REG_CTRL;
    hwrite = 1'b0;
    hwdata = 32'h9;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
    end
    if (hrdata != 32'h9) fail($sformatf("read straight after a write of CTRL gave %h", hrdata));
    ahb_busy = 1'b0;
    ahb_write(REG_CTRL, CTRL_RESET);

    // error responses while the core is in reset
    @(negedge clk);
    core_reset_cycles = 100;
    repeat (8) @(posedge hclk);
    ahb_expect(REG_BIST_STATUS, 32'h1 << STATUS_CORE_RESET);
    ahb_write(REG_CTRL, 32'h1, 1'b1);
    ahb_write(REG_BIST_CTRL, 32'h1, 1'b1);
    ahb_write(12'h024, 32'h1);
    ahb_write(REG_ID, 32'h1);
    ahb_expect(REG_CTRL, CTRL_RESET);
    wait (rst_n == 1'b1);
    wait_cycles(20);
    ahb_expect(REG_BIST_STATUS, 32'h0);

    // taken predictions disabled: every block runs to the end of its line
    restart();
    wait_cycles(600);
    ahb_write(REG_CTRL, 32'hE);
    wait_cycles(40);
    expect_sequential = 1'b1;
    wait_cycles(400);
    expect_sequential = 1'b0;
    ahb_write(REG_CTRL, CTRL_RESET);

    // pairing disabled: at most one block a cycle
    ahb_write(REG_CTRL, 32'hD);
    wait_cycles(40);
    set_window(cycle + 1, 400);
    wait_cycles(400);
    if (window_blocks > 410) fail($sformatf("%0d blocks in 400 cycles with two-ahead pairing disabled", window_blocks));
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(400);
  endtask

  task automatic test_ftq_full();
    start_program(workload_program(seed));
    restart();
    wait_cycles(1500);
    for (int round = 0; round < 4; round++) begin
      longint released;
      @(negedge clk);
      fetch_hold = 1'b1;
      wait_cycles(300);
      @(negedge clk);
      fetch_hold = 1'b0;
      burst_blocks = 0;
      burst_counting = 1'b1;
      released = cycle;
      wait_cycles(70);
      burst_counting = 1'b0;
      note($sformatf("queue drained %0d blocks in the 70 cycles after release", burst_blocks));
      if (burst_blocks < 110) fail($sformatf("only %0d blocks after holding fetch for 300 cycles", burst_blocks));
      wait_cycles(200);
    end
    ready_percent = 40;
    ready1_percent = 50;
    spurious_decode_percent = 20;
    wait_cycles(800);
    if (transfers < 600) fail("queue did not wrap");
  endtask

  task automatic test_midline();
    start_program(midline_program(seed));
    restart();
    wait_cycles(3000);
    note($sformatf("%0d blocks entered mid-line continued at the next line", midline_sequential));
    if (midline_sequential < 50) fail("too few mid-line entries followed by a sequential block");
    history_phase();
    correlation_phase(788, 18, 4, 44, 3000, 5000, 1'b1);
    correlation_phase(848, 90, 0, 130, 6000, 6000, 1'b0);
  endtask

  task automatic test_callsites();
    int coin;
    int register_cycles;
    // the power-on sequence of the plan: BIST clears the tables before the first execute redirect, so the figures
    // below do not depend on what the macros held at power-up
    run_bist(32'h0, register_cycles);
    start_program(callsites_program(seed, coin));
    coin_index = coin;
    warmup_end = cycle + 1500;
    restart();
    wait_cycles(12000);
    note($sformatf("%0d mispredicted coin-flip branches after warm-up, %0d mispredicted returns", coin_misses, return_misses));
    foreach (return_miss_by_target[address]) note($sformatf("%0d returns to %h mispredicted", return_miss_by_target[address], address));
    if (coin_misses < 20) fail("too few wrong paths through the shared function");
    if (return_misses != 0) fail($sformatf("%0d returns mispredicted after warm-up", return_misses));
    calls_workload();
    deep_call_phase(48'h3C71_8E60_0000);
  endtask

  // Eight nested calls and a leaf (deep_calls_program): a mispredicted coin flip in the innermost function restores
  // its block's checkpoint of the return stack, and the leaf's call then takes a new entry. Nine entries are held and
  // a wrong path makes few calls before its redirect, so the allocation pointer never wraps onto a held entry and
  // every return after warm-up must be predicted. A checkpoint restored with a wrong allocation pointer lets the
  // leaf's call overwrite an entry that a return of the chain reads later. The calls executed before a coin flip's
  // block, modulo 16, set the pointer in its checkpoint up to the pointer's value after the core reset; nine or more
  // of the 16 values on even and on odd queue entries restore pointers with bit 3 clear and with bit 3 set, whatever
  // that value.
  task automatic deep_call_phase(logic [47:0] base);
    int coin;
    int values[2];
    return_misses = 0;
    return_miss_by_target.delete();
    coin_misses = 0;
    foreach (coin_calls[p, c]) coin_calls[p][c] = 1'b0;
    ahb_write(REG_CTRL, CTRL_RESET);
    switch_program(deep_calls_program(seed, base, coin));
    coin_index = coin;
    warmup_end = cycle + 1500;
    wait_cycles(7500);
    foreach (values[p]) begin
      values[p] = 0;
      foreach (coin_calls[p][c]) values[p] += coin_calls[p][c];
    end
    note($sformatf("deep calls: %0d mispredicted coin-flip branches after warm-up at %0d and %0d of the 16 call counts on even and odd queue entries, %0d mispredicted returns",
                   coin_misses, values[0], values[1], return_misses));
    foreach (return_miss_by_target[address]) note($sformatf("%0d returns to %h mispredicted", return_miss_by_target[address], address));
    if (values[0] < 9 || values[1] < 9) begin
      fail($sformatf("deep calls: coin-flip redirects at only %0d and %0d of the 16 call counts on even and odd queue entries, not 9 each",
                     values[0], values[1]));
    end
    if (return_misses != 0) fail($sformatf("deep calls: %0d returns mispredicted after warm-up", return_misses));
    coin_index = -1;
  endtask

  // Enqueue rate on a taken-branch ring with leaf calls. It is below the specification's 1.7 (a listed miss), and is
  // judged against the figure of release 2.0's RTL (729cdcd) at the same seed, which a mend must not lower.
  real calls_floor [8] = '{1.689, 1.640, 1.763, 1.621, 1.660, 1.771, 1.591, 1.686};

  task automatic calls_workload();
    int calls;
    int blocks;
    real rate;
    coin_index = -1;
    ahb_write(REG_CTRL, CTRL_RESET);
    switch_program(calls_workload_program(seed, 48'h3C71_8E50_0000, calls, blocks));
    wait_cycles(2500);
    set_window(cycle + 1, 3000);
    wait_cycles(3000);
    rate = real'(window_blocks) / 3000.0;
    $display("calls workload: blocks per cycle %0.3f, %0d calls and %0d returns in every %0d blocks (%0.1f%% each), %0d blocks in 3000 cycles, %0d redirects",
             rate, calls, calls, blocks, 100.0 * calls / blocks, window_blocks, window_redirects);
    if (seed >= 1 && seed <= 8) begin
      // the figures are printed to three places, so the rate is compared at that rounding
      if ($rtoi(rate * 1000.0 + 0.5) < $rtoi(calls_floor[seed - 1] * 1000.0 + 0.5))
        fail($sformatf("calls workload at %0.3f blocks per cycle, below release 2.0's %0.3f at seed %0d", rate, calls_floor[seed - 1], seed));
    end else begin
      note($sformatf("calls workload not judged: release 2.0's figure is known for seeds 1 to 8 only, not %0d", seed));
    end
  endtask

  task automatic test_decode_window(bit running);
    execute_delay_low = 12;
    execute_delay_high = 12;
    if (running) begin
      // The predictor holds entries of the run before, so a core reset starts this one, and the program moves to
      // addresses that it has not trained.
      program_model program_code;
      program_code = random_program(seed);
      program_code.segment_base[0] = 48'h1F4B_7C90_0000;
      switch_program(program_code);
      dec_redirects = 0;
      dec_dropped = 0;
      dec_injected = 0;
      inject_skipped = 0;
      inject_accepted = 0;
    end else begin
      start_program(random_program(seed));
      restart();
    end
    wait_cycles(600);
    ahb_write(REG_CTRL, 32'h7);
    wait_cycles(40);

    // a stale decode redirect on the first reused index, at each distance from an execute redirect
    for (int distance = 1; distance <= DECODE_WINDOW + 1; distance++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        longint base;
        @(negedge clk);
        base = last_exe_port;
        wait (last_exe_port != base);
        @(negedge clk);
        base = last_exe_port;
        while (cycle + 2 < base + distance) @(negedge clk);
        if (last_exe_port != base) continue;
        inject_qidx = wrap(last_exe_qidx + 1);
        inject_slot = 15;
        inject_target = code.address(0);
        inject_port_cycle = base + distance;
        inject_expect_accept = distance > DECODE_WINDOW;
        inject_pending = 1'b1;
        wait (!inject_pending);
        wait_cycles(30);
      end
    end
    if (inject_accepted == 0) fail("no stale decode redirect landed just outside the window");

    // a decode redirect on an index that no block has held since the last reset
    for (int i = 0; i < 3; i++) begin
      core_reset_alone(CORE_RESET_MIN);
      while (cycle + 2 < last_exe_port + DECODE_WINDOW + 3) @(negedge clk);
      inject_qidx = 100;
      inject_slot = 3;
      inject_target = code.address(0);
      inject_expect_accept = 1'b0;
      inject_port_cycle = cycle + 2;
      inject_pending = 1'b1;
      wait (!inject_pending);
      wait_cycles(60);
    end

    // execute and decode redirects in one cycle
    @(negedge clk);
    pair_decode = 4;
    wait (pair_decode == 0);
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(600);
    note($sformatf("decode redirects: %0d accepted, %0d dropped, %0d injected, %0d injections skipped",
                   dec_redirects, dec_dropped, dec_injected, inject_skipped));
    if (dec_redirects < 5) fail("too few decode redirects accepted");
  endtask

  task automatic test_two_ahead_alias();
    start_program(alias_program(seed));
    phantom_limit = 100000;
    restart();
    wait_cycles(3000);
    if (code.executed_blocks < 1000) fail($sformatf("only %0d blocks executed through the aliased two-ahead entries", code.executed_blocks));
    ring_phase();
    grant_phase();
    phantom_phase();
  endtask

  task automatic test_wrongpath();
    int register_cycles;
    start_program(random_program(seed));
    ready_percent = 75;
    ready1_percent = 60;
    retire_percent = 70;
    execute_delay_low = 5;
    execute_delay_high = 16;
    decode_delay = 2;
    spurious_percent = 3;
    spurious_decode_percent = 5;
    double_percent = 20;
    retire_delay = 0;
    retire_delay_high = 4;
    ready1_alone = 1'b1;
    restart();
    wait_cycles(2500);

    // an even bit stuck at 1 in the 256x64 macros and one stuck at 0 in the queue macros
    fault_256x64 = 1'b1;
    fault_bit = 12;
    fault_64x64 = 1'b1;
    fault_64x64_low = 1'b1;
    bist_in_traffic(FAIL_BTB | FAIL_TAT | FAIL_FTQ, register_cycles);
    tables_cleared();
    wait_cycles(1500);
  endtask

  // another program after a core reset, which keeps the tables
  task automatic switch_program(program_model program_code);
    @(negedge clk);
    engine_on = 1'b1;
    core_reset_cycles = CORE_RESET_MIN;
    restart_on_release = 1'b1;
    @(negedge clk);
    start_program(program_code);
    wait (rst_n == 1'b1);
    wait_cycles(2);
  endtask

  // trained pairs, one per cycle
  longint pair_cycles = 0;
  bit pair_counting = 1'b0;

  longint single_cycles = 0;
  bit single_counting = 1'b0;

  always @(posedge clk) begin
    if (pair_counting && fetch0_valid && fetch1_valid && fetch0_ready && fetch1_ready) pair_cycles++;
    if (single_counting && fetch0_valid && fetch0_ready) single_cycles++;
  end

  // a ring of taken branches, every one a two-ahead pair once trained
  task automatic ring_phase();
    // pairing off, so every other block trains its btb entry from ret1 alone
    retire_in_pairs = 1'b1;
    retire_percent = 100;
    ahb_write(REG_CTRL, 32'hD);
    switch_program(ring_program(seed));
    wait_cycles(2500);
    single_counting = 1'b1;
    wait_cycles(500);
    single_counting = 1'b0;
    if (single_cycles != 500) fail($sformatf("trained ring without pairing transferred a block in only %0d of 500 cycles", single_cycles));

    // then every block pairs
    retire_in_pairs = 1'b0;
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(1500);
    pair_counting = 1'b1;
    wait_cycles(1000);
    pair_counting = 1'b0;
    note($sformatf("%0d of 1000 cycles transferred a pair in the trained ring", pair_cycles));
    if (pair_cycles != 1000) fail($sformatf("trained ring transferred a pair in only %0d of 1000 cycles", pair_cycles));
  endtask

  // a ring of 80 jumps, with extra a new always-taken branch ahead of the jump at hop 40
  function automatic program_model long_ring_program(longint unsigned seed, bit extra);
    program_model program_code;
    int labels[$];
    program_code = new(seed);
    for (int h = 0; h < 80; h++) labels.push_back(program_code.new_label());
    for (int h = 0; h < 80; h++) begin
      program_code.place(900 + h, 0);
      program_code.mark(labels[h]);
      if (extra && h == 40) begin
        program_code.plain(5);
        program_code.branch(KIND_COND, labels[h + 1], PATTERN_ALWAYS);
      end
      program_code.pad_to(9);
      program_code.jump(labels[(h + 1) % 80]);
    end
    program_code.finish(labels[0]);
    return program_code;
  endfunction

  // The new branch costs one execute redirect and queues the updates of that one block only. They
  // wait far below the high-water mark while the queue has room, so no grant takes a P1 cycle and
  // the trained ring transfers a block in every cycle of the 48 after the redirect.
  task automatic grant_phase();
    longint base;
    ahb_write(REG_CTRL, 32'hD);
    switch_program(long_ring_program(seed, 1'b0));
    wait_cycles(2000);
    single_cycles = 0;
    single_counting = 1'b1;
    wait_cycles(200);
    single_counting = 1'b0;
    if (single_cycles != 200) fail($sformatf("trained long ring transferred a block in only %0d of 200 cycles", single_cycles));

    switch_program(long_ring_program(seed, 1'b1));
    base = last_exe_port;
    wait (last_exe_port != base);
    while (cycle < last_exe_port + 4) @(negedge clk);
    single_cycles = 0;
    single_counting = 1'b1;
    wait_cycles(48);
    single_counting = 1'b0;
    note($sformatf("%0d of 48 cycles transferred a block after the new branch was resolved", single_cycles));
    if (single_cycles != 48) fail($sformatf("ring transferred a block in only %0d of the 48 cycles after one redirect", single_cycles));
    ahb_write(REG_CTRL, CTRL_RESET);
  endtask

  // stale btb entries of an aliased line, each cleared by the retire that finds no branch there
  int shadow_index = -1;
  int shadow_phantoms = 0;

  task automatic phantom_phase();
    int rare_runs;
    int rare_branch;
    switch_program(phantom_program(seed, shadow_index, rare_branch));
    phantom_limit = 100000;
    wait_cycles(3000);
    rare_runs = code.count[rare_branch] / 16;
    note($sformatf("aliased line predicted a stale branch %0d times, its twin ran %0d times", shadow_phantoms, rare_runs));
    shadow_index = -1;
  endtask

  // a branch that alternates, which only the tagged tables predict
  task automatic history_phase();
    int watched;
    // pairing off, because the second block of a pair takes its direction from the two-ahead entry
    ahb_write(REG_CTRL, 32'hD);
    switch_program(history_program(seed, watched));
    coin_index = watched;
    coin_misses = 0;
    warmup_end = cycle + 1500;
    wait_cycles(3000);
    ahb_write(REG_CTRL, CTRL_RESET);
    note($sformatf("alternating branch mispredicted %0d times after warm-up", coin_misses));
    if (coin_misses > 2) fail($sformatf("alternating branch mispredicted %0d times after warm-up", coin_misses));
  endtask

  // A conditional branch in slot 15 whose two paths rejoin at next after one more block each, so
  // that its outcome is one history bit at a fixed age whichever way it was predicted.
  function automatic int decision_block(program_model program_code, ref int line, input int label, int next,
                                        int pattern_value, int period_value, longint unsigned bits_value);
    int far;
    int site;
    far = program_code.new_label();
    program_code.place(line, 2);
    program_code.mark(label);
    program_code.pad_to(15);
    site = program_code.cursor;
    program_code.branch(KIND_COND, far, pattern_value, period_value, bits_value);
    program_code.plain(1);
    program_code.jump(next);
    program_code.place(line + 2, 5);
    program_code.mark(far);
    program_code.plain(1);
    program_code.jump(next);
    line += 3;
    return site;
  endfunction

  function automatic void filler_block(program_model program_code, ref int line, input int label, int next);
    program_code.place(line, 6);
    program_code.mark(label);
    program_code.plain(1);
    program_code.jump(next);
    line += 1;
  endfunction

  // Branch X repeats the exclusive or of branches Y1 and Y2 of the previous pass, which lie
  // first_age and first_age + 8 blocks before it. Only a table whose history reaches both tells X's
  // four cases apart, and the two bits fold onto one index bit, so the cases share two sets. Random
  // branches after X reach only the longer tables, which then rarely see one history twice.
  function automatic program_model correlation_program(longint unsigned seed, int first_line, int first_age, int noise,
                                                       int iteration_blocks, output int watched);
    program_model program_code;
    longint unsigned first_bits;
    longint unsigned second_bits;
    longint unsigned both;
    int labels[$];
    int line;
    int steps;
    int lead;
    program_code = new(seed);
    first_bits = program_code.random.next();
    second_bits = program_code.random.next();
    both = first_bits ^ second_bits;
    lead = iteration_blocks - first_age - 10 - 2 * noise;
    steps = 1 + noise + lead + 1 + 6 + 1 + (first_age - 2);
    for (int i = 0; i < steps; i++) labels.push_back(program_code.new_label());
    line = first_line;

    for (int i = 0; i < steps; i++) begin
      int next;
      next = i == steps - 1 ? labels[0] : labels[i + 1];
      if (i == 0) begin
        watched = decision_block(program_code, line, labels[i], next, PATTERN_PERIOD, 64, {both[62:0], both[63]});
      end else if (i <= noise) begin
        void'(decision_block(program_code, line, labels[i], next, PATTERN_RANDOM, 1, 0));
      end else if (i == 1 + noise + lead) begin
        void'(decision_block(program_code, line, labels[i], next, PATTERN_PERIOD, 64, second_bits));
      end else if (i == 1 + noise + lead + 7) begin
        void'(decision_block(program_code, line, labels[i], next, PATTERN_PERIOD, 64, first_bits));
      end else begin
        filler_block(program_code, line, labels[i], next);
      end
    end
    program_code.finish(labels[0]);
    return program_code;
  endfunction

  // a branch that only a longer history predicts, pairing off as in the history phase
  task automatic correlation_phase(int first_line, int first_age, int noise, int iteration_blocks, int warmup, int measure,
                                   bit on_younger);
    int watched;
    ahb_write(REG_CTRL, 32'hD);
    switch_program(correlation_program(seed, first_line, first_age, noise, iteration_blocks, watched));
    coin_index = watched;
    if (on_younger) younger_index = watched;
    coin_misses = 0;
    warmup_end = cycle + warmup;
    wait_cycles(warmup + measure);
    younger_index = -1;
    ahb_write(REG_CTRL, CTRL_RESET);
    note($sformatf("branch correlated %0d blocks back mispredicted %0d times after warm-up, %0d runs", first_age,
                   coin_misses, code.count[watched]));
    if (coin_misses > 2) fail($sformatf("branch correlated %0d blocks back mispredicted %0d times after warm-up", first_age, coin_misses));
  endtask

  // training after a branch changed
  function automatic void clear_misses();
    watched.delete();
    miss_site.delete();
    miss_pass.delete();
    miss_run.delete();
    miss_taken.delete();
  endfunction

  // misses at a site from a ring pass and an execution on, of one direction or (taken < 0) of both
  function automatic int misses_at(int site, longint unsigned from_pass, int from_run, int taken);
    int total;
    total = 0;
    foreach (miss_site[i]) begin
      if (miss_site[i] == site && miss_pass[i] >= from_pass && miss_run[i] >= from_run && (taken < 0 || miss_taken[i] == taken)) total++;
    end
    return total;
  endfunction

  task automatic wait_passes(longint unsigned passes);
    longint unsigned goal;
    longint start;
    goal = code.head_arrivals + passes;
    start = cycle;
    while (code.head_arrivals < goal) begin
      @(negedge clk);
      if (cycle - start > passes * 1000) begin
        fail($sformatf("ring passes %0d of %0d in %0d cycles", code.head_arrivals, goal, cycle - start));
        return;
      end
    end
  endtask

  // With CTRL[2] clear the BTB counter alone decides, so a two-bit counter saturated by a run keeps its prediction
  // across one execution the other way.
  task automatic hysteresis_phase(logic [31:0] control, logic [47:0] base, bit first);
    int taken_site;
    int not_taken_site;
    int taken_misses;
    int not_taken_misses;
    program_model program_code;
    longint start;
    clear_misses();
    program_code = hysteresis_program(seed, base, taken_site, not_taken_site);
    watched[taken_site] = 1'b1;
    watched[not_taken_site] = 1'b1;
    ahb_write(REG_CTRL, control);
    if (first) begin
      start_program(program_code);
      restart();
    end else begin
      switch_program(program_code);
    end
    start = cycle;
    while (code.count[taken_site] < 58 || code.count[not_taken_site] < 59) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("hysteresis ring did not run 59 passes in 20000 cycles");
        return;
      end
    end
    taken_misses = misses_at(taken_site, 0, 8, 1);
    not_taken_misses = misses_at(not_taken_site, 0, 9, 0);
    note($sformatf("CTRL %h: %0d of the 44 taken executions in the rounds mispredicted (and %0d of the 6 not taken), %0d of the 44 not taken in the mirror case (and %0d of the 6 taken)",
                   control, taken_misses, misses_at(taken_site, 0, 8, 0), not_taken_misses, misses_at(not_taken_site, 0, 9, 1)));
    if (taken_misses != 0) begin
      fail($sformatf("CTRL %h: %0d taken executions of a saturated taken branch mispredicted after single not-taken ones", control, taken_misses));
    end
    if (not_taken_misses != 0) begin
      fail($sformatf("CTRL %h: %0d not-taken executions of a saturated not-taken branch mispredicted after single taken ones", control, not_taken_misses));
    end
  endtask

  // Six passes train the ring, then the program at the same addresses changes. Once the retire that shows a case's
  // new target or kind has been written, the case is predicted right.
  task automatic retarget_phase(logic [31:0] control, logic [47:0] base);
    int sites[string];
    int changed_sites[string];
    program_model changed;
    longint unsigned from_pass;
    clear_misses();
    changed = retarget_program(seed, base, 1'b1, changed_sites);
    ahb_write(REG_CTRL, control);
    switch_program(retarget_program(seed, base, 1'b0, sites));
    foreach (sites[name]) watched[sites[name]] = 1'b1;
    wait_passes(6);
    code.pending_reload = changed;
    wait_passes(1);
    from_pass = code.reload_arrival;
    wait_passes(10);
    foreach (sites[name]) begin
      int misses;
      misses = misses_at(sites[name], from_pass, -1, -1);
      note($sformatf("CTRL %h, %s at %h: %0d mispredicted in the first %0d passes after the change", control, name,
                     code.address(sites[name]), misses, code.head_arrivals - from_pass));
      if (misses > 2) fail($sformatf("CTRL %h, %s at %h changed: %0d of the next %0d passes mispredicted", control, name,
                                     code.address(sites[name]), misses, code.head_arrivals - from_pass));
    end
  endtask

  // An indirect jump and an indirect call whose target moves every two to four executions. A two-ahead pair
  // formed for one target must never show the other target's block ending at the first one's branch slot.
  task automatic indirect_phase(logic [47:0] base);
    int jump_site;
    int call_site;
    program_model program_code;
    program_code = indirect_program(seed, base, jump_site, call_site, target_end);
    stale_blocks = 0;
    stale_at.delete();
    ahb_write(REG_CTRL, CTRL_RESET);
    switch_program(program_code);
    wait_passes(36);
    foreach (target_end[address]) begin
      note($sformatf("target block %h (branch at slot %0d) shown ending at another slot %0d times, over %0d indirect jumps and %0d indirect calls",
                     address, target_end[address], stale_at.exists(address) ? stale_at[address] : 0, code.count[jump_site],
                     code.count[call_site]));
    end
    if (stale_blocks != 0) fail($sformatf("%0d target blocks of an indirect jump or call shown ending at the other target's branch slot", stale_blocks));
    target_end.delete();
  endtask

  // A short loop: a straight line falls through to A, an indirect jump (then an indirect call) at slot 3 whose target
  // moves every two to four executions, at a core's port timing (redirects 6 to 12 cycles after the transfer, retires
  // 10 to 20 cycles later). A comes back within a few cycles, while a rewrite of its target still waits in the update
  // buffer, so it is looked up with its old word and the pair that this lookup trains is written after the rewrite.
  // No pair shown after A may join A's current target with the other target's block.
  task automatic indirect_loop_phase(int cycles);
    ahb_write(REG_CTRL, CTRL_RESET);
    for (int k = 0; k < 2; k++) begin
      int kind_value;
      string name;
      kind_value = k == 0 ? KIND_JUMP : KIND_CALL;
      name = k == 0 ? "jump" : "call";
      target_end.delete();
      stale_blocks = 0;
      stale_at.delete();
      source_pairs = 0;
      stale_pairs = 0;
      execute_delay_low = 6;
      execute_delay_high = 12;
      retire_delay = 10;
      retire_delay_high = 20;
      switch_program(indirect_loop_program(seed, 48'hC4EC_D934_4000 + 48'(k) * 48'h4000, kind_value, pair_source, target_end));
      wait_cycles(cycles);
      note($sformatf("indirect %s at %h: %0d of %0d pairs shown after it end the target block at another slot, over %0d executions",
                     name, pair_source, stale_pairs, source_pairs, code.count[code.index_of(pair_source) + 3]));
      if (stale_pairs != 0 || stale_blocks != 0 || source_pairs == 0) begin
        fail($sformatf("%0d of %0d pairs after the indirect %s at %h shown with the target block ending at the other target's branch slot (%0d target blocks at another slot)",
                       stale_pairs, source_pairs, name, pair_source, stale_blocks));
      end
    end
    execute_delay_low = 8;
    execute_delay_high = 8;
    retire_delay = 2;
    retire_delay_high = 2;
    pair_source = '0;
    target_end.delete();
  endtask

  // Pair writes that take a check grant and find A's word current are made. A ring of seven lines, each ending in a
  // jump in BTB bank 6, runs three passes and leaves for a self loop while its updates drain; a core reset then
  // starts it again at the same addresses with the tables kept. A's BTB word is new in the first pass, so most pair
  // writes of the next passes are formed while that word is watched and take a check grant first, and the new pairs
  // take the two TAT ways in turn. The pass after the drain looks up hops 0, 2, 4 and 6, so it must show the pairs
  // that start at hops 0, 2 and 4 (the pair after hop 6 leaves the ring and is not judged).
  task automatic checked_pair_phase(logic [47:0] base);
    localparam int HOPS = 7;
    logic [47:0] starts[$];
    bit shown[HOPS];
    int count;
    ahb_write(REG_CTRL, CTRL_RESET);
    switch_program(drain_ring_program(seed, base, HOPS, 3, starts));
    wait_cycles(1500);
    switch_program(drain_ring_program(seed, base, HOPS, 3, starts));
    foreach (shown[h]) shown[h] = 1'b0;
    repeat (100) begin
      @(posedge clk);
      if (fetch0_valid && fetch1_valid && fetch0_ready && fetch1_ready) begin
        for (int h = 0; h + 1 < HOPS; h++) if (fetch0_addr == starts[h] && fetch1_addr == starts[h + 1]) shown[h] = 1'b1;
      end
    end
    count = 0;
    foreach (shown[h]) count += shown[h];
    note($sformatf("ring restarted after three passes and a drain: %0d of its pairs shown (hops 0, 2 and 4: %0d%0d%0d)",
                   count, shown[0], shown[2], shown[4]));
    if (!(shown[0] && shown[2] && shown[4])) begin
      fail($sformatf("after three passes and a drain, the ring's pairs at hops 0, 2 and 4 shown as %0d%0d%0d, not all three",
                     shown[0], shown[2], shown[4]));
    end
  endtask

  task automatic test_training();
    int register_cycles;
    // programs change under the predictor here, so stale predictions are counted per branch instead
    phantom_limit = 100000;
    implausible_limit = 100000;
    run_bist(32'h0, register_cycles);
    hysteresis_phase(32'h9, 48'h6D2E_4A10_0000, 1'b1);
    hysteresis_phase(32'hB, 48'h6D2E_4A20_0000, 1'b0);
    retarget_phase(32'h9, 48'h6D2E_4A30_0000);
    retarget_phase(32'hF, 48'h6D2E_4A40_0000);
    indirect_phase(48'h6D2E_4A50_0000);
    indirect_loop_phase(4000);
    checked_pair_phase(48'h6D2E_4A60_0000);
  endtask

  // watchdog
  initial begin
    longint limit;
    limit = 60000;
    if ($test$plusargs("test=bist_twice")) limit = 200000;
    if ($test$plusargs("test=resets")) limit = 150000;
    if ($test$plusargs("test=training")) limit = 150000;
    #(period_ns * limit);
    fail("watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    bench_random = new(seed * 7 + 3);
    code = random_program(seed);
    wait (hclk == 1'b1);
    reset_both();
    if (dirty_words != 0) begin
      note($sformatf("%0d predictor words held a set valid bit before reset", dirty_words));
      implausible_limit = 16;
      phantom_limit = 16;
    end
    case (test_name)
      "workload": test_workload();
      "redirect": test_redirect();
      "bist": test_bist();
      "bist_twice": test_bist_twice();
      "resets": test_resets();
      "ahb": test_ahb();
      "ahb_decode_window": begin
        test_ahb();
        test_decode_window(1'b1);
      end
      "ftq_full": test_ftq_full();
      "midline": test_midline();
      "callsites": test_callsites();
      "decode_window": test_decode_window(1'b0);
      "two_ahead_alias": test_two_ahead_alias();
      "wrongpath": test_wrongpath();
      "training": test_training();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    note($sformatf("%0d transfers, %0d discarded, %0d retired, %0d blocks executed, %0d execute and %0d decode redirects, %0d decode redirects dropped",
                   transfers, discarded, retired, code.executed_blocks, exe_redirects, dec_redirects, dec_dropped));
    note($sformatf("%0d phantom and %0d implausible predictions, %0d redirect pairs in consecutive cycles", phantoms, implausible, doubles));
    if (phantoms > phantom_limit) fail($sformatf("%0d predictions that end a block on a slot with no taken branch", phantoms));
    if (implausible > implausible_limit) fail($sformatf("%0d predictions that leave a direct branch for another target", implausible));
    if (code.executed_blocks < 100) fail("too little progress on the correct path");
    if (keep_going && errors > 0) $display("BENCH FAIL %0d errors", errors);
    else if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
