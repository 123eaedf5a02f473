module bpu_rf_64x64 (
  input  wire        clk,
  input  wire        re,
  input  wire [5:0]  raddr,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,
  input  wire        bist_sel,
  input  wire        bist_re,
  input  wire        bist_we,
  input  wire [5:0]  bist_addr,
  input  wire [63:0] bist_wdata
);

  // test input mux, the single 2:1 level allowed on macro inputs
  wire        mem_re = bist_sel ? bist_re : re;
  wire        mem_we = bist_sel ? bist_we : we;
  wire [5:0]  mem_raddr = bist_sel ? bist_addr : raddr;
  wire [5:0]  mem_waddr = bist_sel ? bist_addr : waddr;
  wire [63:0] mem_wdata = bist_sel ? bist_wdata : wdata;

  fakeregfile_64x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (mem_re),
    .raddr_in  (mem_raddr),
    .wen_in    (mem_we),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
