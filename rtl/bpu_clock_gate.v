module bpu_clock_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  reg enable_latch;

  // latch is open while the clock is low, so the enable cannot glitch the gated clock
  always_latch begin
    if (!clk) begin
      enable_latch = en | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
