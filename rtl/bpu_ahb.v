module bpu_ahb #(
  parameter NUM_TAGGED_TABLES = 4
) (
  input  wire                            hclk,
  input  wire                            hresetn,
  input  wire                            hsel,
  input  wire [11:0]                     haddr,
  input  wire [1:0]                      htrans,
  input  wire                            hwrite,
  input  wire [2:0]                      hsize,
  input  wire [31:0]                     hwdata,
  input  wire                            hready,
  output wire                            hreadyout,
  output wire [31:0]                     hrdata,
  output wire                            hresp,

  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            scan_en,

  output wire [3:0]                      cfg_en,
  output wire                            bist_req_sync,
  input  wire                            bist_ack,
  input  wire [13+2*NUM_TAGGED_TABLES:0] bist_fail,
  input  wire [15:0]                     bist_cycles,
  input  wire                            core_reset_state
);

  localparam N = NUM_TAGGED_TABLES;
  localparam FAIL_BITS = 14 + 2 * N;

  localparam [9:0] REG_ID = 10'h000;
  localparam [9:0] REG_CTRL = 10'h001;
  localparam [9:0] REG_BIST_CTRL = 10'h002;
  localparam [9:0] REG_BIST_STATUS = 10'h003;
  localparam [9:0] REG_BIST_FAIL = 10'h004;
  localparam [9:0] REG_BIST_CYCLES = 10'h005;

  localparam [31:0] ID_VALUE = 32'h4D425055;

  // crossings into hclk
  wire ack_sync;
  wire core_reset_sync;

  bpu_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  // Until the core's state has crossed, the slave takes the core as held in reset, so that a write to a
  // register behind clk is refused rather than dropped.
  bpu_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_state),
    .q     (core_reset_sync)
  );

  // address phase
  wire [9:0] word = haddr[11:2];
  wire transfer = hsel & htrans[1] & hready;
  wire behind_clk = (word == REG_CTRL) | (word == REG_BIST_CTRL);

  // writes to registers that act in the clk domain while the core is in reset get an error response
  wire refuse = hwrite & core_reset_sync & behind_clk;

  reg       data_write;
  reg [9:0] data_word;
  reg       error_first;
  reg       error_second;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_word <= 10'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= transfer & hwrite & ~refuse;
      if (transfer) begin
        data_word <= word;
      end
      error_first <= transfer & refuse;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // control register
  reg [3:0] enable;

  always @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 4'hf;
    end else if (data_write && data_word == REG_CTRL) begin
      enable <= hwdata[3:0];
    end
  end

  // bist handshake
  reg bist_pending;
  reg bist_req;
  reg bist_done;

  wire bist_active = bist_pending | bist_req;
  wire start_write = data_write & (data_word == REG_BIST_CTRL) & hwdata[0];
  wire start = start_write & ~bist_active;
  wire finish = bist_req & ack_sync & ~core_reset_sync;

  // a new request waits for the previous acknowledge to fall
  always @(posedge hclk) begin
    if (!hresetn) begin
      bist_pending <= 1'b0;
      bist_req <= 1'b0;
      bist_done <= 1'b0;
    end else if (core_reset_sync) begin
      bist_pending <= 1'b0;
      bist_req <= 1'b0;
      // A start whose address phase came before the core reset was seen is taken and aborted at once. Clearing
      // done keeps software from reading the previous run's results as its own.
      if (start) begin
        bist_done <= 1'b0;
      end
    end else if (start) begin
      bist_pending <= 1'b1;
      bist_done <= 1'b0;
    end else begin
      if (bist_pending && !ack_sync) begin
        bist_pending <= 1'b0;
        bist_req <= 1'b1;
      end
      if (finish) begin
        bist_req <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // results, captured from the held clk words when the acknowledge arrives
  wire result_clk;

  bpu_clock_gate u_result_gate (
    .clk     (hclk),
    .en      (finish | ~hresetn),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  reg [FAIL_BITS-1:0] result_fail;
  reg                 result_any;
  reg [15:0]          result_cycles;

  always @(posedge result_clk) begin
    if (!hresetn) begin
      result_fail <= {FAIL_BITS{1'b0}};
      result_any <= 1'b0;
      result_cycles <= 16'd0;
    end else if (finish) begin
      result_fail <= bist_fail;
      result_any <= |bist_fail;
      result_cycles <= bist_cycles;
    end
  end

  // read data
  reg [31:0] read_data;

  always @(*) begin
    case (data_word)
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {28'd0, enable};
      REG_BIST_STATUS: read_data = {28'd0, core_reset_sync, result_any, bist_done, bist_active};
      REG_BIST_FAIL: read_data = {{(32-FAIL_BITS){1'b0}}, result_fail};
      REG_BIST_CYCLES: read_data = {16'd0, result_cycles};
      default: read_data = 32'd0;
    endcase
  end

  assign hrdata = read_data;

  // crossings into clk
  bpu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (bist_req_sync)
  );

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : enable_sync
      bpu_sync #(
        .RESET_VALUE (1'b1)
      ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (enable[i]),
        .q     (cfg_en[i])
      );
    end
  endgenerate

endmodule
