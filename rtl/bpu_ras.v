module bpu_ras (
  input  wire          clk,
  input  wire          core_rst_n,
  input  wire          scan_en,

  input  wire          p1_advance,
  input  wire [41:0]   p1_line,
  input  wire [45:0]   sequential_pc,
  input  wire          btb_taken,
  input  wire [3:0]    btb_end_slot,
  input  wire [1:0]    btb_end_kind,

  input  wire          started,
  input  wire          flush_valid,
  input  wire [6:0]    redirect_qidx,
  input  wire [3:0]    redirect_slot,
  input  wire [1:0]    redirect_kind,
  input  wire          redirect_taken,
  input  wire [41:0]   fetch_even_line,
  input  wire [41:0]   fetch_odd_line,

  input  wire          override_valid,
  input  wire [3:0]    override_ras_top,
  input  wire [3:0]    override_ras_free,
  input  wire          override_ras_push,
  input  wire          override_ras_pop,
  input  wire [45:0]   override_ras_pc,

  input  wire [1:0]    enq_valid,
  input  wire [6:0]    enq_qidx,
  input  wire [7:0]    enq0_checkpoint,
  input  wire [7:0]    enq1_checkpoint,

  output wire [45:0]   ras_top_pc,
  output reg  [3:0]    ras_top,
  output reg  [3:0]    ras_free,
  output wire [3:0]    ras_after_top,
  output wire [3:0]    ras_after_free
);

  wire [45:0] entry_pc [0:15];
  reg  [3:0]  entry_link [0:15];

  // checkpoint per queue entry: {free, top} before the block
  wire [7:0] checkpoint [0:127];

  // block leaving P1
  wire p1_push = p1_advance & btb_taken & (btb_end_kind == 2'b01);
  wire p1_pop = p1_advance & btb_taken & (btb_end_kind == 2'b10);
  wire [45:0] return_pc = (btb_end_slot == 4'd15) ? sequential_pc : {p1_line, btb_end_slot + 4'd1};

  assign ras_after_top = p1_push ? ras_free : (p1_pop ? entry_link[ras_top] : ras_top);
  assign ras_after_free = p1_push ? ras_free + 4'd1 : ras_free;

  // A redirect restores the checkpoint of the redirected block and replays its outcome.
  // The first redirect after reset names no block, so it keeps the reset state and moves nothing.
  wire [7:0] redirect_checkpoint = started ? checkpoint[redirect_qidx] : {ras_free, ras_top};
  wire       redirect_push = started & redirect_taken & (redirect_kind == 2'b01);
  wire       redirect_pop = started & redirect_taken & (redirect_kind == 2'b10);

  reg  [3:0]  base_top;
  reg  [3:0]  base_free;
  reg         push;
  reg         pop;
  reg         write_pc;
  reg  [45:0] push_pc;

  always @(*) begin
    if (flush_valid) begin
      base_top = redirect_checkpoint[3:0];
      base_free = redirect_checkpoint[7:4];
      push = redirect_push;
      pop = redirect_pop;
      write_pc = 1'b0;
      push_pc = override_ras_pc;
    end else if (override_valid) begin
      base_top = override_ras_top;
      base_free = override_ras_free;
      push = override_ras_push;
      pop = override_ras_pop;
      write_pc = override_ras_push;
      push_pc = override_ras_pc;
    end else begin
      base_top = ras_top;
      base_free = ras_free;
      push = p1_push;
      pop = p1_pop;
      write_pc = p1_push;
      push_pc = return_pc;
    end
  end

  wire [3:0] base_link = entry_link[base_top];

  // return address of a redirected call
  // The flush cycle only links the pushed entry. The queue reads the redirected block's line
  // in that cycle, and the address is written one cycle later unless a newer redirect is flushing.
  reg  [3:0] fix_entry;
  reg  [3:0] fix_slot;
  reg  [3:0] fix_select;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      fix_select <= 4'd0;
    end else begin
      fix_select[0] <= flush_valid & redirect_push & ~redirect_qidx[0] & (redirect_slot != 4'd15);
      fix_select[1] <= flush_valid & redirect_push & ~redirect_qidx[0] & (redirect_slot == 4'd15);
      fix_select[2] <= flush_valid & redirect_push & redirect_qidx[0] & (redirect_slot != 4'd15);
      fix_select[3] <= flush_valid & redirect_push & redirect_qidx[0] & (redirect_slot == 4'd15);
    end
  end

  always @(posedge clk) begin
    fix_entry <= redirect_checkpoint[7:4];
    fix_slot <= redirect_slot + 4'd1;
  end

  wire        fix_valid = |fix_select;
  wire        fix_write = fix_valid & ~flush_valid;
  wire [41:0] even_next_line = fetch_even_line + 42'd1;
  wire [41:0] odd_next_line = fetch_odd_line + 42'd1;

  // The fixed entry is the top while the first new block is in P1, so its address bypasses the
  // stack. The path starts at the queue macro and joins the next-block loop, so it is kept to the
  // incrementer and one AND-OR with register selects.
  wire [41:0] fix_line = ({42{fix_select[0]}} & fetch_even_line)
                       | ({42{fix_select[1]}} & even_next_line)
                       | ({42{fix_select[2]}} & fetch_odd_line)
                       | ({42{fix_select[3]}} & odd_next_line);
  wire [45:0] fix_pc = {fix_line, fix_slot};

  assign ras_top_pc = ({46{fix_valid}} & fix_pc) | ({46{~fix_valid}} & entry_pc[ras_top]);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ras_top <= 4'd0;
      ras_free <= 4'd1;
    end else begin
      ras_top <= push ? base_free : (pop ? base_link : base_top);
      ras_free <= push ? base_free + 4'd1 : base_free;
    end
  end

  // entries
  // A P1 push and the fix of a redirected call can land in the same cycle on different entries.
  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      wire select = push & (base_free == e);
      wire fix = fix_write & (fix_entry == e);
      wire pc_clock;
      reg  [45:0] return_address;

      bpu_clock_gate u_pc_gate (
        .clk     (clk),
        .en      ((select & write_pc) | fix),
        .test_en (scan_en),
        .gclk    (pc_clock)
      );

      always @(posedge pc_clock) begin
        return_address <= fix ? fix_pc : push_pc;
      end

      assign entry_pc[e] = return_address;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          entry_link[e] <= 4'd0;
        end else if (select) begin
          entry_link[e] <= base_top;
        end
      end
    end
  endgenerate

  // checkpoints written as blocks enter the queue
  wire [5:0] enq_row = enq_qidx[6:1];
  wire [5:0] even_row = enq_qidx[0] ? enq_row + 6'd1 : enq_row;
  wire [7:0] even_data = enq_qidx[0] ? enq1_checkpoint : enq0_checkpoint;
  wire [7:0] odd_data = enq_qidx[0] ? enq0_checkpoint : enq1_checkpoint;
  wire       even_write = enq_qidx[0] ? enq_valid[1] : enq_valid[0];
  wire       odd_write = enq_qidx[0] ? enq_valid[0] : enq_valid[1];

  genvar r;
  generate
    for (r = 0; r < 64; r = r + 1) begin : row
      wire even_clock;
      wire odd_clock;
      reg  [7:0] even_entry;
      reg  [7:0] odd_entry;

      bpu_clock_gate u_even_gate (
        .clk     (clk),
        .en      (even_write & (even_row == r)),
        .test_en (scan_en),
        .gclk    (even_clock)
      );

      bpu_clock_gate u_odd_gate (
        .clk     (clk),
        .en      (odd_write & (enq_row == r)),
        .test_en (scan_en),
        .gclk    (odd_clock)
      );

      always @(posedge even_clock) begin
        even_entry <= even_data;
      end

      always @(posedge odd_clock) begin
        odd_entry <= odd_data;
      end

      assign checkpoint[2*r] = even_entry;
      assign checkpoint[2*r+1] = odd_entry;
    end
  endgenerate

endmodule
