module bpu_tage_table (
  input  wire          clk,

  input  wire          lookup_ce,
  input  wire [7:0]    look_index,
  input  wire [8:0]    look_tag,

  input  wire          update_select,
  input  wire [1:0]    upd_ce,
  input  wire [1:0]    upd_we,
  input  wire [7:0]    upd_addr,
  input  wire [33:0]   upd_wdata,

  input  wire          bist_sel,
  input  wire          b34_ce,
  input  wire          b34_we,
  input  wire [7:0]    b34_addr,
  input  wire [33:0]   b34_wdata,

  output wire [67:0]   rdata,
  output wire [1:0]    hit
);

  reg [8:0] p2_tag;

  always @(posedge clk) begin
    p2_tag <= look_tag;
  end

  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : way
      wire [33:0] word;

      wire [7:0] mem_addr = update_select ? upd_addr : look_index;
      wire       mem_ce = update_select ? upd_ce[w] : lookup_ce;
      wire       mem_we = update_select & upd_we[w];

      bpu_sram_256x34 u_sram (
        .clk        (clk),
        .ce         (mem_ce),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (upd_wdata),
        .rdata      (word),
        .bist_sel   (bist_sel),
        .bist_ce    (b34_ce),
        .bist_we    (b34_we),
        .bist_addr  (b34_addr),
        .bist_wdata (b34_wdata)
      );

      assign rdata[34*w+33:34*w] = word;
      assign hit[w] = (word[33:25] == p2_tag);
    end
  endgenerate

endmodule
