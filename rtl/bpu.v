module bpu #(
  parameter NUM_TAGGED_TABLES = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  output wire        fetch0_valid,
  input  wire        fetch0_ready,
  output wire [47:0] fetch0_addr,
  output wire [15:0] fetch0_slots,
  output wire [6:0]  fetch0_qidx,
  output wire        fetch1_valid,
  input  wire        fetch1_ready,
  output wire [47:0] fetch1_addr,
  output wire [15:0] fetch1_slots,
  output wire [6:0]  fetch1_qidx,

  input  wire        dec_redirect_valid,
  input  wire [6:0]  dec_redirect_qidx,
  input  wire [3:0]  dec_redirect_slot,
  input  wire [1:0]  dec_redirect_kind,
  input  wire [47:0] dec_redirect_target,

  input  wire        exe_redirect_valid,
  input  wire [6:0]  exe_redirect_qidx,
  input  wire [3:0]  exe_redirect_slot,
  input  wire [1:0]  exe_redirect_kind,
  input  wire        exe_redirect_taken,
  input  wire [47:0] exe_redirect_target,

  input  wire        ret0_valid,
  input  wire [6:0]  ret0_qidx,
  input  wire [15:0] ret0_branch_mask,
  input  wire [15:0] ret0_taken_mask,
  input  wire [1:0]  ret0_kind,
  input  wire [47:0] ret0_target,
  input  wire        ret1_valid,
  input  wire [6:0]  ret1_qidx,
  input  wire [15:0] ret1_branch_mask,
  input  wire [15:0] ret1_taken_mask,
  input  wire [1:0]  ret1_kind,
  input  wire [47:0] ret1_target,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire [31:0] hrdata,
  output wire        hresp,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [11:0] scan_in,
  output wire [11:0] scan_out
);

  localparam N = NUM_TAGGED_TABLES;

  // prediction pipeline
  wire [7:0]           alloc_ptr;
  wire [1:0]           enq_valid;
  wire [7:0]           enq_ptr;
  wire [45:0]          enq0_pc;
  wire [3:0]           enq0_end;
  wire                 enq0_taken;
  wire [7:0]           enq0_index;
  wire [11:0]          enq0_tag12;
  wire [39:0]          enq0_meta;
  wire [45:0]          enq1_pc;
  wire [3:0]           enq1_end;
  wire                 enq1_taken;
  wire [7:0]           enq1_index;
  wire [11:0]          enq1_tag12;
  wire [39:0]          enq1_meta;
  wire                 flush_valid;
  wire [7:0]           flush_ptr;
  wire [511:0]         btb_rdata;
  wire [127:0]         tat_rdata;
  wire [68*N-1:0]      tage_rdata;
  wire [8*N-1:0]       rhash_index;
  wire [9*N-1:0]       rhash_tag;

  wire [7:0]           nb_index;
  wire                 lookup_ce;
  wire                 started;
  wire [45:0]          p1_pc;
  wire [11:0]          p1_tag12;
  wire                 p1_advance;
  wire [45:0]          sequential_pc;
  wire [7:0]           redirect_ptr;
  wire [3:0]           redirect_slot;
  wire [1:0]           redirect_kind;
  wire                 redirect_taken;

  wire                 btb_taken;
  wire [7:0]           btb_bank_taken;
  wire [7:0]           btb_first;
  wire [3:0]           btb_end_slot;
  wire [1:0]           btb_end_kind;
  wire [45:0]          btb_target;
  wire [7:0]           btb_bank_hit;
  wire [7:0]           btb_bank_slot;
  wire [15:0]          btb_bank_kind;
  wire [15:0]          btb_bank_counter;
  wire [367:0]         btb_bank_target;

  wire [1:0]           tat_pair_way;
  wire [91:0]          tat_way_target;
  wire [3:0]           tat_second_slot;
  wire [1:0]           tat_second_kind;
  wire                 tat_hit;
  wire                 tat_hit_way;
  wire                 tat_strong;

  wire [45:0]          ras_top_pc;
  wire [3:0]           ras_top;
  wire [3:0]           ras_free;
  wire [3:0]           ras_after_top;
  wire [3:0]           ras_after_free;

  wire [8*N-1:0]       look_index;
  wire [9*N-1:0]       look_tag;

  wire                 override_valid;
  wire [45:0]          override_target;
  wire [7:0]           override_ptr;
  wire [7:0]           override_alloc_ptr;
  wire                 override_taken;
  wire [3:0]           override_ras_top;
  wire [3:0]           override_ras_free;
  wire                 override_ras_push;
  wire                 override_ras_pop;
  wire [45:0]          override_ras_pc;
  wire [7:0]           enq0_checkpoint;
  wire [7:0]           enq1_checkpoint;

  // queue and update
  wire [7:0]       head_ptr;
  wire             rhash_valid;
  wire [7:0]       rhash_ptr;
  wire [7:0]       rhash_btb_index;
  wire [11:0]      rhash_tag12;
  wire             upd_go;
  wire [7:0]       upd_btb_ce;
  wire [7:0]       upd_btb_we;
  wire [7:0]       upd_btb_addr;
  wire [63:0]      upd_btb_wdata;
  wire [1:0]       upd_tat_ce;
  wire [1:0]       upd_tat_we;
  wire [7:0]       upd_tat_addr;
  wire [63:0]      upd_tat_wdata;
  wire [2*N-1:0]   upd_tage_ce;
  wire [2*N-1:0]   upd_tage_we;
  wire [8*N-1:0]   upd_tage_addr;
  wire [34*N-1:0]  upd_tage_wdata;
  wire [255:0]     ftq_rdata;
  wire             retire_read;
  wire [6:0]       retire_qidx;
  wire [63:0]      retire0_word;
  wire [63:0]      retire1_word;
  wire             retire0_redirected;
  wire             retire1_redirected;
  wire [41:0]      fetch_even_line;
  wire [41:0]      fetch_odd_line;

  // test and bus
  localparam FAIL_BITS = 14 + 2 * N;

  wire                 core_rst_n;
  wire                 bist_sel;
  wire                 bist_busy;
  wire                 bist_req_sync;
  wire                 bist_ack;
  wire [FAIL_BITS-1:0] bist_fail;
  wire [15:0]          bist_cycles;
  wire                 core_reset_state;
  wire [3:0]           cfg_en;

  wire                 b64_ce;
  wire                 b64_we;
  wire [7:0]           b64_addr;
  wire [63:0]          b64_wdata;
  wire                 b34_ce;
  wire                 b34_we;
  wire [7:0]           b34_addr;
  wire [33:0]          b34_wdata;
  wire                 brf_re;
  wire                 brf_we;
  wire [5:0]           brf_addr;
  wire [63:0]          brf_wdata;

  assign core_rst_n = rst_n & ~bist_busy;
  assign bist_sel = bist_busy | test_mode;

  // test and bus units
  bpu_bist #(
    .NUM_TAGGED_TABLES (N)
  ) u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist_req_sync    (bist_req_sync),
    .bist_busy        (bist_busy),
    .bist_ack         (bist_ack),
    .bist_fail        (bist_fail),
    .bist_cycles      (bist_cycles),
    .core_reset_state (core_reset_state),
    .b64_ce           (b64_ce),
    .b64_we           (b64_we),
    .b64_addr         (b64_addr),
    .b64_wdata        (b64_wdata),
    .b34_ce           (b34_ce),
    .b34_we           (b34_we),
    .b34_addr         (b34_addr),
    .b34_wdata        (b34_wdata),
    .brf_re           (brf_re),
    .brf_we           (brf_we),
    .brf_addr         (brf_addr),
    .brf_wdata        (brf_wdata),
    .btb_rdata        (btb_rdata),
    .tat_rdata        (tat_rdata),
    .tage_rdata       (tage_rdata),
    .ftq_rdata        (ftq_rdata)
  );

  bpu_ahb #(
    .NUM_TAGGED_TABLES (N)
  ) u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_en           (cfg_en),
    .bist_req_sync    (bist_req_sync),
    .bist_ack         (bist_ack),
    .bist_fail        (bist_fail),
    .bist_cycles      (bist_cycles),
    .core_reset_state (core_reset_state)
  );

  // queue and update units
  bpu_ftq u_ftq (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .enq_valid          (enq_valid),
    .enq_ptr            (enq_ptr),
    .enq0_pc            (enq0_pc),
    .enq0_end           (enq0_end),
    .enq0_taken         (enq0_taken),
    .enq0_index         (enq0_index),
    .enq0_tag12         (enq0_tag12),
    .enq0_meta          (enq0_meta),
    .enq1_pc            (enq1_pc),
    .enq1_end           (enq1_end),
    .enq1_taken         (enq1_taken),
    .enq1_index         (enq1_index),
    .enq1_tag12         (enq1_tag12),
    .enq1_meta          (enq1_meta),
    .flush_valid        (flush_valid),
    .flush_ptr          (flush_ptr),
    .redirect_qidx      (redirect_ptr[6:0]),
    .redirect_taken     (redirect_taken),
    .fetch_even_line    (fetch_even_line),
    .fetch_odd_line     (fetch_odd_line),
    .fetch0_valid       (fetch0_valid),
    .fetch0_ready       (fetch0_ready),
    .fetch0_addr        (fetch0_addr),
    .fetch0_slots       (fetch0_slots),
    .fetch0_qidx        (fetch0_qidx),
    .fetch1_valid       (fetch1_valid),
    .fetch1_ready       (fetch1_ready),
    .fetch1_addr        (fetch1_addr),
    .fetch1_slots       (fetch1_slots),
    .fetch1_qidx        (fetch1_qidx),
    .retire_read        (retire_read),
    .retire_qidx        (retire_qidx),
    .retire0_word       (retire0_word),
    .retire1_word       (retire1_word),
    .retire0_redirected (retire0_redirected),
    .retire1_redirected (retire1_redirected),
    .bist_sel           (bist_sel),
    .brf_re             (brf_re),
    .brf_we             (brf_we),
    .brf_addr           (brf_addr),
    .brf_wdata          (brf_wdata),
    .ftq_rdata          (ftq_rdata)
  );

  bpu_update #(
    .NUM_TAGGED_TABLES (N)
  ) u_update (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .train_en           (cfg_en[3]),
    .ret0_valid         (ret0_valid),
    .ret0_qidx          (ret0_qidx),
    .ret0_branch_mask   (ret0_branch_mask),
    .ret0_taken_mask    (ret0_taken_mask),
    .ret0_kind          (ret0_kind),
    .ret0_target        (ret0_target[47:2]),
    .ret1_valid         (ret1_valid),
    .ret1_qidx          (ret1_qidx),
    .ret1_branch_mask   (ret1_branch_mask),
    .ret1_taken_mask    (ret1_taken_mask),
    .ret1_kind          (ret1_kind),
    .ret1_target        (ret1_target[47:2]),
    .alloc_ptr          (alloc_ptr),
    .flush_valid        (flush_valid),
    .flush_ptr          (flush_ptr),
    .head_ptr           (head_ptr),
    .retire_read        (retire_read),
    .retire_qidx        (retire_qidx),
    .retire0_word       (retire0_word),
    .retire1_word       (retire1_word),
    .retire0_redirected (retire0_redirected),
    .retire1_redirected (retire1_redirected),
    .rhash_valid        (rhash_valid),
    .rhash_ptr          (rhash_ptr),
    .rhash_btb_index    (rhash_btb_index),
    .rhash_tag12        (rhash_tag12),
    .rhash_index        (rhash_index),
    .rhash_tag          (rhash_tag),
    .btb_rdata          (btb_rdata),
    .tage_rdata         (tage_rdata),
    .upd_go             (upd_go),
    .upd_btb_ce         (upd_btb_ce),
    .upd_btb_we         (upd_btb_we),
    .upd_btb_addr       (upd_btb_addr),
    .upd_btb_wdata      (upd_btb_wdata),
    .upd_tat_ce         (upd_tat_ce),
    .upd_tat_we         (upd_tat_we),
    .upd_tat_addr       (upd_tat_addr),
    .upd_tat_wdata      (upd_tat_wdata),
    .upd_tage_ce        (upd_tage_ce),
    .upd_tage_we        (upd_tage_we),
    .upd_tage_addr      (upd_tage_addr),
    .upd_tage_wdata     (upd_tage_wdata)
  );

  // prediction pipeline units
  bpu_nba u_nba (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .exe_redirect_valid  (exe_redirect_valid),
    .exe_redirect_qidx   (exe_redirect_qidx),
    .exe_redirect_slot   (exe_redirect_slot),
    .exe_redirect_kind   (exe_redirect_kind),
    .exe_redirect_taken  (exe_redirect_taken),
    .exe_redirect_pc     (exe_redirect_target[47:2]),
    .dec_redirect_valid  (dec_redirect_valid),
    .dec_redirect_qidx   (dec_redirect_qidx),
    .dec_redirect_slot   (dec_redirect_slot),
    .dec_redirect_kind   (dec_redirect_kind),
    .dec_redirect_pc     (dec_redirect_target[47:2]),
    .head_ptr            (head_ptr),
    .upd_go              (upd_go),
    .btb_taken           (btb_taken),
    .btb_target          (btb_target),
    .tat_pair_way        (tat_pair_way),
    .tat_way_target      (tat_way_target),
    .override_valid      (override_valid),
    .override_target     (override_target),
    .override_alloc_ptr  (override_alloc_ptr),
    .nb_index            (nb_index),
    .lookup_ce           (lookup_ce),
    .started             (started),
    .p1_pc               (p1_pc),
    .p1_tag12            (p1_tag12),
    .p1_advance          (p1_advance),
    .sequential_pc       (sequential_pc),
    .alloc_ptr           (alloc_ptr),
    .flush_valid         (flush_valid),
    .flush_ptr           (flush_ptr),
    .redirect_ptr        (redirect_ptr),
    .redirect_slot       (redirect_slot),
    .redirect_kind       (redirect_kind),
    .redirect_taken      (redirect_taken)
  );

  bpu_btb u_btb (
    .clk                 (clk),
    .nb_index            (nb_index),
    .lookup_ce           (lookup_ce),
    .p1_start_slot       (p1_pc[3:0]),
    .p1_tag12            (p1_tag12),
    .ras_top_pc          (ras_top_pc),
    .predict_enable      (cfg_en[0]),
    .upd_go              (upd_go),
    .upd_btb_ce          (upd_btb_ce),
    .upd_btb_we          (upd_btb_we),
    .upd_btb_addr        (upd_btb_addr),
    .upd_btb_wdata       (upd_btb_wdata),
    .bist_sel            (bist_sel),
    .b64_ce              (b64_ce),
    .b64_we              (b64_we),
    .b64_addr            (b64_addr),
    .b64_wdata           (b64_wdata),
    .btb_rdata           (btb_rdata),
    .btb_taken           (btb_taken),
    .btb_bank_taken      (btb_bank_taken),
    .btb_first           (btb_first),
    .btb_end_slot        (btb_end_slot),
    .btb_end_kind        (btb_end_kind),
    .btb_target          (btb_target),
    .btb_bank_hit        (btb_bank_hit),
    .btb_bank_slot       (btb_bank_slot),
    .btb_bank_kind       (btb_bank_kind),
    .btb_bank_counter    (btb_bank_counter),
    .btb_bank_target     (btb_bank_target)
  );

  bpu_tat u_tat (
    .clk                 (clk),
    .nb_index            (nb_index),
    .lookup_ce           (lookup_ce),
    .p1_tag12            (p1_tag12),
    .pair_enable         (cfg_en[1]),
    .btb_bank_taken      (btb_bank_taken),
    .btb_bank_slot       (btb_bank_slot),
    .btb_bank_kind       (btb_bank_kind),
    .upd_go              (upd_go),
    .upd_tat_ce          (upd_tat_ce),
    .upd_tat_we          (upd_tat_we),
    .upd_tat_addr        (upd_tat_addr),
    .upd_tat_wdata       (upd_tat_wdata),
    .bist_sel            (bist_sel),
    .b64_ce              (b64_ce),
    .b64_we              (b64_we),
    .b64_addr            (b64_addr),
    .b64_wdata           (b64_wdata),
    .tat_rdata           (tat_rdata),
    .tat_pair_way        (tat_pair_way),
    .tat_way_target      (tat_way_target),
    .tat_second_slot     (tat_second_slot),
    .tat_second_kind     (tat_second_kind),
    .tat_hit             (tat_hit),
    .tat_hit_way         (tat_hit_way),
    .tat_strong          (tat_strong)
  );

  bpu_ras u_ras (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .p1_advance          (p1_advance),
    .p1_line             (p1_pc[45:4]),
    .sequential_pc       (sequential_pc),
    .btb_taken           (btb_taken),
    .btb_end_slot        (btb_end_slot),
    .btb_end_kind        (btb_end_kind),
    .started             (started),
    .flush_valid         (flush_valid),
    .redirect_qidx       (redirect_ptr[6:0]),
    .redirect_slot       (redirect_slot),
    .redirect_kind       (redirect_kind),
    .redirect_taken      (redirect_taken),
    .fetch_even_line     (fetch_even_line),
    .fetch_odd_line      (fetch_odd_line),
    .override_valid      (override_valid),
    .override_ras_top    (override_ras_top),
    .override_ras_free   (override_ras_free),
    .override_ras_push   (override_ras_push),
    .override_ras_pop    (override_ras_pop),
    .override_ras_pc     (override_ras_pc),
    .enq_valid           (enq_valid),
    .enq_qidx            (enq_ptr[6:0]),
    .enq0_checkpoint     (enq0_checkpoint),
    .enq1_checkpoint     (enq1_checkpoint),
    .ras_top_pc          (ras_top_pc),
    .ras_top             (ras_top),
    .ras_free            (ras_free),
    .ras_after_top       (ras_after_top),
    .ras_after_free      (ras_after_free)
  );

  bpu_history #(
    .N (N)
  ) u_history (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .alloc_ptr           (alloc_ptr),
    .p1_btb_index        (p1_pc[11:4]),
    .p1_tag12            (p1_tag12),
    .p1_advance          (p1_advance),
    .btb_taken           (btb_taken),
    .tat_pair            (tat_pair_way[0] | tat_pair_way[1]),
    .flush_valid         (flush_valid),
    .redirect_ptr        (redirect_ptr),
    .redirect_taken      (redirect_taken),
    .override_valid      (override_valid),
    .override_ptr        (override_ptr),
    .override_taken      (override_taken),
    .rhash_valid         (rhash_valid),
    .rhash_ptr           (rhash_ptr),
    .rhash_btb_index     (rhash_btb_index),
    .rhash_tag12         (rhash_tag12),
    .look_index          (look_index),
    .look_tag            (look_tag),
    .rhash_index         (rhash_index),
    .rhash_tag           (rhash_tag)
  );

  bpu_tage #(
    .N (N)
  ) u_tage (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .predict_enable      (cfg_en[0]),
    .override_enable     (cfg_en[2]),
    .p1_advance          (p1_advance),
    .p1_pc               (p1_pc),
    .alloc_ptr           (alloc_ptr),
    .look_index          (look_index),
    .look_tag            (look_tag),
    .btb_first           (btb_first),
    .btb_target          (btb_target),
    .btb_bank_hit        (btb_bank_hit),
    .btb_bank_slot       (btb_bank_slot),
    .btb_bank_kind       (btb_bank_kind),
    .btb_bank_counter    (btb_bank_counter),
    .btb_bank_target     (btb_bank_target),
    .tat_pair_way        (tat_pair_way),
    .tat_second_slot     (tat_second_slot),
    .tat_second_kind     (tat_second_kind),
    .tat_hit             (tat_hit),
    .tat_hit_way         (tat_hit_way),
    .tat_strong          (tat_strong),
    .ras_top             (ras_top),
    .ras_free            (ras_free),
    .ras_after_top       (ras_after_top),
    .ras_after_free      (ras_after_free),
    .flush_valid         (flush_valid),
    .upd_go              (upd_go),
    .upd_tage_ce         (upd_tage_ce),
    .upd_tage_we         (upd_tage_we),
    .upd_tage_addr       (upd_tage_addr),
    .upd_tage_wdata      (upd_tage_wdata),
    .bist_sel            (bist_sel),
    .b34_ce              (b34_ce),
    .b34_we              (b34_we),
    .b34_addr            (b34_addr),
    .b34_wdata           (b34_wdata),
    .tage_rdata          (tage_rdata),
    .enq_valid           (enq_valid),
    .enq_ptr             (enq_ptr),
    .enq0_pc             (enq0_pc),
    .enq0_end            (enq0_end),
    .enq0_taken          (enq0_taken),
    .enq0_index          (enq0_index),
    .enq0_tag12          (enq0_tag12),
    .enq0_meta           (enq0_meta),
    .enq1_pc             (enq1_pc),
    .enq1_end            (enq1_end),
    .enq1_taken          (enq1_taken),
    .enq1_index          (enq1_index),
    .enq1_tag12          (enq1_tag12),
    .enq1_meta           (enq1_meta),
    .enq0_checkpoint     (enq0_checkpoint),
    .enq1_checkpoint     (enq1_checkpoint),
    .override_valid      (override_valid),
    .override_target     (override_target),
    .override_ptr        (override_ptr),
    .override_alloc_ptr  (override_alloc_ptr),
    .override_taken      (override_taken),
    .override_ras_top    (override_ras_top),
    .override_ras_free   (override_ras_free),
    .override_ras_push   (override_ras_push),
    .override_ras_pop    (override_ras_pop),
    .override_ras_pc     (override_ras_pc)
  );

  // chains are stitched after placement
  assign scan_out = 12'd0;

endmodule
