`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + 300;

  // clk and hclk in phase at 100 MHz
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // shift mode, every other input held low
  bpu dut (
    .clk                 (clock),
    .hclk                (clock),
    .rst_n               (1'b1),
    .hresetn             (1'b1),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fetch0_ready        (1'b0),
    .fetch1_ready        (1'b0),
    .dec_redirect_valid  (1'b0),
    .dec_redirect_qidx   (7'd0),
    .dec_redirect_slot   (4'd0),
    .dec_redirect_kind   (2'd0),
    .dec_redirect_target (48'd0),
    .exe_redirect_valid  (1'b0),
    .exe_redirect_qidx   (7'd0),
    .exe_redirect_slot   (4'd0),
    .exe_redirect_kind   (2'd0),
    .exe_redirect_taken  (1'b0),
    .exe_redirect_target (48'd0),
    .ret0_valid          (1'b0),
    .ret0_qidx           (7'd0),
    .ret0_branch_mask    (16'd0),
    .ret0_taken_mask     (16'd0),
    .ret0_kind           (2'd0),
    .ret0_target         (48'd0),
    .ret1_valid          (1'b0),
    .ret1_qidx           (7'd0),
    .ret1_branch_mask    (16'd0),
    .ret1_taken_mask     (16'd0),
    .ret1_kind           (2'd0),
    .ret1_target         (48'd0),
    .hsel                (1'b0),
    .haddr               (12'd0),
    .htrans              (2'd0),
    .hwrite              (1'b0),
    .hsize               (3'd0),
    .hwdata              (32'd0),
    .hready              (1'b1),
    .fetch0_valid        (),
    .fetch0_addr         (),
    .fetch0_slots        (),
    .fetch0_qidx         (),
    .fetch1_valid        (),
    .fetch1_addr         (),
    .fetch1_slots        (),
    .fetch1_qidx         (),
    .hreadyout           (),
    .hrdata              (),
    .hresp               ()
  );

  bit pattern [12][CYCLES];
  bit seen [12][CYCLES];

  // The first match of the whole pattern gives the chain's length and polarity as simulated.
  function automatic void measure(int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 0;
    for (int d = 0; d < CYCLES - 256; d++) begin
      bit flip = seen[chain][d] ^ pattern[chain][0];
      bit match = 1;
      for (int t = d; t < CYCLES; t++) begin
        if (seen[chain][t] != (pattern[chain][t - d] ^ flip)) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        delay = d;
        inverted = flip;
        return;
      end
    end
  endfunction

  // drive and sample at the falling edge, so every rising edge shifts one bit
  initial begin
    int misses = 0;
    int unsigned state = 32'h2545f491;
    for (int chain = 0; chain < 12; chain++) begin
      for (int t = 0; t < CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][t] = state[0];
      end
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < 12; chain++) begin
        seen[chain][t] = scan_out[CHAIN_OUT[chain]];
        scan_in[chain] = pattern[chain][t];
      end
    end

    $display("chain  netlist length  shifted length  netlist polarity  shifted polarity");
    for (int chain = 0; chain < 12; chain++) begin
      int delay;
      bit inverted;
      measure(chain, delay, inverted);
      $display("%5d  %14d  %14d  %16s  %16s", chain, CHAIN_LENGTH[chain], delay,
               CHAIN_INVERTED[chain] ? "inverted" : "true", delay < 0 ? "-" : inverted ? "inverted" : "true");
      if (delay < 0) begin
        $display("scan_shift: chain %0d: pattern never seen on scan_out[%0d]", chain, CHAIN_OUT[chain]);
        misses++;
      end else if (delay != CHAIN_LENGTH[chain] || inverted != CHAIN_INVERTED[chain]) begin
        $display("scan_shift: chain %0d: pattern seen after %0d cycles, %s, expected %0d, %s", chain, delay,
                 inverted ? "inverted" : "true", CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true");
        misses++;
      end
    end
    if (misses > 0) begin
      $fatal(1, "scan_shift: %0d of 12 chains do not shift", misses);
    end
    $display("scan_shift: every chain shifts its pattern after its length, %0d cycles", CYCLES);
    $finish;
  end

endmodule
