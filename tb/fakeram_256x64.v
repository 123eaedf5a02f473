module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  reg        counted = 1'b0;

  // a write cycle reads the old word; the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= bpu_tb_pkg::read_fault(bpu_tb_pkg::fault_256x64, bpu_tb_pkg::fault_256x64_low, int'(addr_in), mem[addr_in]);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // initial content census
  always @(posedge clk) begin
    if (!counted) begin
      counted <= 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (mem[i][63]) bpu_tb_pkg::dirty_words++;
      end
    end
  end

endmodule
