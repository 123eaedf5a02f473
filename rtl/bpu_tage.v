module bpu_tage #(
  parameter N = 4
) (
  input  wire            clk,
  input  wire            core_rst_n,
  input  wire            predict_enable,
  input  wire            override_enable,

  input  wire            p1_advance,
  input  wire [45:0]     p1_pc,
  input  wire [7:0]      alloc_ptr,
  input  wire [8*N-1:0]  look_index,
  input  wire [9*N-1:0]  look_tag,

  input  wire [7:0]      btb_first,
  input  wire [45:0]     btb_target,
  input  wire [7:0]      btb_bank_hit,
  input  wire [7:0]      btb_bank_slot,
  input  wire [15:0]     btb_bank_kind,
  input  wire [15:0]     btb_bank_counter,
  input  wire [367:0]    btb_bank_target,

  input  wire [1:0]      tat_pair_way,
  input  wire [3:0]      tat_second_slot,
  input  wire [1:0]      tat_second_kind,
  input  wire            tat_hit,
  input  wire            tat_hit_way,
  input  wire            tat_strong,

  input  wire [3:0]      ras_top,
  input  wire [3:0]      ras_free,
  input  wire [3:0]      ras_after_top,
  input  wire [3:0]      ras_after_free,

  input  wire            flush_valid,

  input  wire            upd_go,
  input  wire [2*N-1:0]  upd_tage_ce,
  input  wire [2*N-1:0]  upd_tage_we,
  input  wire [8*N-1:0]  upd_tage_addr,
  input  wire [34*N-1:0] upd_tage_wdata,

  input  wire            bist_sel,
  input  wire            b34_ce,
  input  wire            b34_we,
  input  wire [7:0]      b34_addr,
  input  wire [33:0]     b34_wdata,

  output wire [68*N-1:0] tage_rdata,

  output wire [1:0]      enq_valid,
  output wire [7:0]      enq_ptr,
  output wire [45:0]     enq0_pc,
  output wire [3:0]      enq0_end,
  output wire            enq0_taken,
  output wire [7:0]      enq0_index,
  output wire [11:0]     enq0_tag12,
  output wire [39:0]     enq0_meta,
  output wire [45:0]     enq1_pc,
  output wire [3:0]      enq1_end,
  output wire            enq1_taken,
  output wire [7:0]      enq1_index,
  output wire [11:0]     enq1_tag12,
  output wire [39:0]     enq1_meta,
  output wire [7:0]      enq0_checkpoint,
  output wire [7:0]      enq1_checkpoint,

  output reg             override_valid,
  output reg  [45:0]     override_target,
  output reg  [7:0]      override_ptr,
  output reg  [7:0]      override_alloc_ptr,
  output reg             override_taken,
  output reg  [3:0]      override_ras_top,
  output reg  [3:0]      override_ras_free,
  output reg             override_ras_push,
  output reg             override_ras_pop,
  output reg  [45:0]     override_ras_pc
);

  // update writes land in the cycle after the grant, when P1 holds no block
  reg update_select;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      update_select <= 1'b0;
    end else begin
      update_select <= upd_go;
    end
  end

  wire [2*N-1:0] table_hit;

  genvar t;
  generate
    for (t = 0; t < N; t = t + 1) begin : tagged_table
      bpu_tage_table u_table (
        .clk           (clk),
        .lookup_ce     (p1_advance),
        .look_index    (look_index[8*t +: 8]),
        .look_tag      (look_tag[9*t +: 9]),
        .update_select (update_select),
        .upd_ce        (upd_tage_ce[2*t +: 2]),
        .upd_we        (upd_tage_we[2*t +: 2]),
        .upd_addr      (upd_tage_addr[8*t +: 8]),
        .upd_wdata     (upd_tage_wdata[34*t +: 34]),
        .bist_sel      (bist_sel),
        .b34_ce        (b34_ce),
        .b34_we        (b34_we),
        .b34_addr      (b34_addr),
        .b34_wdata     (b34_wdata),
        .rdata         (tage_rdata[68*t +: 68]),
        .hit           (table_hit[2*t +: 2])
      );
    end
  endgenerate

  // P2 block registers, loaded every cycle and qualified by p2_valid
  reg         p2_valid;
  reg [45:0]  p2_pc;
  reg [7:0]   p2_ptr;
  reg [7:0]   p2_first;
  reg [7:0]   p2_bank_hit;
  reg [7:0]   p2_bank_slot;
  reg [15:0]  p2_bank_kind;
  reg [15:0]  p2_bank_counter;
  reg [367:0] p2_bank_target;
  reg         p2_pair;
  reg [45:0]  p2_second_pc;
  reg [3:0]   p2_second_slot;
  reg [1:0]   p2_second_kind;
  reg         p2_tat_hit;
  reg         p2_tat_hit_way;
  reg         p2_tat_strong;
  reg [3:0]   p2_ras_top;
  reg [3:0]   p2_ras_free;
  reg [3:0]   p2_ras_after_top;
  reg [3:0]   p2_ras_after_free;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_advance;
    end
  end

  always @(posedge clk) begin
    p2_pc <= p1_pc;
    p2_ptr <= alloc_ptr;
    p2_first <= btb_first;
    p2_bank_hit <= btb_bank_hit;
    p2_bank_slot <= btb_bank_slot;
    p2_bank_kind <= btb_bank_kind;
    p2_bank_counter <= btb_bank_counter;
    p2_bank_target <= btb_bank_target;
    p2_pair <= tat_pair_way[0] | tat_pair_way[1];
    p2_second_pc <= btb_target;
    p2_second_slot <= tat_second_slot;
    p2_second_kind <= tat_second_kind;
    p2_tat_hit <= tat_hit;
    p2_tat_hit_way <= tat_hit_way;
    p2_tat_strong <= tat_strong;
    p2_ras_top <= ras_top;
    p2_ras_free <= ras_free;
    p2_ras_after_top <= ras_after_top;
    p2_ras_after_free <= ras_after_free;
  end

  // provider is the longest-history hit
  reg [2:0]  provider;
  reg        provider_way;
  reg [23:0] provider_counters;
  integer    i;
  integer    b;

  always @(*) begin
    provider = 3'd0;
    provider_way = 1'b0;
    provider_counters = 24'd0;
    for (i = 0; i < N; i = i + 1) begin
      if (table_hit[2*i] | table_hit[2*i+1]) begin
        provider = i[2:0] + 3'd1;
        provider_way = ~table_hit[2*i];
        provider_counters = table_hit[2*i] ? tage_rdata[68*i +: 24] : tage_rdata[68*i+34 +: 24];
      end
    end
  end

  // per-bank direction and the first taken bank
  wire [15:0] slot_allowed = 16'hffff << p2_pc[3:0];
  wire [7:0]  bank_taken;
  wire [7:0]  bank_strong;
  wire [7:0]  bank_weak;

  // with overrides off the BTB counters decide, even where a table provides
  wire        tagged_decides = override_enable & (provider != 3'd0);

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      wire [2:0] tagged_counter = provider_counters[3*k +: 3];
      wire [1:0] base_counter = p2_bank_counter[2*k +: 2];
      wire       conditional = (p2_bank_kind[2*k +: 2] == 2'b00);
      wire       direction = (provider != 3'd0) ? tagged_counter[2] : base_counter[1];
      wire       saturated = tagged_decides ? ((tagged_counter == 3'd7) | (tagged_counter == 3'd0))
                                            : ((base_counter == 2'd3) | (base_counter == 2'd0));
      wire       allowed = p2_bank_slot[k] ? slot_allowed[2*k+1] : slot_allowed[2*k];
      assign bank_taken[k] = p2_bank_hit[k] & allowed & (~conditional | direction) & predict_enable;
      assign bank_strong[k] = p2_bank_hit[k] & (~conditional | saturated);
      assign bank_weak[k] = p2_bank_hit[k] & allowed & conditional & (base_counter == 2'b01) & ~tagged_decides;
    end
  endgenerate

  // first conditional that the BTB counter predicts not taken at 01, stepped to 00 at retire
  reg [3:0] weak_slot;
  integer   w;

  always @(*) begin
    weak_slot = 4'd0;
    for (w = 7; w >= 0; w = w - 1) begin
      if (bank_weak[w]) begin
        weak_slot = {w[2:0], p2_bank_slot[w]};
      end
    end
  end

  wire [7:0] tage_first;
  assign tage_first[0] = bank_taken[0];
  generate
    for (k = 1; k < 8; k = k + 1) begin : first_select
      assign tage_first[k] = bank_taken[k] & ~(|bank_taken[k-1:0]);
    end
  endgenerate

  // with overrides off the P1 block end stands
  wire       differs = override_enable & (tage_first != p2_first);
  wire [7:0] final_first = override_enable ? tage_first : p2_first;
  wire       final_taken = |final_first;

  reg [45:0] final_target;
  reg [1:0]  final_kind;
  reg [2:0]  final_bank;
  reg        final_slot_bit;

  always @(*) begin
    final_target = 46'd0;
    final_kind = 2'd0;
    final_bank = 3'd0;
    final_slot_bit = 1'b0;
    for (b = 0; b < 8; b = b + 1) begin
      final_target = final_target | ({46{final_first[b]}} & p2_bank_target[46*b +: 46]);
      final_kind = final_kind | ({2{final_first[b]}} & p2_bank_kind[2*b +: 2]);
      final_bank = final_bank | ({3{final_first[b]}} & b[2:0]);
      final_slot_bit = final_slot_bit | (final_first[b] & p2_bank_slot[b]);
    end
  end

  wire [3:0]  final_end = final_taken ? {final_bank, final_slot_bit} : 4'd15;
  wire [45:0] sequential_pc = {p2_pc[45:4] + 42'd1, 4'd0};
  wire [45:0] return_pc = final_taken & (final_end != 4'd15) ? {p2_pc[45:4], final_end + 4'd1} : sequential_pc;

  // a pair whose second slot lies below B's start is dropped and B is fetched afresh
  wire second_behind = p2_pair & (p2_second_slot < p2_second_pc[3:0]);

  wire live = p2_valid & ~flush_valid & ~override_valid;
  wire override = live & (differs | second_behind);
  wire second_live = live & p2_pair & ~override;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      override_valid <= 1'b0;
    end else begin
      override_valid <= override;
    end
  end

  always @(posedge clk) begin
    override_target <= differs ? (final_taken ? final_target : sequential_pc) : p2_second_pc;
    override_ptr <= p2_ptr;
    override_alloc_ptr <= p2_ptr + 8'd1;
    override_taken <= final_taken;
    override_ras_top <= p2_ras_top;
    override_ras_free <= p2_ras_free;
    override_ras_push <= final_taken & (final_kind == 2'b01);
    override_ras_pop <= final_taken & (final_kind == 2'b10);
    override_ras_pc <= return_pc;
  end

  // enqueue at the end of P2
  assign enq_valid = {second_live, live};
  assign enq_ptr = p2_ptr;

  assign enq0_pc = p2_pc;
  assign enq0_end = final_end;
  assign enq0_taken = final_taken;
  assign enq0_index = p2_pc[11:4];
  assign enq0_tag12 = p2_pc[23:12] ^ p2_pc[35:24] ^ {p2_pc[45:36], 2'b00};
  assign enq0_meta = {final_end, final_taken, final_kind, p2_bank_hit, bank_strong,
                      provider, provider_way, weak_slot,
                      second_live, 1'b0, p2_tat_hit, p2_tat_hit_way, p2_tat_strong, differs,
                      |bank_weak, tagged_decides, 1'b0};

  assign enq1_pc = p2_second_pc;
  assign enq1_end = p2_second_slot;
  assign enq1_taken = 1'b1;
  assign enq1_index = p2_second_pc[11:4];
  assign enq1_tag12 = p2_second_pc[23:12] ^ p2_second_pc[35:24] ^ {p2_second_pc[45:36], 2'b00};
  assign enq1_meta = {p2_second_slot, 1'b1, p2_second_kind, 8'd0, 8'd0,
                      3'd0, 1'b0, 4'd0,
                      1'b0, 1'b1, p2_tat_hit, p2_tat_hit_way, p2_tat_strong, 1'b0, 3'b000};

  assign enq0_checkpoint = {p2_ras_free, p2_ras_top};
  assign enq1_checkpoint = {p2_ras_after_free, p2_ras_after_top};

endmodule
