`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + 300;

  // clk and hclk in phase at 100 MHz
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // shift mode, every other input held low
  bpu dut (
    .clk                 (clock),
    .hclk                (clock),
    .rst_n               (1'b1),
    .hresetn             (1'b1),
    .test_mode           (1'b1),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fetch0_ready        (1'b0),
    .fetch1_ready        (1'b0),
    .hsize               (3'd0),
    `include "bpu_idle_inputs.svh"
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

  `include "macros.svh"

  // macro write enables at every rising edge in shift
  int shift_edges = 0;
  int write_edges [MACROS];

  always @(posedge clock) begin
    if (scan_en) begin
      shift_edges++;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_write_enable[m] !== 1'b0) begin
          if (write_edges[m] == 0) begin
            $display("scan_shift: macro %s pin %s is %b at %0.0f ns with scan_en high", MACRO_NAME[m], MACRO_PIN[m],
                     macro_write_enable[m], $realtime);
          end
          write_edges[m]++;
        end
      end
    end
  end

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
    int asserted = 0;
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

    for (int m = 0; m < MACROS; m++) begin
      if (write_edges[m] > 0) begin
        $display("scan_shift: macro %s pin %s asserted at %0d of %0d rising edges in shift", MACRO_NAME[m],
                 MACRO_PIN[m], write_edges[m], shift_edges);
        asserted++;
      end
    end
    $display("scan_shift: macro write enables during shift: %0d of %0d macros asserted", asserted, MACROS);

    if (misses > 0) begin
      $fatal(1, "scan_shift: %0d of 12 chains do not shift", misses);
    end
    if (shift_edges == 0) begin
      $fatal(1, "scan_shift: no rising edge with scan_en high, so no write enable was watched");
    end
    if (asserted > 0) begin
      $fatal(1, "scan_shift: %0d of %0d macros can write while scan_en is high", asserted, MACROS);
    end
    $display("scan_shift: every chain shifts its pattern after its length, %0d cycles", CYCLES);
    $finish;
  end

endmodule
