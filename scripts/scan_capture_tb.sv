`timescale 1ns / 1ps

`ifndef FOUR_STATE

module scan_capture_tb;

  `include "chains.svh"
  `include "input_count.svh"

  localparam int PATTERNS = 64;

  // tester clock at 100 MHz, clk and hclk in phase while shifting
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic clk_on = 1'b1;
  logic hclk_on = 1'b1;
  wire  clk = clock & clk_on;
  wire  hclk = clock & hclk_on;

  logic              scan_en = 1'b1;
  logic [11:0]       scan_in = '0;
  wire  [11:0]       scan_out;
  logic              rst_n = 1'b1;
  logic              hresetn = 1'b1;
  logic [INPUTS-1:0] inputs = '0;

  bpu dut (
    `include "inputs.svh"
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // synthesized netlist, clocked once per capture from the state read out of the scan flops
  logic reference_clk = 1'b0;
  logic reference_hclk = 1'b0;

  bpu_reference reference (
    `include "inputs.svh"
    .clk       (reference_clk),
    .hclk      (reference_hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .test_mode (1'b1),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  ()
  );

  `include "capture.svh"

  bit pattern [12][LONGEST];
  bit seen [12][LONGEST];
  bit loaded [FLOPS];
  bit functional [FLOPS];
  bit expected [FLOPS];
  bit expected_clock [FLOPS];
  bit captured_clock [FLOPS];
  int missed [FLOPS];

  logic [INPUTS-1:0] held_inputs;
  logic              held_rst_n;
  logic              held_hresetn;

  int records;
  int captures [2];
  int compared = 0;
  int load_misses = 0;
  int clock_misses = 0;
  int input_misses = 0;
  int reference_misses = 0;
  int reports = 0;

  function automatic string choose(bit value, string yes, string no);
    return value ? yes : no;
  endfunction

  // one edge of the reference from the loaded state and the netlist's macro read data
  task automatic reference_capture(bit on_clk);
    set_reference_state();
    copy_read_data();
    #0.01;
    if (on_clk) begin
      reference_clk = 1'b1;
    end else begin
      reference_hclk = 1'b1;
    end
    #0.01;
    read_reference_clocks();
    reference_clk = 1'b0;
    reference_hclk = 1'b0;
    #0.01;
    read_reference_state();
  endtask

  // Called at the falling edge after the last shift edge, returns at the falling edge after the capture edge. The
  // reference is worked out before the capture edge, while the macros still hold the read data that the flops see.
  task automatic capture(bit on_clk);
    scan_en = 1'b0;
    clk_on = on_clk;
    hclk_on = !on_clk;
    #1;

    // loaded state against the pattern
    read_netlist_state();
    for (int i = 0; i < FLOPS; i++) begin
      int chain = FLOP_CHAIN[i];
      bit value = pattern[chain][LONGEST - 1 - FLOP_POSITION[i]] ^ FLOP_LOAD_INVERTED[i];
      loaded[i] = netlist_state[i];
      if (netlist_state[i] != value) begin
        if (load_misses < 10) begin
          $display("scan_capture: flop %s loaded %b, the pattern gives %b", FLOP_NAME[i], netlist_state[i], value);
        end
        load_misses++;
      end
    end
    read_read_data();
    held_inputs = inputs;
    held_rst_n = rst_n;
    held_hresetn = hresetn;

    reference_capture(on_clk);
    for (int i = 0; i < FLOPS; i++) begin
      expected[i] = reference_state[i];
      expected_clock[i] = reference_clock[i];
    end

    // functional inputs just before the capture edge
    read_netlist_inputs();
    for (int i = 0; i < FLOPS; i++) begin
      functional[i] = netlist_input[i];
    end
    if (clock) begin
      $fatal(1, "scan_capture: FAIL, the reference was not done before the capture edge");
    end

    @(posedge clock);
    #1;
    read_netlist_clocks();
    for (int i = 0; i < FLOPS; i++) begin
      captured_clock[i] = netlist_clock[i];
    end

    @(negedge clock);
    scan_en = 1'b1;
    clk_on = 1'b1;
    hclk_on = 1'b1;
    captures[on_clk ? 0 : 1]++;
  endtask

  function automatic void report(int number, int i, bit value, string what);
    if (reports < 20) begin
      $display("scan_capture: pattern %0d: flop %s (chain %0d position %0d, %s) loaded %b, captured %b, %s",
               number, FLOP_NAME[i], FLOP_CHAIN[i], FLOP_POSITION[i], choose(FLOP_HCLK[i], "hclk", "clk"), loaded[i],
               value, what);
    end
    reports++;
  endfunction

  // Unloaded bits against the functional input and clock of each flop at the capture edge and against the
  // reference. The capture goes to the four-state run as one record.
  function automatic void compare(int number, bit on_clk);
    bit [FLOPS-1:0] state_bits;
    bit [FLOPS-1:0] unloaded_bits;
    int clocked = 0;
    int changed = 0;
    int misses = 0;
    for (int i = 0; i < FLOPS; i++) begin
      int chain = FLOP_CHAIN[i];
      bit value = seen[chain][CHAIN_LENGTH[chain] - 1 - FLOP_POSITION[i]] ^ FLOP_UNLOAD_INVERTED[i];
      bit own = captured_clock[i] ? functional[i] : loaded[i];
      bit miss = 0;
      clocked += captured_clock[i];
      changed += value != loaded[i];
      if (captured_clock[i] != expected_clock[i]) begin
        report(number, i, value, $sformatf("clock %s at the %s capture edge, the reference's %s",
               choose(captured_clock[i], "rose", "stayed low"), choose(on_clk, "clk", "hclk"),
               choose(expected_clock[i], "rose", "stayed low")));
        clock_misses++;
        miss = 1;
      end
      if (value != own) begin
        report(number, i, value, $sformatf("its functional input was %b before the edge, clock %s", functional[i],
               choose(captured_clock[i], "rose", "stayed low")));
        input_misses++;
        miss = 1;
      end
      if (value != expected[i]) begin
        report(number, i, value, $sformatf("the reference captured %b", expected[i]));
        reference_misses++;
        miss = 1;
      end
      missed[i] += miss;
      misses += miss;
      state_bits[i] = loaded[i];
      unloaded_bits[i] = value;
      compared++;
    end
    $display("%7d  %4s  %7d  %5d  %7d  %6d", number, choose(on_clk, "clk", "hclk"), clocked, FLOPS - clocked,
             changed, misses);

    $fwrite(records, "pattern %0d %0d\n", number, on_clk);
    $fwrite(records, "%b %b %b\n", held_rst_n, held_hresetn, held_inputs);
    $fwrite(records, "%b\n%b\n", state_bits, unloaded_bits);
    for (int m = 0; m < MACROS; m++) begin
      $fwrite(records, "%h\n", read_data[m]);
    end
  endfunction

  initial begin
    int unsigned state = 32'h6d2b79f5;
    int flops_missed = 0;
    records = $fopen("captures.txt", "w");
    if (records == 0) begin
      $fatal(1, "scan_capture: FAIL, cannot write captures.txt");
    end
    $display("pattern  edge  clocked   held  changed  misses");
    @(negedge clock);
    for (int number = 0; number <= PATTERNS; number++) begin

      // shift out the last capture and in the next pattern, inputs set before the last shift edge
      for (int t = 0; t < LONGEST; t++) begin
        for (int chain = 0; chain < 12; chain++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][t] = state[0];
          seen[chain][t] = scan_out[CHAIN_OUT[chain]];
          scan_in[chain] = pattern[chain][t];
        end
        // Each reset is asserted in one pattern of four, because a reset clears most of its domain and
        // leaves little of the function to compare.
        if (t == LONGEST - 1) begin
          for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
            inputs[bit_index] = $urandom_range(1);
          end
          rst_n = $urandom_range(3) != 0;
          hresetn = $urandom_range(3) != 0;
        end
        @(negedge clock);
      end
      if (number > 0) begin
        compare(number - 1, (number - 1) % 2 == 0);
      end
      if (number == PATTERNS) break;

      // even patterns capture on clk, odd ones on hclk
      capture(number % 2 == 0);
    end
    $fclose(records);

    $display("scan_capture: captures %0d on clk, %0d on hclk, %0d flops each, %0d bits compared", captures[0],
             captures[1], FLOPS, compared);
    for (int i = 0; i < FLOPS; i++) begin
      if (missed[i] > 0) begin
        if (flops_missed < 20) begin
          $display("scan_capture: flop %s missed in %0d patterns", FLOP_NAME[i], missed[i]);
        end
        flops_missed++;
      end
    end
    if (load_misses > 0) begin
      $fatal(1, "scan_capture: FAIL, %0d loaded bits differ from the pattern", load_misses);
    end
    if (clock_misses + input_misses + reference_misses > 0) begin
      $fatal(1, "scan_capture: FAIL, %0d flops missed: %0d clocks differ from the reference, %0d bits %s, %0d bits %s",
             flops_missed, clock_misses, input_misses, "from the functional input", reference_misses,
             "from the reference");
    end
    if (captures[0] == 0 || captures[1] == 0) begin
      $fatal(1, "scan_capture: FAIL, no capture on one of the clocks");
    end
    $display("scan_capture: two-state run passed, every flop captured its functional input as the reference did");
    $finish;
  end

endmodule

`else

module scan_capture_x_tb;

  `include "input_count.svh"
  `include "four_state.vh"

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n;
  reg hresetn;
  reg [INPUTS-1:0] inputs;
  reg [FLOPS-1:0] unloaded;
  reg [FLOPS-1:0] captured;

  bpu dut (
    `include "inputs.svh"
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .test_mode (1'b1),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  ()
  );

  integer x_bits [FLOPS];
  integer by_macro [MACROS];
  reg [FLOPS-1:0] alone;

  // A flop whose clock is X keeps its state only when its data equals it.
  task automatic evaluate(input bit on_clk, input integer unknown);
    set_state();
    set_read_data(unknown);
    #1;
    read_data_pins();
    if (on_clk) begin
      clk = 1'b1;
    end else begin
      hclk = 1'b1;
    end
    #1;
    read_clock_pins();
    clk = 1'b0;
    hclk = 1'b0;
    #1;
    for (int i = 0; i < FLOPS; i++) begin
      if (clocks[i] === 1'b1) begin
        captured[i] = data[i];
      end else if (clocks[i] === 1'b0 || data[i] === state[i]) begin
        captured[i] = state[i];
      end else begin
        captured[i] = 1'bx;
      end
    end
  endtask

  function automatic integer unknown_count;
    unknown_count = 0;
    for (int i = 0; i < FLOPS; i++) begin
      unknown_count += captured[i] === 1'bx;
    end
  endfunction

  initial begin
    integer records;
    integer number;
    integer on_clk;
    integer patterns [2];
    integer totals [2];
    integer several;
    integer unexplained;
    integer disagree;
    integer ever;
    integer count;
    integer sources;
    several = 0;
    unexplained = 0;
    disagree = 0;
    ever = 0;
    patterns[0] = 0;
    patterns[1] = 0;
    totals[0] = 0;
    totals[1] = 0;
    for (int i = 0; i < FLOPS; i++) begin
      x_bits[i] = 0;
    end
    for (int m = 0; m < MACROS; m++) begin
      by_macro[m] = 0;
    end
    records = $fopen("captures.txt", "r");
    if (records == 0) begin
      $display("scan_capture: FAIL, no captures.txt from the two-state run");
      $finish;
    end
    $display("pattern  edge  X bits  macros");
    while ($fscanf(records, "pattern %d %d\n", number, on_clk) == 2) begin
      if ($fscanf(records, "%b %b %b\n", rst_n, hresetn, inputs) != 3 || $fscanf(records, "%b\n", state) != 1
          || $fscanf(records, "%b\n", unloaded) != 1) begin
        $display("scan_capture: FAIL, unparsed record of pattern %0d in captures.txt", number);
        $finish;
      end
      for (int m = 0; m < MACROS; m++) begin
        if ($fscanf(records, "%h\n", read_data[m]) != 1) begin
          $display("scan_capture: FAIL, unparsed read data of pattern %0d in captures.txt", number);
          $finish;
        end
      end
      patterns[on_clk ? 0 : 1]++;

      // read data as in the two-state run, so every bit is known and as unloaded
      evaluate(on_clk, -1);
      for (int i = 0; i < FLOPS; i++) begin
        if (captured[i] === 1'bx) begin
          if (unexplained < 10) begin
            $display("scan_capture: pattern %0d: flop %s captured X with the macro read data known", number,
                     flop_name(i));
          end
          unexplained++;
        end else if (captured[i] !== unloaded[i]) begin
          if (disagree < 10) begin
            $display("scan_capture: pattern %0d: flop %s captured %b in four states, %b unloaded", number, flop_name(i),
                     captured[i], unloaded[i]);
          end
          disagree++;
        end
      end

      // every macro's read data X, then one macro at a time
      evaluate(on_clk, -2);
      count = unknown_count();
      totals[on_clk ? 0 : 1] += count;
      sources = 0;
      if (count > 0) begin
        reg [FLOPS-1:0] unknown;
        for (int i = 0; i < FLOPS; i++) begin
          unknown[i] = captured[i] === 1'bx;
          if (unknown[i]) begin
            ever += x_bits[i] == 0;
            x_bits[i]++;
          end
        end
        alone = '0;
        for (int m = 0; m < MACROS; m++) begin
          evaluate(on_clk, m);
          sources += unknown_count() > 0;
          for (int i = 0; i < FLOPS; i++) begin
            if (captured[i] === 1'bx) begin
              by_macro[m]++;
              alone[i] = 1'b1;
            end
          end
        end
        for (int i = 0; i < FLOPS; i++) begin
          several += unknown[i] && !alone[i];
        end
      end
      $display("%7d  %4s  %6d  %6d", number, on_clk ? "clk" : "hclk", count, sources);
    end
    $fclose(records);

    $display("scan_capture: four-state captures: %0d on clk, %0d on hclk", patterns[0], patterns[1]);
    $display("scan_capture: X bits captured: %0d in clk captures, %0d in hclk captures, %0d flops at least once",
             totals[0], totals[1], ever);
    for (int m = 0; m < MACROS; m++) begin
      if (by_macro[m] > 0) begin
        $display("scan_capture: X source: macro %s read data, %0d captured bits in all", macro_name(m), by_macro[m]);
      end
    end
    if (several > 0) begin
      $display("scan_capture: X source: read data of several macros together, %0d captured bits", several);
    end
    for (int i = 0; i < FLOPS; i++) begin
      if (x_bits[i] > 0) begin
        $display("x %0d %0d", i, x_bits[i]);
      end
    end
    if (patterns[0] == 0 || patterns[1] == 0) begin
      $display("scan_capture: FAIL, the four-state run has no capture on one of the clocks");
    end else if (unexplained > 0) begin
      $display("scan_capture: FAIL, %0d bits captured X with every macro's read data known", unexplained);
    end else if (disagree > 0) begin
      $display("scan_capture: FAIL, %0d bits differ between the four-state capture and the unload", disagree);
    end else begin
      $display("scan_capture: four-state run passed, X only from macro read data");
    end
    $finish;
  end

endmodule

`endif
