module bpu_bist_compare #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             clear,
  input  wire             compare_en,
  input  wire             expect_even,
  input  wire             expect_odd,
  input  wire [WIDTH-1:0] rdata,
  output reg              fail
);

  wire [WIDTH-1:0] expected;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_expect
      assign expected[i] = (i % 2 == 1) ? expect_odd : expect_even;
    end
  endgenerate

  wire mismatch = |(rdata ^ expected);

  // Sticky fail flag, cleared by a start alone. It must keep a finished run's result across a core reset until
  // the acknowledge has crossed to hclk.
  always @(posedge clk) begin
    if (clear) begin
      fail <= 1'b0;
    end else if (compare_en && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
