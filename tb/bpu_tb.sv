module bpu_tb;

  import bpu_model_pkg::*;
  import bpu_programs_pkg::*;
  import bpu_tb_pkg::*;

  // clocks
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // fabric clock at half the core rate with an odd phase offset
        #(period_ns * 0.37);
        forever #(period_ns) hclk = ~hclk;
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
  int double_percent = 0;
  bit second_pending = 1'b0;
  int second_qidx = 0;
  int second_slot = 0;
  logic [1:0] second_kind = '0;
  bit second_taken = 1'b0;
  logic [47:0] second_target = '0;
  longint doubles = 0;
  int core_reset_cycles = 0;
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
  longint burst_blocks = 0;
  bit burst_counting = 1'b0;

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
      result = code.run_block(last, 1'b1);
      begin
        retire_t record;
        record.qidx = block.qidx;
        record.branch_mask = result.branch_mask;
        record.taken_mask = result.taken_mask;
        record.kind = result.kind;
        record.target = result.target;
        record.ready = cycle + retire_delay + bench_random.below(retire_delay_high - retire_delay + 1);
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
        if (index == coin_index) coin_misses++;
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
    for (int port = 0; port < 2; port++) begin
      retire_t record;
      if (retire_queue.size() == 0 || retire_queue[0].ready > cycle) break;
      if (retire_percent < 100 && !bench_random.chance(retire_percent)) break;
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
      restart_on_release = 1'b0;
      restart_request = 1'b1;
    end else if (rst_n == 1'b0) begin
      rst_n <= 1'b1;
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
    if (hresp) fail("first write after the fabric reset gave ERROR");
    ahb_busy = 1'b0;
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
    ahb_read(REG_BIST_STATUS, data);
    if (data != 0) fail($sformatf("BIST status %h after the resets", data));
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
  endtask

  task automatic test_callsites();
    int coin;
    start_program(callsites_program(seed, coin));
    coin_index = coin;
    warmup_end = 1500;
    restart();
    wait_cycles(12000);
    note($sformatf("%0d mispredicted coin-flip branches after warm-up, %0d mispredicted returns", coin_misses, return_misses));
    foreach (return_miss_by_target[address]) note($sformatf("%0d returns to %h mispredicted", return_miss_by_target[address], address));
    if (coin_misses < 20) fail("too few wrong paths through the shared function");
    if (return_misses != 0) fail($sformatf("%0d returns mispredicted after warm-up", return_misses));
  endtask

  task automatic test_decode_window();
    start_program(random_program(seed));
    execute_delay_low = 12;
    execute_delay_high = 12;
    restart();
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

  // watchdog
  initial begin
    longint limit;
    limit = 60000;
    if ($test$plusargs("test=bist_twice")) limit = 120000;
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
      "ftq_full": test_ftq_full();
      "midline": test_midline();
      "callsites": test_callsites();
      "decode_window": test_decode_window();
      "two_ahead_alias": test_two_ahead_alias();
      "wrongpath": test_wrongpath();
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
