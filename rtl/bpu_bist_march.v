module bpu_bist_march #(
  parameter ADDR_BITS = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 start,
  input  wire                 stop,
  output reg                  mem_ce,
  output reg                  mem_we,
  output reg  [ADDR_BITS-1:0] mem_addr,
  output reg                  data_even,
  output reg                  data_odd,
  output reg                  compare_en,
  output reg                  expect_even,
  output reg                  expect_odd,
  output wire                 idle
);

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // checkerboard first, so the solid pass leaves every word zero
  reg                 active;
  reg                 background;
  reg [2:0]           element;
  reg                 phase;
  reg [ADDR_BITS-1:0] count;

  wire paired = (element != 3'd0) & (element != 3'd5);
  wire is_write = (element == 3'd0) | phase;
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire last_address = &count;
  wire last_element = (element == 3'd5);

  // data polarity of the current operation
  reg polarity;
  always @(*) begin
    case (element)
      3'd1: polarity = phase;
      3'd2: polarity = ~phase;
      3'd3: polarity = phase;
      3'd4: polarity = ~phase;
      default: polarity = 1'b0;
    endcase
  end

  wire [ADDR_BITS-1:0] address = descending ? ~count : count;

  // checkerboard flips with the row parity
  wire checker_flip = background & address[0];
  wire pattern_even = polarity ^ checker_flip;
  wire pattern_odd = polarity ^ background ^ checker_flip;

  // sequence
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      active <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      count <= {ADDR_BITS{1'b0}};
    end else if (start) begin
      active <= 1'b1;
      background <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      count <= {ADDR_BITS{1'b0}};
    end else if (active) begin
      if (paired && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        count <= count + 1'b1;
        if (last_address) begin
          if (last_element) begin
            element <= 3'd0;
            background <= 1'b0;
            active <= background;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // memory bus
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= active;
      mem_we <= active & is_write;
    end
  end

  always @(posedge clk) begin
    if (active) begin
      mem_addr <= address;
      data_even <= pattern_even;
      data_odd <= pattern_odd;
    end
  end

  // expected data one cycle after the read
  always @(posedge clk) begin
    if (!rst_n || stop) begin
      compare_en <= 1'b0;
    end else begin
      compare_en <= mem_ce & ~mem_we;
    end
  end

  always @(posedge clk) begin
    expect_even <= data_even;
    expect_odd <= data_odd;
  end

  assign idle = ~active & ~mem_ce & ~compare_en;

endmodule
