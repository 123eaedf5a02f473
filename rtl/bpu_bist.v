module bpu_bist #(
  parameter NUM_TAGGED_TABLES = 4
) (
  input  wire                           clk,
  input  wire                           rst_n,
  input  wire                           scan_en,

  input  wire                           bist_req_sync,
  output reg                            bist_busy,
  output reg                            bist_ack,
  output wire [13+2*NUM_TAGGED_TABLES:0] bist_fail,
  output reg  [15:0]                    bist_cycles,
  output reg                            core_reset_state,

  output wire                           b64_ce,
  output wire                           b64_we,
  output wire [7:0]                     b64_addr,
  output wire [63:0]                    b64_wdata,
  output wire                           b34_ce,
  output wire                           b34_we,
  output wire [7:0]                     b34_addr,
  output wire [33:0]                    b34_wdata,
  output wire                           brf_re,
  output wire                           brf_we,
  output wire [5:0]                     brf_addr,
  output wire [63:0]                    brf_wdata,

  input  wire [511:0]                   btb_rdata,
  input  wire [127:0]                   tat_rdata,
  input  wire [68*NUM_TAGGED_TABLES-1:0] tage_rdata,
  input  wire [255:0]                   ftq_rdata
);

  localparam N = NUM_TAGGED_TABLES;
  localparam TAGE_MACROS = 2 * N;
  localparam RF_FIRST = 10 + TAGE_MACROS;

  // run control
  reg armed;

  wire start = armed & bist_req_sync;
  wire abort = bist_busy & ~bist_req_sync;
  wire idle_64;
  wire idle_34;
  wire idle_rf;
  wire drained = idle_64 & idle_34 & idle_rf;

  // a request is taken only after it was seen low, so a request left high across a core reset never starts a run
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      bist_busy <= 1'b0;
      bist_ack <= 1'b0;
    end else begin
      armed <= ~bist_busy & ~bist_ack & ~bist_req_sync;
      if (start) begin
        bist_busy <= 1'b1;
      end else if (abort) begin
        bist_busy <= 1'b0;
      end else if (bist_busy && drained) begin
        bist_busy <= 1'b0;
        bist_ack <= 1'b1;
      end
      if (bist_ack && !bist_req_sync) begin
        bist_ack <= 1'b0;
      end
    end
  end

  // core reset state, stretched so the bus side always sees a short pulse
  reg [2:0] reset_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 3'd7;
      core_reset_state <= 1'b1;
    end else begin
      if (reset_count != 3'd0) begin
        reset_count <= reset_count - 3'd1;
      end
      core_reset_state <= (reset_count != 3'd0);
    end
  end

  // run clock
  wire run_clk;

  bpu_clock_gate u_run_gate (
    .clk     (clk),
    .en      (bist_busy | start | ~rst_n),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  // Only a start clears the count, not the core reset. A reset just after a run ends would otherwise zero it while
  // the acknowledge is still crossing to hclk.
  always @(posedge run_clk) begin
    if (start) begin
      bist_cycles <= 16'd0;
    end else if (bist_busy) begin
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

  // march controllers
  wire mem64_we;
  wire data64_even;
  wire data64_odd;
  wire compare64_en;
  wire expect64_even;
  wire expect64_odd;

  bpu_bist_march #(
    .ADDR_BITS (8)
  ) u_march_64 (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .start       (start),
    .stop        (abort),
    .mem_ce      (b64_ce),
    .mem_we      (mem64_we),
    .mem_addr    (b64_addr),
    .data_even   (data64_even),
    .data_odd    (data64_odd),
    .compare_en  (compare64_en),
    .expect_even (expect64_even),
    .expect_odd  (expect64_odd),
    .idle        (idle_64)
  );

  wire mem34_we;
  wire data34_even;
  wire data34_odd;
  wire compare34_en;
  wire expect34_even;
  wire expect34_odd;

  bpu_bist_march #(
    .ADDR_BITS (8)
  ) u_march_34 (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .start       (start),
    .stop        (abort),
    .mem_ce      (b34_ce),
    .mem_we      (mem34_we),
    .mem_addr    (b34_addr),
    .data_even   (data34_even),
    .data_odd    (data34_odd),
    .compare_en  (compare34_en),
    .expect_even (expect34_even),
    .expect_odd  (expect34_odd),
    .idle        (idle_34)
  );

  wire memrf_we;
  wire datarf_even;
  wire datarf_odd;
  wire comparerf_en;
  wire expectrf_even;
  wire expectrf_odd;

  bpu_bist_march #(
    .ADDR_BITS (6)
  ) u_march_rf (
    .clk         (run_clk),
    .rst_n       (rst_n),
    .start       (start),
    .stop        (abort),
    .mem_ce      (brf_re),
    .mem_we      (memrf_we),
    .mem_addr    (brf_addr),
    .data_even   (datarf_even),
    .data_odd    (datarf_odd),
    .compare_en  (comparerf_en),
    .expect_even (expectrf_even),
    .expect_odd  (expectrf_odd),
    .idle        (idle_rf)
  );

  // write enables are held off during scan shift because the wrappers select these buses in test mode
  assign b64_we = mem64_we & ~scan_en;
  assign b34_we = mem34_we & ~scan_en;
  assign brf_we = memrf_we & ~scan_en;

  assign b64_wdata = {32{data64_odd, data64_even}};
  assign b34_wdata = {17{data34_odd, data34_even}};
  assign brf_wdata = {32{datarf_odd, datarf_even}};

  // comparators, one per macro
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : btb_check
      bpu_bist_compare #(
        .WIDTH (64)
      ) u_compare (
        .clk         (clk),
        .clear       (start),
        .compare_en  (compare64_en),
        .expect_even (expect64_even),
        .expect_odd  (expect64_odd),
        .rdata       (btb_rdata[64*k+63:64*k]),
        .fail        (bist_fail[k])
      );
    end

    for (k = 0; k < 2; k = k + 1) begin : tat_check
      bpu_bist_compare #(
        .WIDTH (64)
      ) u_compare (
        .clk         (clk),
        .clear       (start),
        .compare_en  (compare64_en),
        .expect_even (expect64_even),
        .expect_odd  (expect64_odd),
        .rdata       (tat_rdata[64*k+63:64*k]),
        .fail        (bist_fail[8+k])
      );
    end

    for (k = 0; k < TAGE_MACROS; k = k + 1) begin : tage_check
      bpu_bist_compare #(
        .WIDTH (34)
      ) u_compare (
        .clk         (clk),
        .clear       (start),
        .compare_en  (compare34_en),
        .expect_even (expect34_even),
        .expect_odd  (expect34_odd),
        .rdata       (tage_rdata[34*k+33:34*k]),
        .fail        (bist_fail[10+k])
      );
    end

    for (k = 0; k < 4; k = k + 1) begin : ftq_check
      bpu_bist_compare #(
        .WIDTH (64)
      ) u_compare (
        .clk         (clk),
        .clear       (start),
        .compare_en  (comparerf_en),
        .expect_even (expectrf_even),
        .expect_odd  (expectrf_odd),
        .rdata       (ftq_rdata[64*k+63:64*k]),
        .fail        (bist_fail[RF_FIRST+k])
      );
    end
  endgenerate

endmodule
