module bpu_tat (
  input  wire          clk,

  input  wire [7:0]    nb_index,
  input  wire          lookup_ce,
  input  wire [11:0]   p1_tag12,
  input  wire          pair_enable,
  input  wire [7:0]    btb_bank_taken,
  input  wire [7:0]    btb_bank_slot,
  input  wire [15:0]   btb_bank_kind,

  input  wire          upd_go,
  input  wire [1:0]    upd_tat_ce,
  input  wire [1:0]    upd_tat_we,
  input  wire [7:0]    upd_tat_addr,
  input  wire [63:0]   upd_tat_wdata,

  input  wire          bist_sel,
  input  wire          b64_ce,
  input  wire          b64_we,
  input  wire [7:0]    b64_addr,
  input  wire [63:0]   b64_wdata,

  output wire [127:0]  tat_rdata,

  output wire [1:0]    tat_pair_way,
  output wire [91:0]   tat_way_target,
  output wire [3:0]    tat_second_slot,
  output wire [1:0]    tat_second_kind,
  output wire          tat_hit,
  output wire          tat_hit_way,
  output wire          tat_strong
);

  wire [4:0] tag5 = p1_tag12[4:0] ^ p1_tag12[9:5] ^ {p1_tag12[11:10], 3'b000};

  // A never pairs when it ends in a return
  wire [7:0] source_ok;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank_kind
      assign source_ok[k] = ~(btb_bank_kind[2*k+1] & ~btb_bank_kind[2*k]);
    end
  endgenerate

  wire [1:0] way_match;
  wire [1:0] way_confident;
  wire [1:0] way_strong;
  wire [5:0] way_second [0:1];

  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : way
      wire [63:0] rdata;

      wire [7:0] mem_addr = upd_go ? upd_tat_addr : nb_index;
      wire       mem_ce = upd_go ? upd_tat_ce[w] : lookup_ce;
      wire       mem_we = upd_go & upd_tat_we[w];

      bpu_sram_256x64 u_sram (
        .clk        (clk),
        .ce         (mem_ce),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (upd_tat_wdata),
        .rdata      (rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (b64_ce),
        .bist_we    (b64_we),
        .bist_addr  (b64_addr),
        .bist_wdata (b64_wdata)
      );

      assign tat_rdata[64*w+63:64*w] = rdata;
      assign tat_way_target[46*w+45:46*w] = rdata[45:0];

      // source slot decoded per bank, ahead of the first-taken select
      wire [7:0] source_bank;
      for (k = 0; k < 8; k = k + 1) begin : source
        assign source_bank[k] = (rdata[57:55] == k) & (rdata[54] == btb_bank_slot[k]) & source_ok[k];
      end

      // same priority tree as the BTB target select
      wire [3:0] level1;
      wire [1:0] level2;
      for (k = 0; k < 4; k = k + 1) begin : pair_select
        assign level1[k] = btb_bank_taken[2*k] ? source_bank[2*k] : source_bank[2*k+1];
      end
      for (k = 0; k < 2; k = k + 1) begin : half_select
        assign level2[k] = (btb_bank_taken[4*k] | btb_bank_taken[4*k+1]) ? level1[2*k] : level1[2*k+1];
      end
      wire first_source = (|btb_bank_taken[3:0]) ? level2[0] : level2[1];

      wire tag_match = rdata[63] & (rdata[62:58] == tag5);
      assign way_match[w] = tag_match & first_source & (|btb_bank_taken);
      assign way_confident[w] = rdata[47] & (rdata[49] == rdata[48]) & pair_enable;
      assign way_strong[w] = rdata[47] & rdata[46];
      assign way_second[w] = rdata[53:48];
    end
  endgenerate

  wire [1:0] pair = way_match & way_confident;
  assign tat_pair_way = {pair[1] & ~pair[0], pair[0]};

  wire [5:0] second = pair[0] ? way_second[0] : way_second[1];

  assign tat_second_slot = second[5:2];
  assign tat_second_kind = second[1:0];

  assign tat_hit = |way_match;
  assign tat_hit_way = ~way_match[0];
  assign tat_strong = way_match[0] ? way_strong[0] : (way_match[1] & way_strong[1]);

endmodule
