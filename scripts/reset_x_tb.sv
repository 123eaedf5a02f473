`timescale 1ns / 1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.625 clk = ~clk;

  // fabric clock at 400 MHz with an offset, so the two domains do not share edges
  initial begin
    #0.41;
    forever #1.25 hclk = ~hclk;
  end

  wire        fetch0_valid;
  wire        fetch1_valid;
  wire [47:0] fetch0_addr;
  wire [47:0] fetch1_addr;
  wire [15:0] fetch0_slots;
  wire [15:0] fetch1_slots;
  wire [6:0]  fetch0_qidx;
  wire [6:0]  fetch1_qidx;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire [11:0] scan_out;

  // idle inputs
  bpu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fetch0_valid        (fetch0_valid),
    .fetch0_ready        (1'b1),
    .fetch0_addr         (fetch0_addr),
    .fetch0_slots        (fetch0_slots),
    .fetch0_qidx         (fetch0_qidx),
    .fetch1_valid        (fetch1_valid),
    .fetch1_ready        (1'b1),
    .fetch1_addr         (fetch1_addr),
    .fetch1_slots        (fetch1_slots),
    .fetch1_qidx         (fetch1_qidx),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsize               (3'd2),
    `include "bpu_idle_inputs.svh"
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (12'd0),
    .scan_out            (scan_out)
  );

  // outputs are judged from the second edge of their own clock with the reset low
  int clk_edges = 0;
  int hclk_edges = 0;
  int samples = 0;
  int unknown = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  task automatic judge(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("reset_x: %s is %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      judge("fetch0_valid", 64'(fetch0_valid));
      judge("fetch1_valid", 64'(fetch1_valid));
      judge("scan_out", 64'(scan_out));
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 2) begin
      judge("hreadyout", 64'(hreadyout));
      judge("hresp", 64'(hresp));
      judge("hrdata", 64'(hrdata));
    end
  end

  // both resets for twice their minimum, then idle
  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (400) @(posedge clk);
    $display("reset_x: %0d clk and %0d hclk cycles, %0d samples, %0d unknown", clk_edges, hclk_edges, samples,
             unknown);
    if (unknown > 0 || samples == 0) begin
      $fatal(1, "reset_x: control outputs unknown after reset");
    end
    $display("reset_x: no control output unknown after reset");
    $finish;
  end

  initial begin
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
  end

endmodule
