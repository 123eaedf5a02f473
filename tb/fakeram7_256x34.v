module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // a write cycle reads the old word; the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 34'(bpu_tb_pkg::read_fault(bpu_tb_pkg::fault_256x34, bpu_tb_pkg::fault_256x34_low, int'(addr_in), 64'(mem[addr_in])));
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
