module bpu_btb (
  input  wire          clk,

  input  wire [7:0]    nb_index,
  input  wire          lookup_ce,
  input  wire [3:0]    p1_start_slot,
  input  wire [11:0]   p1_tag12,
  input  wire [45:0]   ras_top_pc,
  input  wire          predict_enable,

  input  wire          upd_go,
  input  wire [7:0]    upd_btb_ce,
  input  wire [7:0]    upd_btb_we,
  input  wire [7:0]    upd_btb_addr,
  input  wire [63:0]   upd_btb_wdata,

  input  wire          bist_sel,
  input  wire          b64_ce,
  input  wire          b64_we,
  input  wire [7:0]    b64_addr,
  input  wire [63:0]   b64_wdata,

  output wire [511:0]  btb_rdata,

  output wire          btb_taken,
  output wire [7:0]    btb_bank_taken,
  output wire [7:0]    btb_first,
  output wire [3:0]    btb_end_slot,
  output wire [1:0]    btb_end_kind,
  output wire [45:0]   btb_target,

  output wire [7:0]    btb_bank_hit,
  output wire [7:0]    btb_bank_slot,
  output wire [15:0]   btb_bank_kind,
  output wire [15:0]   btb_bank_counter,
  output wire [367:0]  btb_bank_target
);

  // start-slot mask from the address register, in parallel with the read
  wire [15:0] slot_allowed = 16'hffff << p1_start_slot;

  wire [7:0] bank_taken;
  wire [51:0] bank_value [0:7];

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      wire [63:0] rdata;

      // the update select is a register, so the loop sees one 2:1 level here
      wire [7:0] mem_addr = upd_go ? upd_btb_addr : nb_index;
      wire       mem_ce = upd_go ? upd_btb_ce[k] : lookup_ce;
      wire       mem_we = upd_go & upd_btb_we[k];

      bpu_sram_256x64 u_sram (
        .clk        (clk),
        .ce         (mem_ce),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (upd_btb_wdata),
        .rdata      (rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (b64_ce),
        .bist_we    (b64_we),
        .bist_addr  (b64_addr),
        .bist_wdata (b64_wdata)
      );

      assign btb_rdata[64*k+63:64*k] = rdata;

      wire hit = rdata[63] & (rdata[62:51] == p1_tag12);
      wire allowed = rdata[50] ? slot_allowed[2*k+1] : slot_allowed[2*k];
      wire unconditional = rdata[49] | rdata[48];
      assign bank_taken[k] = hit & allowed & (unconditional | rdata[47]) & predict_enable;

      assign btb_bank_hit[k] = hit;
      assign btb_bank_slot[k] = rdata[50];
      assign btb_bank_kind[2*k+1:2*k] = rdata[49:48];
      assign btb_bank_counter[2*k+1:2*k] = rdata[47:46];
      assign btb_bank_target[46*k+45:46*k] = (rdata[49:48] == 2'b10) ? ras_top_pc : rdata[45:0];

      localparam [2:0] BANK = k;
      assign bank_value[k] = {BANK, rdata[50], rdata[49:48], btb_bank_target[46*k+45:46*k]};
    end
  endgenerate

  // first taken bank, one-hot
  assign btb_first[0] = bank_taken[0];
  generate
    for (k = 1; k < 8; k = k + 1) begin : first_select
      assign btb_first[k] = bank_taken[k] & ~(|bank_taken[k-1:0]);
    end
  endgenerate

  assign btb_taken = |bank_taken;

  // The first taken bank is picked by a tree of 2:1 muxes steered by ORs of the lower
  // halves, so the target does not wait for the one-hot select.
  wire [51:0] level1 [0:3];
  wire [51:0] level2 [0:1];
  wire [2:0]  level1_taken = {bank_taken[5] | bank_taken[4], bank_taken[3] | bank_taken[2], bank_taken[1] | bank_taken[0]};

  generate
    for (k = 0; k < 4; k = k + 1) begin : pair_select
      assign level1[k] = bank_taken[2*k] ? bank_value[2*k] : bank_value[2*k+1];
    end
    for (k = 0; k < 2; k = k + 1) begin : half_select
      assign level2[k] = level1_taken[2*k] ? level1[2*k] : level1[2*k+1];
    end
  endgenerate

  wire [51:0] first_value = (level1_taken[0] | level1_taken[1]) ? level2[0] : level2[1];

  assign btb_bank_taken = bank_taken;
  assign btb_target = first_value[45:0];
  assign btb_end_kind = first_value[47:46];
  assign btb_end_slot = btb_taken ? first_value[51:48] : 4'd15;

endmodule
