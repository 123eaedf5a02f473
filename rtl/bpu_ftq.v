module bpu_ftq (
  input  wire         clk,
  input  wire         core_rst_n,

  input  wire [1:0]   enq_valid,
  input  wire [7:0]   enq_ptr,
  input  wire [45:0]  enq0_pc,
  input  wire [3:0]   enq0_end,
  input  wire         enq0_taken,
  input  wire [7:0]   enq0_index,
  input  wire [11:0]  enq0_tag12,
  input  wire [39:0]  enq0_meta,
  input  wire [45:0]  enq1_pc,
  input  wire [3:0]   enq1_end,
  input  wire         enq1_taken,
  input  wire [7:0]   enq1_index,
  input  wire [11:0]  enq1_tag12,
  input  wire [39:0]  enq1_meta,

  input  wire         flush_valid,
  input  wire [7:0]   flush_ptr,
  input  wire [6:0]   redirect_qidx,
  input  wire         redirect_taken,
  output wire [41:0]  fetch_even_line,
  output wire [41:0]  fetch_odd_line,

  output reg          fetch0_valid,
  input  wire         fetch0_ready,
  output wire [47:0]  fetch0_addr,
  output reg  [15:0]  fetch0_slots,
  output reg  [6:0]   fetch0_qidx,
  output reg          fetch1_valid,
  input  wire         fetch1_ready,
  output wire [47:0]  fetch1_addr,
  output reg  [15:0]  fetch1_slots,
  output reg  [6:0]   fetch1_qidx,

  input  wire         retire_read,
  input  wire [6:0]   retire_qidx,
  output wire [63:0]  retire0_word,
  output wire [63:0]  retire1_word,
  output wire         retire0_redirected,
  output wire         retire1_redirected,

  input  wire         bist_sel,
  input  wire         brf_re,
  input  wire         brf_we,
  input  wire [5:0]   brf_addr,
  input  wire [63:0]  brf_wdata,
  output wire [255:0] ftq_rdata
);

  reg  [7:0]  fetch_ptr;
  reg  [7:0]  written_ptr;
  reg  [7:0]  readable_ptr;
  reg  [45:0] fetch0_pc;
  reg  [45:0] fetch1_pc;
  reg         retire_odd_first;

  wire [63:0] fetch_even_rdata;
  wire [63:0] fetch_odd_rdata;
  wire [63:0] retire_even_rdata;
  wire [63:0] retire_odd_rdata;

  // enqueue, block 0 at enq_ptr and block 1 at enq_ptr + 1
  wire        enq_write = !flush_valid && enq_valid[0];
  wire        enq_odd_first = enq_ptr[0];
  wire [5:0]  enq_row = enq_ptr[6:1];
  wire [5:0]  enq_row_next = enq_ptr[6:1] + 6'd1;

  wire [63:0] enq0_fetch_word = {enq0_pc, enq0_end, enq0_taken, 13'd0};
  wire [63:0] enq1_fetch_word = {enq1_pc, enq1_end, enq1_taken, 13'd0};
  wire [63:0] enq0_retire_word = {enq0_index, enq0_tag12, enq0_pc[3:0], enq0_meta};
  wire [63:0] enq1_retire_word = {enq1_index, enq1_tag12, enq1_pc[3:0], enq1_meta};

  wire        even_we = enq_write && (enq_odd_first ? enq_valid[1] : 1'b1);
  wire        odd_we = enq_write && (enq_odd_first ? 1'b1 : enq_valid[1]);
  wire [5:0]  even_waddr = enq_odd_first ? enq_row_next : enq_row;
  wire [5:0]  odd_waddr = enq_row;
  wire [63:0] even_fetch_wdata = enq_odd_first ? enq1_fetch_word : enq0_fetch_word;
  wire [63:0] odd_fetch_wdata = enq_odd_first ? enq0_fetch_word : enq1_fetch_word;

  // The retire copy is written one cycle after the fetch copy, to keep the late metadata off the
  // macro inputs. Its entries are read only after their block was fetched, which is later still.
  reg         retire_even_we;
  reg         retire_odd_we;
  reg  [5:0]  retire_even_waddr;
  reg  [5:0]  retire_odd_waddr;
  reg  [63:0] retire_even_wdata;
  reg  [63:0] retire_odd_wdata;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      retire_even_we <= 1'b0;
      retire_odd_we <= 1'b0;
    end else begin
      retire_even_we <= even_we;
      retire_odd_we <= odd_we;
    end
  end

  always @(posedge clk) begin
    retire_even_waddr <= even_waddr;
    retire_odd_waddr <= odd_waddr;
    retire_even_wdata <= enq_odd_first ? enq1_retire_word : enq0_retire_word;
    retire_odd_wdata <= enq_odd_first ? enq0_retire_word : enq1_retire_word;
  end

  // enq_valid[1] settles late, so it only selects between precomputed pointers
  wire [7:0]  enq_end_ptr = enq_valid[1] ? enq_ptr + 8'd2 : enq_ptr + 8'd1;

  // entries held in the macro read data
  wire [7:0]  readable_count = readable_ptr - fetch_ptr;
  wire        readable_in_range = !readable_count[7] || (readable_count == 8'd128);
  wire        stored0_valid = readable_in_range && (readable_count != 8'd0);
  wire        stored1_valid = readable_in_range && (readable_count[7:1] != 7'd0);

  wire [49:0] stored0_range = fetch_ptr[0] ? fetch_odd_rdata[63:14] : fetch_even_rdata[63:14];
  wire [49:0] stored1_range = fetch_ptr[0] ? fetch_even_rdata[63:14] : fetch_odd_rdata[63:14];

  // ones from the start slot to the end slot, decoded from enq0_end ahead of the mux because it settles late
  wire [15:0] stored0_slots = (16'hffff << stored0_range[7:4]) & (16'hffff >> ~stored0_range[3:0]);
  wire [15:0] enq0_slots = (16'hffff << enq0_pc[3:0]) & (16'hffff >> ~enq0_end);

  // bypass of the enqueued pair when nothing else is waiting
  wire        bypass = enq_write && (enq_ptr == fetch_ptr) && !stored0_valid;

  wire        supply0_valid = stored0_valid || bypass;
  wire        supply1_valid = stored0_valid ? stored1_valid : (bypass && enq_valid[1]);
  wire [45:0] supply0_pc = stored0_valid ? stored0_range[49:4] : enq0_pc;
  wire [15:0] supply0_slots = stored0_valid ? stored0_slots : enq0_slots;
  wire [49:0] supply1_range = stored0_valid ? stored1_range : {enq1_pc, enq1_end};
  wire [45:0] supply1_pc = supply1_range[49:4];
  wire [15:0] supply1_slots = (16'hffff << supply1_range[7:4]) & (16'hffff >> ~supply1_range[3:0]);

  // transfers on the fetch port
  wire        take0 = fetch0_valid && fetch0_ready;
  wire        take1 = take0 && fetch1_valid && fetch1_ready;
  wire        keep0 = fetch0_valid && !take0;
  wire        keep1 = fetch1_valid && !take1;
  wire        shift1 = take0 && keep1;
  wire        hold_both = keep0 && keep1;
  wire        hold_one = (keep0 && !keep1) || shift1;

  wire        load0 = !hold_one && !hold_both && supply0_valid;
  wire        load1_from0 = hold_one && supply0_valid;
  wire        load1_from1 = !hold_one && !hold_both && supply1_valid;

  wire [7:0]  fetch_ptr_one = fetch_ptr + 8'd1;
  wire [7:0]  fetch_ptr_two = fetch_ptr + 8'd2;
  wire        loaded_any = load0 || load1_from0;
  wire        loaded_two = load0 && load1_from1;
  wire [7:0]  fetch_ptr_stepped = loaded_two ? fetch_ptr_two : (loaded_any ? fetch_ptr_one : fetch_ptr);
  wire [7:0]  fetch_ptr_next = flush_valid ? flush_ptr : fetch_ptr_stepped;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      fetch0_valid <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch_ptr <= 8'd0;
      written_ptr <= 8'd0;
      readable_ptr <= 8'd0;
    end else begin
      fetch0_valid <= !flush_valid && (keep0 || shift1 || load0);
      fetch1_valid <= !flush_valid && (hold_both || load1_from0 || load1_from1);
      fetch_ptr <= fetch_ptr_next;
      readable_ptr <= flush_valid ? flush_ptr : written_ptr;
      if (flush_valid) begin
        written_ptr <= flush_ptr;
      end else if (enq_valid[0]) begin
        written_ptr <= enq_end_ptr;
      end
    end
  end

  // The bypass keeps a block at enq_ptr == written_ptr, so the next cycle's read data is never used.
  always @(posedge clk) begin
    if (core_rst_n && bypass) begin
      assert (enq_ptr == written_ptr) else $error("bypassed block at %0d, queue written to %0d", enq_ptr, written_ptr);
    end
  end

  // output registers
  // A register that is not kept loads even without a block, so the late enq_valid[1] reaches only the valids.
  always @(posedge clk) begin
    if (!keep0) begin
      fetch0_pc <= shift1 ? fetch1_pc : supply0_pc;
      fetch0_slots <= shift1 ? fetch1_slots : supply0_slots;
      fetch0_qidx <= shift1 ? fetch1_qidx : fetch_ptr[6:0];
    end

    if (!hold_both) begin
      fetch1_pc <= hold_one ? supply0_pc : supply1_pc;
      fetch1_slots <= hold_one ? supply0_slots : supply1_slots;
      fetch1_qidx <= hold_one ? fetch_ptr[6:0] : fetch_ptr_one[6:0];
    end
  end

  assign fetch0_addr = {fetch0_pc, 2'b00};
  assign fetch1_addr = {fetch1_pc, 2'b00};

  // fetch copy reads, the pair starting at the next fetch pointer
  // The address counts only blocks taken from the read data, to keep the late enqueue off the macro
  // inputs. After a bypass nothing is readable beyond the fetch pointer, so that read is never used.
  // The flush cycle reads the redirected entry for the return stack, and that data is not used for fetch.
  wire        read_any = stored0_valid && !hold_both;
  wire        read_two = stored0_valid && stored1_valid && !hold_one && !hold_both;
  wire [6:0]  read_qidx = read_two ? fetch_ptr_two[6:0] : (read_any ? fetch_ptr_one[6:0] : fetch_ptr[6:0]);
  wire [6:0]  fetch_read_qidx = flush_valid ? redirect_qidx : read_qidx;
  wire [5:0]  fetch_even_raddr = fetch_read_qidx[6:1] + {5'd0, fetch_read_qidx[0]};
  wire [5:0]  fetch_odd_raddr = fetch_read_qidx[6:1];

  // retire copy reads, the older block first
  wire [5:0]  retire_even_raddr = retire_qidx[6:1] + {5'd0, retire_qidx[0]};
  wire [5:0]  retire_odd_raddr = retire_qidx[6:1];

  always @(posedge clk) begin
    if (retire_read) begin
      retire_odd_first <= retire_qidx[0];
    end
  end

  assign retire0_word = retire_odd_first ? retire_odd_rdata : retire_even_rdata;
  assign retire1_word = retire_odd_first ? retire_even_rdata : retire_odd_rdata;

  // entries named by a taken redirect
  // The retire copy holds no predicted target, so this flag tells the update path that it was wrong. It is
  // cleared by the registered retire copy write, to keep the late enq_valid[1] off these flops.
  reg  [63:0] even_redirected;
  reg  [63:0] odd_redirected;
  reg         retire_even_redirected;
  reg         retire_odd_redirected;

  wire        redirect_mark = flush_valid && redirect_taken;
  wire        mark_even = redirect_mark && !redirect_qidx[0];
  wire        mark_odd = redirect_mark && redirect_qidx[0];

  always @(posedge clk) begin
    if (retire_even_we) begin
      even_redirected[retire_even_waddr] <= 1'b0;
    end
    if (retire_odd_we) begin
      odd_redirected[retire_odd_waddr] <= 1'b0;
    end
    if (mark_even) begin
      even_redirected[redirect_qidx[6:1]] <= 1'b1;
    end
    if (mark_odd) begin
      odd_redirected[redirect_qidx[6:1]] <= 1'b1;
    end
  end

  // read beside the retire copy, with a bypass for a redirect marked at the same edge
  wire        even_marked_now = mark_even && (redirect_qidx[6:1] == retire_even_raddr);
  wire        odd_marked_now = mark_odd && (redirect_qidx[6:1] == retire_odd_raddr);

  always @(posedge clk) begin
    if (retire_read) begin
      retire_even_redirected <= even_redirected[retire_even_raddr] || even_marked_now;
      retire_odd_redirected <= odd_redirected[retire_odd_raddr] || odd_marked_now;
    end
  end

  assign retire0_redirected = retire_odd_first ? retire_odd_redirected : retire_even_redirected;
  assign retire1_redirected = retire_odd_first ? retire_even_redirected : retire_odd_redirected;

  bpu_rf_64x64 u_fetch_even (
    .clk        (clk),
    .re         (1'b1),
    .raddr      (fetch_even_raddr),
    .we         (even_we),
    .waddr      (even_waddr),
    .wdata      (even_fetch_wdata),
    .rdata      (fetch_even_rdata),
    .bist_sel   (bist_sel),
    .bist_re    (brf_re),
    .bist_we    (brf_we),
    .bist_addr  (brf_addr),
    .bist_wdata (brf_wdata)
  );

  bpu_rf_64x64 u_fetch_odd (
    .clk        (clk),
    .re         (1'b1),
    .raddr      (fetch_odd_raddr),
    .we         (odd_we),
    .waddr      (odd_waddr),
    .wdata      (odd_fetch_wdata),
    .rdata      (fetch_odd_rdata),
    .bist_sel   (bist_sel),
    .bist_re    (brf_re),
    .bist_we    (brf_we),
    .bist_addr  (brf_addr),
    .bist_wdata (brf_wdata)
  );

  bpu_rf_64x64 u_retire_even (
    .clk        (clk),
    .re         (retire_read),
    .raddr      (retire_even_raddr),
    .we         (retire_even_we),
    .waddr      (retire_even_waddr),
    .wdata      (retire_even_wdata),
    .rdata      (retire_even_rdata),
    .bist_sel   (bist_sel),
    .bist_re    (brf_re),
    .bist_we    (brf_we),
    .bist_addr  (brf_addr),
    .bist_wdata (brf_wdata)
  );

  bpu_rf_64x64 u_retire_odd (
    .clk        (clk),
    .re         (retire_read),
    .raddr      (retire_odd_raddr),
    .we         (retire_odd_we),
    .waddr      (retire_odd_waddr),
    .wdata      (retire_odd_wdata),
    .rdata      (retire_odd_rdata),
    .bist_sel   (bist_sel),
    .bist_re    (brf_re),
    .bist_we    (brf_we),
    .bist_addr  (brf_addr),
    .bist_wdata (brf_wdata)
  );

  // block lines for the return stack, one cycle after a flush
  assign fetch_even_line = fetch_even_rdata[63:22];
  assign fetch_odd_line = fetch_odd_rdata[63:22];

  assign ftq_rdata = {retire_odd_rdata, retire_even_rdata, fetch_odd_rdata, fetch_even_rdata};

endmodule
