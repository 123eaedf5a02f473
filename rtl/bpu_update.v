module bpu_update #(
  parameter NUM_TAGGED_TABLES = 4,
  parameter BUFFER_HIGH_WATER = 4,
  parameter OLDEST_WAIT = 63
) (
  input  wire                            clk,
  input  wire                            core_rst_n,
  input  wire                            scan_en,
  input  wire                            train_en,

  input  wire                            ret0_valid,
  input  wire [6:0]                      ret0_qidx,
  input  wire [15:0]                     ret0_branch_mask,
  input  wire [15:0]                     ret0_taken_mask,
  input  wire [1:0]                      ret0_kind,
  input  wire [45:0]                     ret0_target,
  input  wire                            ret1_valid,
  input  wire [6:0]                      ret1_qidx,
  input  wire [15:0]                     ret1_branch_mask,
  input  wire [15:0]                     ret1_taken_mask,
  input  wire [1:0]                      ret1_kind,
  input  wire [45:0]                     ret1_target,

  input  wire [7:0]                      alloc_ptr,
  input  wire                            flush_valid,
  input  wire [7:0]                      flush_ptr,
  output wire [7:0]                      head_ptr,

  output wire                            retire_read,
  output wire [6:0]                      retire_qidx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]                     retire0_word,
  input  wire [63:0]                     retire1_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                            retire0_redirected,
  input  wire                            retire1_redirected,

  output reg                             rhash_valid,
  output reg  [7:0]                      rhash_ptr,
  output reg  [7:0]                      rhash_btb_index,
  output reg  [11:0]                     rhash_tag12,
  input  wire [8*NUM_TAGGED_TABLES-1:0]  rhash_index,
  input  wire [9*NUM_TAGGED_TABLES-1:0]  rhash_tag,

  input  wire [511:0]                    btb_rdata,
  input  wire [68*NUM_TAGGED_TABLES-1:0] tage_rdata,

  output wire                            upd_go,
  output reg  [7:0]                      upd_btb_ce,
  output reg  [7:0]                      upd_btb_we,
  output reg  [7:0]                      upd_btb_addr,
  output reg  [63:0]                     upd_btb_wdata,
  output reg  [1:0]                      upd_tat_ce,
  output reg  [1:0]                      upd_tat_we,
  output reg  [7:0]                      upd_tat_addr,
  output reg  [63:0]                     upd_tat_wdata,
  output reg  [2*NUM_TAGGED_TABLES-1:0]  upd_tage_ce,
  output reg  [2*NUM_TAGGED_TABLES-1:0]  upd_tage_we,
  output reg  [8*NUM_TAGGED_TABLES-1:0]  upd_tage_addr,
  output wire [34*NUM_TAGGED_TABLES-1:0] upd_tage_wdata
);

  localparam N = NUM_TAGGED_TABLES;
  localparam [2:0] TABLES = NUM_TAGGED_TABLES;
  localparam DEPTH = 8;
  localparam RECORD_BITS = 150;
  localparam WATCH = 16;
  // blocks that may have been looked up but not yet given a pointer when a grant writes
  localparam [7:0] LOOKUP_MARGIN = 8'd8;
  localparam HASH_BITS = 17 * NUM_TAGGED_TABLES;

  localparam [1:0] KIND_COND = 2'b00;
  localparam [1:0] KIND_RETURN = 2'b10;
  localparam [1:0] KIND_JUMP = 2'b11;

  localparam [1:0] BTB_WRITE_NEW = 2'b00;
  localparam [1:0] BTB_WRITE_CLEAR = 2'b01;
  localparam [1:0] BTB_STEP_TAKEN = 2'b10;
  localparam [1:0] BTB_STEP_NOT_TAKEN = 2'b11;

  localparam [1:0] TAT_NEW = 2'b00;
  localparam [1:0] TAT_STRONG = 2'b01;
  localparam [1:0] TAT_CLEAR = 2'b10;

  localparam [1:0] ENGINE_IDLE = 2'd0;
  localparam [1:0] ENGINE_WAIT = 2'd1;
  localparam [1:0] ENGINE_READY = 2'd2;
  localparam [1:0] ENGINE_CHECK = 2'd3;

  // retire input registers
  reg         in_valid0;
  reg         in_valid1;
  reg  [6:0]  in_qidx0;
  reg  [6:0]  in_qidx1;
  reg  [15:0] in_branch0;
  reg  [15:0] in_branch1;
  reg  [15:0] in_taken0;
  reg  [15:0] in_taken1;
  reg  [1:0]  in_kind0;
  reg  [1:0]  in_kind1;
  reg  [45:0] in_target0;
  reg  [45:0] in_target1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid0 <= 1'b0;
      in_valid1 <= 1'b0;
    end else begin
      in_valid0 <= ret0_valid;
      in_valid1 <= ret1_valid;
    end
  end

  always @(posedge clk) begin
    in_qidx0 <= ret0_qidx;
    in_qidx1 <= ret1_qidx;
    in_branch0 <= ret0_branch_mask;
    in_branch1 <= ret1_branch_mask;
    in_taken0 <= ret0_taken_mask;
    in_taken1 <= ret1_taken_mask;
    in_kind0 <= ret0_kind;
    in_kind1 <= ret1_kind;
    in_target0 <= ret0_target;
    in_target1 <= ret1_target;
  end

  // retire copy read, pointers take their wrap bit from the head
  reg  [7:0]  head;
  wire        restart = flush_valid && (head == alloc_ptr);
  wire [6:0]  head_offset0 = in_qidx0 - head[6:0];
  wire [6:0]  head_offset1 = in_qidx1 - head[6:0];

  assign retire_read = in_valid0;
  assign retire_qidx = in_qidx0;

  reg         rd_valid0;
  reg         rd_valid1;
  reg  [7:0]  rd_ptr0;
  reg  [7:0]  rd_ptr1;
  reg  [15:0] rd_branch0;
  reg  [15:0] rd_branch1;
  reg  [15:0] rd_taken0;
  reg  [15:0] rd_taken1;
  reg  [1:0]  rd_kind0;
  reg  [1:0]  rd_kind1;
  reg  [45:0] rd_target0;
  reg  [45:0] rd_target1;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rd_valid0 <= 1'b0;
      rd_valid1 <= 1'b0;
    end else begin
      rd_valid0 <= in_valid0 && !restart;
      rd_valid1 <= in_valid0 && in_valid1 && !restart;
    end
  end

  always @(posedge clk) begin
    rd_ptr0 <= head + {1'b0, head_offset0};
    rd_ptr1 <= head + {1'b0, head_offset1};
    rd_branch0 <= in_branch0;
    rd_branch1 <= in_branch1;
    rd_taken0 <= in_taken0;
    rd_taken1 <= in_taken1;
    rd_kind0 <= in_kind0;
    rd_kind1 <= in_kind1;
    rd_target0 <= in_target0;
    rd_target1 <= in_target1;
  end

  // decode stage inputs
  reg         dec_valid [0:1];
  reg  [7:0]  dec_ptr [0:1];
  reg  [15:0] dec_branch [0:1];
  reg  [15:0] dec_taken [0:1];
  reg  [1:0]  dec_kind [0:1];
  reg  [45:0] dec_target [0:1];
  reg  [49:0] dec_word [0:1];
  reg  [3:0]  dec_start_slot [0:1];
  reg  [1:0]  dec_pred_kind [0:1];
  reg  [3:0]  dec_weak_slot [0:1];
  reg         dec_weak [0:1];
  reg         dec_decided [0:1];
  reg         dec_redirected [0:1];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      dec_valid[0] <= 1'b0;
      dec_valid[1] <= 1'b0;
    end else begin
      dec_valid[0] <= rd_valid0 && !restart;
      dec_valid[1] <= rd_valid1 && !restart;
    end
  end

  always @(posedge clk) begin
    dec_ptr[0] <= rd_ptr0;
    dec_ptr[1] <= rd_ptr1;
    dec_branch[0] <= rd_branch0;
    dec_branch[1] <= rd_branch1;
    dec_taken[0] <= rd_taken0;
    dec_taken[1] <= rd_taken1;
    dec_kind[0] <= rd_kind0;
    dec_kind[1] <= rd_kind1;
    dec_target[0] <= rd_target0;
    dec_target[1] <= rd_target1;
    // index, tag and the metadata fields that training reads
    dec_word[0] <= {retire0_word[63:44], retire0_word[39:35], retire0_word[32:13], retire0_word[8:4]};
    dec_word[1] <= {retire1_word[63:44], retire1_word[39:35], retire1_word[32:13], retire1_word[8:4]};
    dec_start_slot[0] <= retire0_word[43:40];
    dec_start_slot[1] <= retire1_word[43:40];
    dec_pred_kind[0] <= retire0_word[34:33];
    dec_pred_kind[1] <= retire1_word[34:33];
    dec_weak_slot[0] <= retire0_word[12:9];
    dec_weak_slot[1] <= retire1_word[12:9];
    dec_weak[0] <= retire0_word[2];
    dec_weak[1] <= retire1_word[2];
    dec_decided[0] <= retire0_word[1];
    dec_decided[1] <= retire1_word[1];
    dec_redirected[0] <= retire0_redirected;
    dec_redirected[1] <= retire1_redirected;
  end

  // previous retired block, block A of a two-ahead pair
  reg         prev_valid;
  reg         prev_taken;
  reg  [3:0]  prev_slot;
  reg  [1:0]  prev_kind;
  reg  [7:0]  prev_index;
  reg  [11:0] prev_tag12;
  reg  [21:0] prev_target_high;
  reg         prev_pair_first;
  reg         prev_pair_second;
  reg         prev_tat_hit;
  reg         prev_tat_way;
  reg         prev_tat_strong;
  reg         prev_correct;

  // per block decode
  wire        act_taken [0:1];
  wire [3:0]  act_slot [0:1];
  wire        pred_right [0:1];
  wire        pred_exact [0:1];
  wire [3:0]  final_slot [0:1];
  wire        btb_valid [0:1];
  wire [1:0]  btb_mode [0:1];
  wire        rmw_valid [0:1];
  wire [7:0]  step_enable [0:1];
  wire [7:0]  step_taken [0:1];
  wire        useful [0:1];
  wire        alloc_valid [0:1];
  wire        alloc_taken [0:1];
  wire        needs_hash [0:1];
  wire        pair_first [0:1];
  wire        pair_second [0:1];
  wire        tat_hit [0:1];
  wire        tat_way [0:1];
  wire        tat_strong [0:1];
  wire [2:0]  provider [0:1];
  wire        provider_way [0:1];

  wire        a_valid [0:1];
  wire        a_taken [0:1];
  wire [3:0]  a_slot [0:1];
  wire [1:0]  a_kind [0:1];
  wire [7:0]  a_index [0:1];
  wire [11:0] a_tag12 [0:1];
  wire [21:0] a_target_high [0:1];
  wire        a_pair_first [0:1];
  wire        a_pair_second [0:1];
  wire        a_tat_hit [0:1];
  wire        a_tat_way [0:1];
  wire        a_tat_strong [0:1];
  wire        a_correct [0:1];

  wire        tat_valid [0:1];
  wire [1:0]  tat_mode [0:1];
  wire        tat_new_way [0:1];
  wire [4:0]  a_tag5 [0:1];

  reg         victim_way;

  assign a_valid[0] = prev_valid;
  assign a_taken[0] = prev_taken;
  assign a_slot[0] = prev_slot;
  assign a_kind[0] = prev_kind;
  assign a_index[0] = prev_index;
  assign a_tag12[0] = prev_tag12;
  assign a_target_high[0] = prev_target_high;
  assign a_pair_first[0] = prev_pair_first;
  assign a_pair_second[0] = prev_pair_second;
  assign a_tat_hit[0] = prev_tat_hit;
  assign a_tat_way[0] = prev_tat_way;
  assign a_tat_strong[0] = prev_tat_strong;
  assign a_correct[0] = prev_correct;

  assign a_valid[1] = dec_valid[0];
  assign a_taken[1] = act_taken[0];
  assign a_slot[1] = act_slot[0];
  assign a_kind[1] = dec_kind[0];
  assign a_index[1] = dec_word[0][49:42];
  assign a_tag12[1] = dec_word[0][41:30];
  assign a_target_high[1] = dec_target[0][45:24];
  assign a_pair_first[1] = pair_first[0];
  assign a_pair_second[1] = pair_second[0];
  assign a_tat_hit[1] = tat_hit[0];
  assign a_tat_way[1] = tat_way[0];
  assign a_tat_strong[1] = tat_strong[0];
  assign a_correct[1] = pred_exact[0];

  genvar b;
  genvar j;
  generate
    for (b = 0; b < 2; b = b + 1) begin : block
      localparam [0:0] YOUNGER = b;
      wire [29:0] word = dec_word[b][29:0];
      wire [15:0] branch_mask = dec_branch[b];
      wire [15:0] taken_mask = dec_taken[b];
      wire [1:0]  kind = dec_kind[b];
      wire [3:0]  pred_end = word[29:26];
      wire        pred_taken = word[25];
      wire [7:0]  btb_hit = word[24:17];
      wire [7:0]  saturated = word[16:9];
      wire [1:0]  pred_kind = dec_pred_kind[b];
      wire [3:0]  weak_slot = dec_weak_slot[b];
      wire        weak_valid = dec_weak[b];
      wire        tagged_decided = dec_decided[b];
      wire        redirected = dec_redirected[b];

      assign provider[b] = word[8:6];
      assign provider_way[b] = word[5];
      assign pair_first[b] = word[4];
      assign pair_second[b] = word[3];
      assign tat_hit[b] = word[2];
      assign tat_way[b] = word[1];
      assign tat_strong[b] = word[0];

      // outcome
      assign act_taken[b] = |taken_mask;
      assign act_slot[b][0] = |(taken_mask & 16'haaaa);
      assign act_slot[b][1] = |(taken_mask & 16'hcccc);
      assign act_slot[b][2] = |(taken_mask & 16'hf0f0);
      assign act_slot[b][3] = |(taken_mask & 16'hff00);

      wire        is_cond = (kind == KIND_COND);
      wire [2:0]  act_bank = act_slot[b][3:1];
      wire        hit_at_act = btb_hit[act_bank];
      wire        saturated_at_act = saturated[act_bank];
      wire        end_executed = branch_mask[pred_end];
      wire        false_hit = pred_taken && !act_taken[b] && !end_executed;
      wire        missed_not_taken = pred_taken && !act_taken[b] && end_executed;

      // A taken redirect at the predicted end slot means another target. A return's word holds no
      // target of its own, so a return stack miss alone rewrites nothing.
      wire        word_right = (pred_kind == kind) && (!redirected || (kind == KIND_RETURN));
      wire        retarget = pred_right[b] && !word_right;

      assign pred_right[b] = pred_taken && act_taken[b] && (pred_end == act_slot[b]);
      assign pred_exact[b] = pred_right[b] && word_right;

      // branch target buffer
      wire        btb_settled = pred_exact[b] && (!is_cond || saturated_at_act || tagged_decided);
      wire        btb_taken_op = act_taken[b] && !(hit_at_act && btb_settled);
      wire        btb_new_word = !pair_second[b] && btb_taken_op && !hit_at_act;
      wire        weak_executed = branch_mask[weak_slot] && !taken_mask[weak_slot];
      wire        tat_wanted;
      wire        weak_step = weak_valid && weak_executed && !false_hit && !btb_taken_op && !missed_not_taken && !tat_wanted;

      // the second block of a pair was predicted from the two-ahead word, so its own word is only read and
      // rewritten when the target or kind was wrong
      assign btb_valid[b] = pair_second[b] ? retarget : (false_hit || btb_taken_op || missed_not_taken || weak_step);
      assign btb_mode[b] = false_hit ? BTB_WRITE_CLEAR :
                           (!act_taken[b] || weak_step) ? BTB_STEP_NOT_TAKEN :
                           (hit_at_act || pair_second[b]) ? BTB_STEP_TAKEN :
                           BTB_WRITE_NEW;
      assign final_slot[b] = weak_step ? weak_slot : act_taken[b] ? act_slot[b] : pred_end;

      // tagged tables
      wire [15:0] cond_taken_mask = is_cond ? taken_mask : 16'd0;
      wire [15:0] cond_mask = (branch_mask & ~taken_mask) | cond_taken_mask;
      wire [7:0]  need_step;

      for (j = 0; j < 8; j = j + 1) begin : bank
        localparam [2:0] BANK = j;
        wire executed = cond_mask[2*j] || cond_mask[2*j+1];
        wire went_taken = cond_taken_mask[2*j] || cond_taken_mask[2*j+1];
        wire predicted_taken = pred_taken && (pred_end[3:1] == BANK);
        assign need_step[j] = executed && btb_hit[j] && ((went_taken != predicted_taken) || !saturated[j]);
        assign step_taken[b][j] = went_taken;
      end

      wire        mispredict = (act_taken[b] && is_cond && !pred_right[b]) || missed_not_taken;

      assign step_enable[b] = need_step;
      assign useful[b] = pred_right[b] || (!pred_taken && !act_taken[b]);
      assign rmw_valid[b] = !pair_second[b] && (provider[b] != 3'd0) && (|need_step);
      assign alloc_valid[b] = !pair_second[b] && mispredict && (provider[b] < TABLES);
      assign alloc_taken[b] = act_taken[b];
      assign needs_hash[b] = dec_valid[b] && (rmw_valid[b] || alloc_valid[b]);

      // two-ahead table, this block as the second of the pair
      wire        eligible = a_taken[b] && act_taken[b] && (a_kind[b] != KIND_RETURN) && (is_cond || (kind == KIND_JUMP));
      wire        pair_checked = a_pair_first[b] && a_correct[b];
      wire        pair_held = eligible && pair_second[b] && pred_exact[b];
      wire        pair_moved = eligible && pair_second[b] && retarget;
      wire        pair_new = !a_pair_first[b] && !a_pair_second[b] && !a_tat_hit[b] && eligible;

      // a new BTB word takes the grant's two-ahead operation to invalidate its own index
      assign tat_wanted = a_valid[b] && ((pair_checked && !(pair_held && a_tat_strong[b])) || pair_new);
      assign tat_valid[b] = tat_wanted && !btb_new_word;
      assign tat_mode[b] = !pair_checked ? TAT_NEW :
                           pair_held ? TAT_STRONG :
                           pair_moved ? TAT_NEW :
                           TAT_CLEAR;
      assign tat_new_way[b] = pair_checked ? a_tat_way[b] : (victim_way ^ YOUNGER);
      assign a_tag5[b] = a_tag12[b][4:0] ^ a_tag12[b][9:5] ^ {a_tag12[b][11:10], 3'b000};
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      prev_valid <= 1'b0;
    end else if (restart) begin
      prev_valid <= 1'b0;
    end else if (dec_valid[0]) begin
      prev_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (dec_valid[0]) begin
      prev_taken <= dec_valid[1] ? act_taken[1] : act_taken[0];
      prev_slot <= dec_valid[1] ? act_slot[1] : act_slot[0];
      prev_kind <= dec_valid[1] ? dec_kind[1] : dec_kind[0];
      prev_index <= dec_valid[1] ? dec_word[1][49:42] : dec_word[0][49:42];
      prev_tag12 <= dec_valid[1] ? dec_word[1][41:30] : dec_word[0][41:30];
      prev_target_high <= dec_valid[1] ? dec_target[1][45:24] : dec_target[0][45:24];
      prev_pair_first <= dec_valid[1] ? pair_first[1] : pair_first[0];
      prev_pair_second <= dec_valid[1] ? pair_second[1] : pair_second[0];
      prev_tat_hit <= dec_valid[1] ? tat_hit[1] : tat_hit[0];
      prev_tat_way <= dec_valid[1] ? tat_way[1] : tat_way[0];
      prev_tat_strong <= dec_valid[1] ? tat_strong[1] : tat_strong[0];
      prev_correct <= dec_valid[1] ? pred_exact[1] : pred_exact[0];
    end
  end

  // one recompute per cycle, the older block wins and the younger loses its table update
  wire        hash_block = !needs_hash[0];
  wire [2:0]  hash_provider = hash_block ? provider[1] : provider[0];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rhash_valid <= 1'b0;
    end else begin
      rhash_valid <= needs_hash[0] || needs_hash[1];
    end
  end

  always @(posedge clk) begin
    if (needs_hash[0] || needs_hash[1]) begin
      rhash_ptr <= hash_block ? dec_ptr[1] : dec_ptr[0];
      rhash_btb_index <= hash_block ? dec_word[1][49:42] : dec_word[0][49:42];
      rhash_tag12 <= hash_block ? dec_word[1][41:30] : dec_word[0][41:30];
    end
  end

  // record stage
  reg         form_valid [0:1];
  reg  [7:0]  form_ptr [0:1];
  reg  [45:0] form_target [0:1];
  reg  [1:0]  form_kind [0:1];
  reg  [11:0] form_tag12 [0:1];
  reg  [7:0]  form_index [0:1];
  reg  [3:0]  form_slot [0:1];
  reg         form_btb_valid [0:1];
  reg  [1:0]  form_btb_mode [0:1];
  reg         form_tat_valid [0:1];
  reg  [1:0]  form_tat_mode [0:1];
  reg         form_tat_way [0:1];
  reg  [7:0]  form_tat_index [0:1];
  reg  [4:0]  form_tat_tag5 [0:1];
  reg  [3:0]  form_tat_source [0:1];
  reg  [21:0] form_tat_start_high [0:1];
  reg  [3:0]  form_tat_start_slot [0:1];
  reg         form_a_correct [0:1];
  reg         form_rmw_valid [0:1];
  reg         form_alloc_valid [0:1];
  reg  [2:0]  form_rmw_table;
  reg         form_rmw_way;
  reg  [7:0]  form_step_enable;
  reg  [7:0]  form_step_taken;
  reg         form_useful;
  reg  [2:0]  form_alloc_table;
  reg         form_alloc_way;
  reg         form_alloc_taken;

  integer k;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      form_valid[0] <= 1'b0;
      form_valid[1] <= 1'b0;
    end else begin
      form_valid[0] <= dec_valid[0] && !restart;
      form_valid[1] <= dec_valid[1] && !restart;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 2; k = k + 1) begin
      form_ptr[k] <= dec_ptr[k];
      form_target[k] <= dec_target[k];
      form_kind[k] <= dec_kind[k];
      form_tag12[k] <= dec_word[k][41:30];
      form_index[k] <= dec_word[k][49:42];
      form_slot[k] <= final_slot[k];
      form_btb_valid[k] <= btb_valid[k];
      form_btb_mode[k] <= btb_mode[k];
      form_tat_valid[k] <= tat_valid[k];
      form_tat_mode[k] <= tat_mode[k];
      form_tat_way[k] <= tat_new_way[k];
      form_tat_index[k] <= a_index[k];
      form_tat_tag5[k] <= a_tag5[k];
      form_tat_source[k] <= a_slot[k];
      form_tat_start_high[k] <= a_target_high[k];
      form_tat_start_slot[k] <= dec_start_slot[k];
      form_a_correct[k] <= a_correct[k];
    end
    form_rmw_valid[0] <= needs_hash[0] && rmw_valid[0];
    form_rmw_valid[1] <= !needs_hash[0] && needs_hash[1] && rmw_valid[1];
    form_alloc_valid[0] <= needs_hash[0] && alloc_valid[0];
    form_alloc_valid[1] <= !needs_hash[0] && needs_hash[1] && alloc_valid[1];
    form_rmw_table <= hash_provider - 3'd1;
    form_rmw_way <= hash_block ? provider_way[1] : provider_way[0];
    form_step_enable <= hash_block ? step_enable[1] : step_enable[0];
    form_step_taken <= hash_block ? step_taken[1] : step_taken[0];
    form_useful <= hash_block ? useful[1] : useful[0];
    form_alloc_table <= hash_provider;
    form_alloc_way <= victim_way;
    form_alloc_taken <= hash_block ? alloc_taken[1] : alloc_taken[0];
  end

  wire [RECORD_BITS-1:0] record [0:1];
  wire        has_update [0:1];
  wire        a_pushed [0:1];

  generate
    for (b = 0; b < 2; b = b + 1) begin : pack
      wire rmw_here = form_rmw_valid[b];
      wire alloc_here = form_alloc_valid[b];
      assign has_update[b] = form_valid[b] && (form_btb_valid[b] || form_tat_valid[b] || rmw_here || alloc_here);
      assign record[b] = {form_target[b], form_kind[b], form_tag12[b], form_index[b], form_slot[b],
                          form_btb_valid[b], form_btb_mode[b],
                          form_tat_valid[b], form_tat_mode[b], form_tat_way[b], form_tat_index[b],
                          form_tat_tag5[b], form_tat_source[b], form_tat_start_high[b], form_tat_start_slot[b],
                          rmw_here, form_rmw_table, form_rmw_way,
                          form_step_enable, form_step_taken, form_useful,
                          alloc_here, form_alloc_table, form_alloc_way,
                          form_alloc_taken};
    end
  endgenerate

  // head pointer, moved once the records of a retire pair are formed
  always @(posedge clk) begin
    if (!core_rst_n) begin
      head <= 8'd0;
    end else if (restart) begin
      head <= flush_ptr;
    end else if (form_valid[0]) begin
      head <= (form_valid[1] ? form_ptr[1] : form_ptr[0]) + 8'd1;
    end
  end

  assign head_ptr = head;


  // A two-ahead write is checked against A's BTB word only when that word may differ from what A's lookup read and
  // A's own update did not write it just before. The grants that can change a word's target are seen one cycle later
  // (changed), marked on every buffered record whose A has that word, and watched for the blocks that retire later:
  // a watch entry holds the word for as many retired blocks as the queue held, plus those still in P1, when it was
  // written, because a block looked up before the write retires within that many.
  reg         changed;
  reg  [2:0]  changed_bank;
  reg  [7:0]  changed_index;
  wire        watch_valid [0:WATCH-1];
  reg  [2:0]  watch_bank [0:WATCH-1];
  reg  [7:0]  watch_index [0:WATCH-1];
  reg  [7:0]  watch_count [0:WATCH-1];
  // every word is watched while the entries are all in use
  reg  [7:0]  watch_all;
  reg         prev_pushed;
  wire        mark_new [0:1];

  generate
    for (b = 0; b < 2; b = b + 1) begin : mark
      wire [2:0] a_bank = form_tat_source[b][3:1];
      wire [WATCH-1:0] watched;

      for (j = 0; j < WATCH; j = j + 1) begin : watch_hit
        assign watched[j] = watch_valid[j] && (watch_bank[j] == a_bank) && (watch_index[j] == form_tat_index[b]);
      end

      // A predicted from its own BTB word with the retired target and kind read B's start address in that word
      assign mark_new[b] = !form_a_correct[b] || (|watched) || (watch_all != 8'd0) ||
                           (changed && (changed_bank == a_bank) && (changed_index == form_tat_index[b]));
    end
  endgenerate

  // update buffer
  reg  [2:0]  buffer_tail;
  reg  [2:0]  buffer_head;
  reg  [3:0]  buffer_count;
  wire [RECORD_BITS-1:0] buffer_data [0:DEPTH-1];
  wire [HASH_BITS-1:0]   buffer_hash [0:DEPTH-1];

  wire        push0 = train_en && has_update[0];
  wire        push1 = train_en && has_update[1];
  wire        accept_first = (push0 || push1) && (buffer_count != DEPTH);
  wire        accept_second = push0 && push1 && (buffer_count < DEPTH - 1);
  wire [RECORD_BITS-1:0] first_record = push0 ? record[0] : record[1];
  wire [2:0]  buffer_tail_next = buffer_tail + 3'd1;
  wire        pop;
  wire [DEPTH-1:0] buffer_mark;
  wire [DEPTH-1:0] buffer_pushed;

  // A's record, when it was queued, stands just before B's
  assign a_pushed[0] = prev_pushed;
  assign a_pushed[1] = push0 && accept_first;

  generate
    for (b = 0; b < DEPTH; b = b + 1) begin : entry
      localparam [2:0] ENTRY = b;
      wire write_first = accept_first && (buffer_tail == ENTRY);
      wire write_second = accept_second && (buffer_tail_next == ENTRY);
      wire entry_clk;
      reg  [RECORD_BITS-1:0] data;
      reg  [HASH_BITS-1:0]   hash;
      reg                    marked;
      reg                    pushed_a;
      // record fields below the two-ahead source slot: B's start (26) and the tagged-table fields (28)
      wire [2:0]             entry_tat_bank = data[57:55];
      wire [7:0]             entry_tat_index = data[70:63];

      bpu_clock_gate u_gate (
        .clk     (clk),
        .en      (write_first || write_second),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= write_first ? first_record : record[1];
        hash <= {rhash_tag, rhash_index};
      end

      always @(posedge clk) begin
        if (write_first) begin
          marked <= push0 ? mark_new[0] : mark_new[1];
          pushed_a <= push0 ? a_pushed[0] : a_pushed[1];
        end else if (write_second) begin
          marked <= mark_new[1];
          pushed_a <= a_pushed[1];
        end else if (changed && (changed_bank == entry_tat_bank) && (changed_index == entry_tat_index)) begin
          marked <= 1'b1;
        end
      end

      assign buffer_data[b] = data;
      assign buffer_hash[b] = hash;
      assign buffer_mark[b] = marked;
      assign buffer_pushed[b] = pushed_a;
    end
  endgenerate

  wire [3:0]  accepted = {2'd0, accept_first && accept_second, accept_first && !accept_second};

  always @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_tail <= 3'd0;
      buffer_head <= 3'd0;
      buffer_count <= 4'd0;
      victim_way <= 1'b0;
    end else begin
      buffer_tail <= buffer_tail + accepted[2:0];
      buffer_head <= buffer_head + {2'd0, pop};
      buffer_count <= buffer_count + accepted - {3'd0, pop};
      if (accept_first) begin
        victim_way <= !victim_way;
      end
    end
  end

  // oldest record
  wire [RECORD_BITS-1:0] head_record = buffer_data[buffer_head];
  wire [45:0] head_target;
  wire [1:0]  head_kind;
  wire [11:0] head_tag12;
  wire [7:0]  head_index;
  wire [3:0]  head_slot;
  wire        head_btb_valid;
  wire [1:0]  head_btb_mode;
  wire        head_tat_valid;
  wire [1:0]  head_tat_mode;
  wire        head_tat_way;
  wire [7:0]  head_tat_index;
  wire [4:0]  head_tat_tag5;
  wire [3:0]  head_tat_source;
  wire [21:0] head_tat_start_high;
  wire [3:0]  head_tat_start_slot;
  wire        head_rmw_valid;
  wire [2:0]  head_rmw_table;
  wire        head_rmw_way;
  wire [7:0]  head_step_enable;
  wire [7:0]  head_step_taken;
  wire        head_useful;
  wire        head_alloc_valid;
  wire [2:0]  head_alloc_table;
  wire        head_alloc_way;
  wire        head_alloc_taken;

  assign {head_target, head_kind, head_tag12, head_index, head_slot,
          head_btb_valid, head_btb_mode,
          head_tat_valid, head_tat_mode, head_tat_way, head_tat_index, head_tat_tag5, head_tat_source,
          head_tat_start_high, head_tat_start_slot,
          head_rmw_valid, head_rmw_table, head_rmw_way,
          head_step_enable, head_step_taken, head_useful,
          head_alloc_valid, head_alloc_table, head_alloc_way,
          head_alloc_taken} = head_record;

  // only the recomputed hash of the block that won the port is valid in an entry
  wire [HASH_BITS-1:0] head_hash = buffer_hash[buffer_head];
  reg  [7:0]  head_rmw_addr;
  reg  [8:0]  head_rmw_tag;
  reg  [7:0]  head_alloc_addr;
  reg  [8:0]  head_alloc_tag;
  integer t;

  always @(*) begin
    head_rmw_addr = 8'd0;
    head_rmw_tag = 9'd0;
    head_alloc_addr = 8'd0;
    head_alloc_tag = 9'd0;
    for (t = 0; t < N; t = t + 1) begin
      if (head_rmw_table == t[2:0]) begin
        head_rmw_addr = head_hash[8*t +: 8];
        head_rmw_tag = head_hash[8*N+9*t +: 9];
      end
      if (head_alloc_table == t[2:0]) begin
        head_alloc_addr = head_hash[8*t +: 8];
        head_alloc_tag = head_hash[8*N+9*t +: 9];
      end
    end
  end

  wire [2:0]  head_bank = head_slot[3:1];
  wire [7:0]  head_bank_select = 8'd1 << head_bank;
  wire        head_btb_write = head_btb_valid && !head_btb_mode[1];
  wire        head_btb_read = head_btb_valid && head_btb_mode[1];
  wire        head_btb_new = head_btb_valid && (head_btb_mode == BTB_WRITE_NEW);
  wire        head_needs_read = head_btb_read || head_rmw_valid;
  wire        head_tat_write = head_tat_valid && (head_tat_mode != TAT_CLEAR);
  wire [2:0]  head_tat_bank = head_tat_source[3:1];

  wire [63:0] new_btb_word = {1'b1, head_tag12, head_slot[0], head_kind, 2'b10, head_target};
  wire [1:0]  new_tat_counter = (head_tat_mode == TAT_STRONG) ? 2'b11 : 2'b10;
  wire [63:0] new_tat_word = {1'b1, head_tat_tag5, head_tat_source, head_slot, head_kind, new_tat_counter, head_target};

  wire [23:0] alloc_counters;

  generate
    for (j = 0; j < 8; j = j + 1) begin : alloc_bank
      localparam [2:0] BANK = j;
      assign alloc_counters[3*j+2:3*j] = (head_alloc_taken && (head_bank == BANK)) ? 3'b100 : 3'b011;
    end
  endgenerate

  wire [33:0] alloc_word = {head_alloc_tag, 1'b0, alloc_counters};

  // grant engine
  reg  [1:0]  engine_state;
  reg  [1:0]  wait_count;
  reg         grant;
  reg         grant_write;
  reg         grant_check;
  reg         checked;
  reg         pair_current;
  reg  [63:0] btb_raw;
  reg  [32:0] tage_raw;
  reg  [63:0] btb_new;
  reg         btb_write;
  reg         btb_retarget;
  reg  [33:0] tage_new;
  reg         tage_write;

  wire        go = grant && !flush_valid;
  assign upd_go = go;

  // room that P1 sees next cycle, alloc_ptr - (form_ptr + 1) taken as alloc_ptr + ~form_ptr
  wire [7:0]  used_now = alloc_ptr - head;
  wire [7:0]  used_after0 = alloc_ptr + ~form_ptr[0];
  wire [7:0]  used_after1 = alloc_ptr + ~form_ptr[1];
  wire [7:0]  used_next = !form_valid[0] ? used_now : form_valid[1] ? used_after1 : used_after0;
  wire        stall_next = (used_next == 8'd127) || (used_next == 8'd128);
  // a lone record is not left waiting for company, so one grant per OLDEST_WAIT cycles at most
  reg  [5:0]  oldest_age;
  wire        forced = (buffer_count > BUFFER_HIGH_WATER) || (oldest_age == OLDEST_WAIT);
  wire        opportunity = !flush_valid && (stall_next || forced);
  // A marked two-ahead write first takes a grant of its own that reads A's BTB word, because a rewrite of A's target
  // granted after A's lookup has already invalidated the ways and the write must not bring back the old target.
  // The update just before, when it is A's own and wrote A's word with A's target, leaves nothing to check.
  reg         own_written;
  reg  [2:0]  own_bank;
  reg  [7:0]  own_index;
  wire        head_marked = buffer_mark[buffer_head] ||
                            (changed && (changed_bank == head_tat_bank) && (changed_index == head_tat_index));
  wire        head_a_pushed = buffer_pushed[buffer_head];
  wire        a_written = head_a_pushed && own_written && (own_bank == head_tat_bank) && (own_index == head_tat_index);
  wire        check_wanted = head_tat_write && head_marked && !a_written;
  wire        check_needed = check_wanted && !checked;
  wire        engine_free = (engine_state == ENGINE_IDLE) && (buffer_count != 4'd0) && !grant;
  wire        issue_check = engine_free && check_needed;
  wire        issue_first = engine_free && !check_needed;
  wire        write_needed = btb_write || tage_write;
  wire        issue_write = (engine_state == ENGINE_READY) && write_needed && !grant;
  wire        issue = (issue_check || issue_first || issue_write) && opportunity;

  assign pop = (go && !grant_write && !grant_check && !head_needs_read) ||
               (go && grant_write) ||
               ((engine_state == ENGINE_READY) && !write_needed);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      grant <= 1'b0;
      grant_write <= 1'b0;
      grant_check <= 1'b0;
      oldest_age <= 6'd0;
      engine_state <= ENGINE_IDLE;
      wait_count <= 2'd0;
    end else begin
      grant <= issue;
      if (pop || (buffer_count == 4'd0)) begin
        oldest_age <= 6'd0;
      end else if (oldest_age != OLDEST_WAIT) begin
        oldest_age <= oldest_age + 6'd1;
      end
      if (issue) begin
        grant_write <= issue_write;
        grant_check <= issue_check;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (go && grant_check) begin
            engine_state <= ENGINE_CHECK;
            wait_count <= 2'd0;
          end else if (go && !grant_write && head_needs_read) begin
            engine_state <= ENGINE_WAIT;
            wait_count <= 2'd0;
          end
        end
        ENGINE_CHECK: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            engine_state <= ENGINE_READY;
          end
        end
        default: begin
          if (pop) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // macro operations with the grant
  wire        tat_allowed = head_tat_valid && (!check_wanted || pair_current);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      upd_btb_ce <= 8'd0;
      upd_btb_we <= 8'd0;
      upd_tat_ce <= 2'd0;
      upd_tat_we <= 2'd0;
    end else if (issue && issue_check) begin
      upd_btb_ce <= 8'd1 << head_tat_bank;
      upd_btb_we <= 8'd0;
      upd_tat_ce <= 2'd0;
      upd_tat_we <= 2'd0;
    end else if (issue && issue_first) begin
      upd_btb_ce <= head_btb_valid ? head_bank_select : 8'd0;
      upd_btb_we <= head_btb_write ? head_bank_select : 8'd0;
      upd_tat_ce <= head_btb_new ? 2'b11 : tat_allowed ? {head_tat_way, !head_tat_way} : 2'd0;
      upd_tat_we <= head_btb_new ? 2'b11 : tat_allowed ? {head_tat_way, !head_tat_way} : 2'd0;
    end else if (issue) begin
      upd_btb_ce <= btb_write ? head_bank_select : 8'd0;
      upd_btb_we <= btb_write ? head_bank_select : 8'd0;
      upd_tat_ce <= btb_retarget ? 2'b11 : 2'd0;
      upd_tat_we <= btb_retarget ? 2'b11 : 2'd0;
    end else begin
      upd_btb_ce <= 8'd0;
      upd_btb_we <= 8'd0;
      upd_tat_ce <= 2'd0;
      upd_tat_we <= 2'd0;
    end
  end

  // a write that changes a BTB target invalidates both two-ahead ways at that index in its own grant
  wire        tat_invalidate = (engine_state == ENGINE_READY) ? btb_retarget : head_btb_new;

  always @(posedge clk) begin
    upd_btb_addr <= issue_check ? head_tat_index : head_index;
    upd_btb_wdata <= issue_first ? ((head_btb_mode == BTB_WRITE_CLEAR) ? 64'd0 : new_btb_word) : btb_new;
    upd_tat_addr <= tat_invalidate ? head_index : head_tat_index;
    upd_tat_wdata <= (tat_invalidate || (head_tat_mode == TAT_CLEAR)) ? 64'd0 : new_tat_word;
  end

  // An allocation that repeats the last one (the same table, index and tag, from a misprediction that retired before
  // the first allocation was seen) is not made again, and one for another tag at the same table and index takes the
  // other way, so two histories of one branch that share an index cannot evict each other in turn.
  reg         last_alloc_valid;
  reg  [2:0]  last_alloc_table;
  reg  [7:0]  last_alloc_addr;
  reg  [8:0]  last_alloc_tag;
  reg         last_alloc_way;
  wire        alloc_same_index = last_alloc_valid && (last_alloc_table == head_alloc_table) && (last_alloc_addr == head_alloc_addr);
  wire        alloc_made = head_alloc_valid && !(alloc_same_index && (last_alloc_tag == head_alloc_tag));
  wire        alloc_way = alloc_same_index ? !last_alloc_way : head_alloc_way;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      last_alloc_valid <= 1'b0;
    end else if (go && !grant_write && !grant_check && alloc_made) begin
      last_alloc_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (go && !grant_write && !grant_check && alloc_made) begin
      last_alloc_table <= head_alloc_table;
      last_alloc_addr <= head_alloc_addr;
      last_alloc_tag <= head_alloc_tag;
      last_alloc_way <= alloc_way;
    end
  end

  // tagged table operations, one cycle after the grant
  reg  [33:0] tage_wdata;

  generate
    for (b = 0; b < N; b = b + 1) begin : table_op
      localparam [2:0] TABLE = b;
      wire rmw_here = head_rmw_valid && (head_rmw_table == TABLE);
      wire alloc_here = alloc_made && (head_alloc_table == TABLE);
      wire first_grant = go && !grant_write && !grant_check;
      wire write_grant = go && grant_write && tage_write;

      for (j = 0; j < 2; j = j + 1) begin : way
        localparam [0:0] WAY = j;
        wire rmw_way_here = rmw_here && (head_rmw_way == WAY);
        wire alloc_way_here = alloc_here && (alloc_way == WAY);

        always @(posedge clk) begin
          if (!core_rst_n) begin
            upd_tage_ce[2*b+j] <= 1'b0;
            upd_tage_we[2*b+j] <= 1'b0;
          end else begin
            upd_tage_ce[2*b+j] <= (first_grant && (rmw_way_here || alloc_way_here)) || (write_grant && rmw_way_here);
            upd_tage_we[2*b+j] <= (first_grant && alloc_way_here) || (write_grant && rmw_way_here);
          end
        end
      end

      always @(posedge clk) begin
        upd_tage_addr[8*b +: 8] <= rmw_here ? head_rmw_addr : head_alloc_addr;
      end

      assign upd_tage_wdata[34*b +: 34] = tage_wdata;
    end
  endgenerate

  // one table at most is written per grant, so the tables share one data register
  always @(posedge clk) begin
    tage_wdata <= grant_write ? tage_new : alloc_word;
  end

  // read-modify-write
  wire [1:0]  old_counter = btb_raw[47:46];
  wire        old_unconditional = (btb_raw[49:48] != KIND_COND);
  wire        btb_match = btb_raw[63] && (btb_raw[62:51] == head_tag12) && (btb_raw[50] == head_slot[0]);
  wire        step_up = (head_btb_mode == BTB_STEP_TAKEN);
  wire [1:0]  counter_up = (old_counter == 2'b11) ? 2'b11 : old_counter + 2'd1;
  wire [1:0]  counter_down = (old_counter == 2'b00) ? 2'b00 : old_counter - 2'd1;
  // a branch seen not taken is conditional, so a call, return or jump word becomes weakly not taken
  wire [1:0]  counter_not_taken = old_unconditional ? 2'b01 : counter_down;
  wire [63:0] btb_step_word = step_up ? {1'b1, head_tag12, head_slot[0], head_kind, btb_match ? counter_up : 2'b10, head_target} :
                                        {btb_raw[63:50], KIND_COND, counter_not_taken, btb_raw[45:0]};
  wire        btb_step_write = head_btb_read && (step_up || (btb_match && (old_unconditional || (old_counter != 2'b00))));
  wire        btb_step_retarget = head_btb_read && step_up && (!btb_match || (btb_raw[45:0] != head_target));

  wire        tage_match = (tage_raw[32:24] == head_rmw_tag);
  wire [23:0] tage_stepped;

  generate
    for (j = 0; j < 8; j = j + 1) begin : step
      wire [2:0] old_value = tage_raw[3*j+2:3*j];
      wire [2:0] up_value = (old_value == 3'b111) ? 3'b111 : old_value + 3'd1;
      wire [2:0] down_value = (old_value == 3'b000) ? 3'b000 : old_value - 3'd1;
      assign tage_stepped[3*j+2:3*j] = !head_step_enable[j] ? old_value : head_step_taken[j] ? up_value : down_value;
    end
  endgenerate

  // B's start address, from A's target above the tag fold and B's own index, tag and start slot
  wire [11:0] start_middle = head_tag12 ^ head_tat_start_high[11:0] ^ {head_tat_start_high[21:12], 2'b00};
  wire [45:0] pair_start = {head_tat_start_high, start_middle, head_index, head_tat_start_slot};
  wire [4:0]  raw_tag5 = btb_raw[55:51] ^ btb_raw[60:56] ^ {btb_raw[62:61], 3'b000};
  wire        pair_match = btb_raw[63] && (raw_tag5 == head_tat_tag5) && (btb_raw[50] == head_tat_source[0]) && (btb_raw[45:0] == pair_start);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      checked <= 1'b0;
    end else if (pop) begin
      checked <= 1'b0;
    end else if ((engine_state == ENGINE_CHECK) && (wait_count == 2'd1)) begin
      checked <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if ((engine_state == ENGINE_CHECK) && (wait_count == 2'd1)) begin
      pair_current <= pair_match;
    end
  end

  wire [3:0]  tage_select = {head_rmw_table, head_rmw_way};
  wire [2:0]  read_bank = (engine_state == ENGINE_CHECK) ? head_tat_bank : head_bank;
  wire        read_capture = ((engine_state == ENGINE_WAIT) || (engine_state == ENGINE_CHECK)) && (wait_count == 2'd0);

  always @(posedge clk) begin
    if (read_capture) begin
      btb_raw <= btb_rdata[64*read_bank +: 64];
    end
    if ((engine_state == ENGINE_WAIT) && (wait_count == 2'd1)) begin
      tage_raw <= {tage_rdata[34*tage_select+25 +: 9], tage_rdata[34*tage_select +: 24]};
    end
    if ((engine_state == ENGINE_WAIT) && (wait_count == 2'd2)) begin
      btb_new <= btb_step_word;
      tage_new <= {tage_raw[32:24], head_useful, tage_stepped};
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      btb_write <= 1'b0;
      btb_retarget <= 1'b0;
      tage_write <= 1'b0;
    end else if ((engine_state == ENGINE_WAIT) && (wait_count == 2'd2)) begin
      btb_write <= btb_step_write;
      btb_retarget <= btb_step_retarget;
      tage_write <= head_rmw_valid && tage_match;
    end else if (pop) begin
      btb_write <= 1'b0;
      btb_retarget <= 1'b0;
      tage_write <= 1'b0;
    end
  end

  // grants that can change a BTB word's target: a new word or a clear, and a read-modify-write that found another
  // branch or another target
  wire        first_written = go && !grant_write && !grant_check;
  wire        change_now = (first_written && head_btb_write) || (go && grant_write && btb_write && btb_retarget);
  wire        own_now = (first_written && head_btb_new) || (go && grant_write && btb_write && step_up);
  reg         head_wrote;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      changed <= 1'b0;
      own_written <= 1'b0;
      head_wrote <= 1'b0;
    end else begin
      changed <= change_now;
      if (pop) begin
        own_written <= head_wrote || own_now;
        head_wrote <= 1'b0;
      end else if (own_now) begin
        head_wrote <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    changed_bank <= head_bank;
    changed_index <= head_index;
    if (pop) begin
      own_bank <= head_bank;
      own_index <= head_index;
    end
    if (form_valid[0]) begin
      prev_pushed <= form_valid[1] ? (push1 && (push0 ? accept_second : accept_first)) : (push0 && accept_first);
    end
  end

  // watch entries count down the blocks that retire after the write
  wire [7:0]  formed = {7'd0, form_valid[0]} + {7'd0, form_valid[1]};
  wire [7:0]  watch_span = used_now + LOOKUP_MARGIN;
  wire [7:0]  watch_all_left = (watch_all > formed) ? watch_all - formed : 8'd0;
  wire [WATCH-1:0] watch_same;
  wire [WATCH-1:0] watch_free;
  wire [WATCH-1:0] watch_take;
  wire        watch_new = changed && !(|watch_same);
  wire        watch_full = watch_new && !(|watch_free);

  generate
    for (j = 0; j < WATCH; j = j + 1) begin : watch
      wire [7:0] left = (watch_count[j] > formed) ? watch_count[j] - formed : 8'd0;

      assign watch_valid[j] = (watch_count[j] != 8'd0);
      assign watch_same[j] = watch_valid[j] && (watch_bank[j] == changed_bank) && (watch_index[j] == changed_index);
      assign watch_free[j] = !watch_valid[j];
      // the first free entry takes a word that no entry holds
      if (j == 0) begin : first
        assign watch_take[j] = watch_new && watch_free[j];
      end else begin : later
        assign watch_take[j] = watch_new && watch_free[j] && !(|watch_free[j-1:0]);
      end

      always @(posedge clk) begin
        if (!core_rst_n) begin
          watch_count[j] <= 8'd0;
        end else if (watch_take[j] || (changed && watch_same[j] && (watch_span > left))) begin
          watch_count[j] <= watch_span;
        end else begin
          watch_count[j] <= left;
        end
      end

      always @(posedge clk) begin
        if (watch_take[j]) begin
          watch_bank[j] <= changed_bank;
          watch_index[j] <= changed_index;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      watch_all <= 8'd0;
    end else if (watch_full && (watch_span > watch_all_left)) begin
      watch_all <= watch_span;
    end else begin
      watch_all <= watch_all_left;
    end
  end

endmodule
