module bpu_nba (
  input  wire          clk,
  input  wire          core_rst_n,

  input  wire          exe_redirect_valid,
  input  wire [6:0]    exe_redirect_qidx,
  input  wire [3:0]    exe_redirect_slot,
  input  wire [1:0]    exe_redirect_kind,
  input  wire          exe_redirect_taken,
  input  wire [45:0]   exe_redirect_pc,
  input  wire          dec_redirect_valid,
  input  wire [6:0]    dec_redirect_qidx,
  input  wire [3:0]    dec_redirect_slot,
  input  wire [1:0]    dec_redirect_kind,
  input  wire [45:0]   dec_redirect_pc,

  input  wire [7:0]    head_ptr,
  input  wire          upd_go,

  input  wire          btb_taken,
  input  wire [45:0]   btb_target,
  input  wire [1:0]    tat_pair_way,
  input  wire [91:0]   tat_way_target,

  input  wire          override_valid,
  input  wire [45:0]   override_target,
  input  wire [7:0]    override_alloc_ptr,

  output wire [7:0]    nb_index,
  output wire          lookup_ce,
  output reg           started,
  output reg  [45:0]   p1_pc,
  output wire [11:0]   p1_tag12,
  output wire          p1_advance,
  output wire [45:0]   sequential_pc,
  output reg  [7:0]    alloc_ptr,

  output reg           flush_valid,
  output reg  [7:0]    flush_ptr,
  output reg  [7:0]    redirect_ptr,
  output reg  [3:0]    redirect_slot,
  output reg  [1:0]    redirect_kind,
  output reg           redirect_taken
);

  reg  [45:0] redirect_pc;
  reg         p1_valid;
  reg  [3:0]  exe_window;

  // decode redirect filter
  wire [7:0] alloc_current = flush_valid ? flush_ptr : alloc_ptr;
  wire [7:0] queued_count = alloc_current - head_ptr;
  wire [6:0] dec_offset = dec_redirect_qidx - head_ptr[6:0];
  wire       dec_in_flight = {1'b0, dec_offset} < queued_count;
  wire       dec_accept = dec_redirect_valid & ~exe_redirect_valid & (exe_window == 4'd0) & dec_in_flight;
  wire       redirect_accept = exe_redirect_valid | dec_accept;

  // pointer of the redirected entry, with its wrap bit
  // The first execute redirect after reset names no entry, so the new path starts at the allocation pointer.
  wire [7:0] exe_ptr = {head_ptr[7] ^ (exe_redirect_qidx < head_ptr[6:0]), exe_redirect_qidx};
  wire [7:0] dec_ptr = {head_ptr[7] ^ (dec_redirect_qidx < head_ptr[6:0]), dec_redirect_qidx};
  wire [7:0] exe_flush_ptr = exe_ptr + 8'd1;
  wire [7:0] dec_flush_ptr = dec_ptr + 8'd1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      flush_valid <= 1'b0;
      flush_ptr <= 8'd0;
      redirect_ptr <= 8'd0;
      exe_window <= 4'd0;
    end else begin
      flush_valid <= redirect_accept;
      flush_ptr <= exe_redirect_valid ? (started ? exe_flush_ptr : alloc_ptr) : dec_flush_ptr;
      redirect_ptr <= exe_redirect_valid ? exe_ptr : dec_ptr;
      if (exe_redirect_valid) begin
        exe_window <= 4'd8;
      end else if (exe_window != 4'd0) begin
        exe_window <= exe_window - 4'd1;
      end
    end
  end

  // decode redirects count as taken
  always @(posedge clk) begin
    redirect_pc <= exe_redirect_valid ? exe_redirect_pc : dec_redirect_pc;
    redirect_slot <= exe_redirect_valid ? exe_redirect_slot : dec_redirect_slot;
    redirect_kind <= exe_redirect_valid ? exe_redirect_kind : dec_redirect_kind;
    redirect_taken <= exe_redirect_valid ? exe_redirect_taken : 1'b1;
  end

  // room for two blocks
  wire [7:0] in_flight = alloc_ptr - head_ptr;
  wire       room = in_flight <= 8'd126;
  assign p1_advance = p1_valid & room & ~flush_valid & ~override_valid;

  assign sequential_pc = {p1_pc[45:4] + 42'd1, 4'd0};
  assign p1_tag12 = p1_pc[23:12] ^ p1_pc[35:24] ^ {p1_pc[45:36], 2'b00};

  // next-block select
  // Only the prediction arrives late. Redirect, override and hold are muxed from registers
  // first, so the loop sees one AND-OR level after the target select.
  wire [45:0] registered_pc = flush_valid ? redirect_pc : (override_valid ? override_target : p1_pc);
  wire        select_pair0 = p1_advance & tat_pair_way[0];
  wire        select_pair1 = p1_advance & tat_pair_way[1];
  wire        select_taken = p1_advance & btb_taken & ~(tat_pair_way[0] | tat_pair_way[1]);
  wire        select_sequential = p1_advance & ~btb_taken;
  wire [45:0] nb_pc = ({46{select_pair0}} & tat_way_target[45:0])
                    | ({46{select_pair1}} & tat_way_target[91:46])
                    | ({46{select_taken}} & btb_target)
                    | ({46{select_sequential}} & sequential_pc)
                    | ({46{~p1_advance}} & registered_pc);
  assign nb_index = nb_pc[11:4];

  assign lookup_ce = (started | flush_valid) & ~upd_go;

  always @(posedge clk) begin
    p1_pc <= nb_pc;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      p1_valid <= 1'b0;
    end else begin
      started <= started | flush_valid;
      p1_valid <= lookup_ce;
    end
  end

  // allocation pointer
  wire [7:0] alloc_one = alloc_ptr + 8'd1;
  wire [7:0] alloc_two = alloc_ptr + 8'd2;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_ptr <= 8'd0;
    end else if (flush_valid) begin
      alloc_ptr <= flush_ptr;
    end else if (override_valid) begin
      alloc_ptr <= override_alloc_ptr;
    end else if (p1_advance) begin
      alloc_ptr <= (tat_pair_way[0] | tat_pair_way[1]) ? alloc_two : alloc_one;
    end
  end

endmodule
