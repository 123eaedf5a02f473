package bpu_model_pkg;

  // branch kinds as coded on the ports
  localparam int KIND_COND = 0;
  localparam int KIND_CALL = 1;
  localparam int KIND_RETURN = 2;
  localparam int KIND_JUMP = 3;
  localparam int KIND_NONE = 4;

  // outcome patterns of conditional branches
  localparam int PATTERN_ALWAYS = 0;
  localparam int PATTERN_NEVER = 1;
  localparam int PATTERN_LOOP = 2;
  localparam int PATTERN_PERIOD = 3;
  localparam int PATTERN_RANDOM = 4;

  // port timing
  localparam int REDIRECT_CYCLES = 4;
  localparam int REDIRECT_LIMIT = 5;
  localparam int DECODE_WINDOW = 8;
  localparam int QUEUE_ENTRIES = 128;
  localparam logic [6:0] START_QIDX = 7'd127;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D425055;
  localparam logic [31:0] CTRL_RESET = 32'h0000000F;
  localparam logic [31:0] CTRL_MASK = 32'h0000000F;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FAIL = 2;
  localparam int STATUS_CORE_RESET = 3;

  // fail bits by macro group
  localparam int MACROS = 22;
  localparam logic [31:0] FAIL_BTB = 32'h000000FF;
  localparam logic [31:0] FAIL_TAT = 32'h00000300;
  localparam logic [31:0] FAIL_TAGE = 32'h0003FC00;
  localparam logic [31:0] FAIL_FTQ = 32'h003C0000;

  // bist run length, two march c- backgrounds on 256 words
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 5184;
  localparam int CORE_RESET_MIN = 8;
  localparam int FABRIC_RESET_MIN = 4;

  function automatic logic [11:0] btb_tag(logic [47:0] va);
    return va[25:14] ^ va[37:26] ^ {va[47:38], 2'b00};
  endfunction

  function automatic logic [4:0] tat_tag(logic [47:0] va);
    logic [11:0] tag;
    tag = btb_tag(va);
    return tag[4:0] ^ tag[9:5] ^ {tag[11:10], 3'b000};
  endfunction

  function automatic logic [15:0] slot_mask(int first, int last);
    logic [15:0] mask;
    mask = '0;
    for (int i = first; i <= last; i++) mask[i] = 1'b1;
    return mask;
  endfunction

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  typedef struct {
    int next_index;
    int taken_slot;
    int last_slot;
    logic [15:0] branch_mask;
    logic [15:0] taken_mask;
    logic [1:0] kind;
    logic [47:0] target;
    int resolve_slot;
    logic [1:0] resolve_kind;
  } block_result_t;

  // program held as slots, indexed by segment (4096), line (16) and slot
  class program_model;
    localparam int SEGMENTS = 4;
    localparam int SLOTS = SEGMENTS * 4096;

    random_source random;
    logic [47:0] segment_base[SEGMENTS];
    bit segment_used[SEGMENTS];
    int kind[SLOTS];
    int target[SLOTS];
    int alternate[SLOTS];
    int pattern[SLOTS];
    int period[SLOTS];
    longint unsigned bits[SLOTS];
    int percent[SLOTS];
    int count[SLOTS];
    bit next_taken[SLOTS];
    bit written[SLOTS];

    int cursor;
    int label_index[$];
    int fixup_index[$];
    int fixup_label[$];
    int alternate_index[$];
    int alternate_label[$];

    // a program reloaded at the same addresses when execution next arrives at head_index
    int head_index;
    longint unsigned head_arrivals;
    longint unsigned reload_arrival;
    program_model pending_reload;

    int pc;
    int stack[$];
    longint unsigned executed_blocks;
    longint unsigned executed_branches;
    longint unsigned executed_calls;

    function new(longint unsigned seed);
      random = new(seed);
      segment_base[0] = 48'h5A3C_9E70_0000;
      segment_base[1] = 48'h5A3C_9E70_0000 ^ (48'd1 << 14) ^ (48'd1 << 19);
      segment_base[2] = 48'h2B61_4D38_4000;
      segment_base[3] = 48'h7106_C2A4_8000;
      for (int s = 0; s < SEGMENTS; s++) segment_used[s] = 0;
      for (int i = 0; i < SLOTS; i++) begin
        kind[i] = KIND_NONE;
        target[i] = -1;
        alternate[i] = -1;
        pattern[i] = PATTERN_ALWAYS;
        period[i] = 1;
        bits[i] = 0;
        percent[i] = 50;
        count[i] = 0;
        next_taken[i] = 0;
        written[i] = 0;
      end
      cursor = 0;
      pc = 0;
      executed_blocks = 0;
      executed_branches = 0;
      executed_calls = 0;
      head_index = -1;
      head_arrivals = 0;
      reload_arrival = 0;
      pending_reload = null;
    endfunction

    // addresses
    function logic [47:0] address(int index);
      int segment;
      segment = index / 4096;
      return segment_base[segment] + 48'((index % 4096) * 4);
    endfunction

    function int index_of(logic [47:0] va);
      for (int s = 0; s < SEGMENTS; s++) begin
        if (segment_used[s] && va[47:14] == segment_base[s][47:14]) return s * 4096 + int'(va[13:2]);
      end
      return -1;
    endfunction

    function bit is_branch(int index);
      return index >= 0 && kind[index] != KIND_NONE;
    endfunction

    // emission
    function int new_label();
      label_index.push_back(-1);
      return label_index.size() - 1;
    endfunction

    function void mark(int label);
      label_index[label] = cursor;
    endfunction

    function void place(int line, int slot);
      cursor = line * 16 + slot;
    endfunction

    function int line_of_cursor();
      return cursor / 16;
    endfunction

    function int slot_of_cursor();
      return cursor % 16;
    endfunction

    function void put(int kind_value, int label);
      if (cursor % 4096 == 4095 && kind_value != KIND_JUMP && kind_value != KIND_RETURN) begin
        $fatal(1, "program falls off segment at %0d", cursor);
      end
      if (written[cursor]) $fatal(1, "program slot %0d written twice", cursor);
      segment_used[cursor / 4096] = 1;
      written[cursor] = 1;
      kind[cursor] = kind_value;
      if (label >= 0) begin
        fixup_index.push_back(cursor);
        fixup_label.push_back(label);
      end
      cursor++;
    endfunction

    function void plain(int number);
      for (int i = 0; i < number; i++) put(KIND_NONE, -1);
    endfunction

    // one branch per btb bank: slots 2k and 2k+1 share a word
    function void bank_free();
      if (cursor % 2 == 1 && kind[cursor - 1] != KIND_NONE) plain(1);
    endfunction

    function void pad_to(int slot);
      while (cursor % 16 != slot) plain(1);
    endfunction

    function void branch(int kind_value, int label, int pattern_value = PATTERN_ALWAYS, int period_value = 1,
                         longint unsigned bits_value = 0, int percent_value = 50);
      bank_free();
      pattern[cursor] = pattern_value;
      period[cursor] = period_value;
      bits[cursor] = bits_value;
      percent[cursor] = percent_value;
      put(kind_value, label);
    endfunction

    function void jump(int label);
      branch(KIND_JUMP, label);
    endfunction

    function void call(int label);
      branch(KIND_CALL, label);
    endfunction

    // an indirect jump or call: the pattern's taken outcomes go to other_label instead of label
    function void indirect(int kind_value, int label, int other_label, int period_value, longint unsigned bits_value);
      bank_free();
      alternate_index.push_back(cursor);
      alternate_label.push_back(other_label);
      branch(kind_value, label, PATTERN_PERIOD, period_value, bits_value);
    endfunction

    function bit is_indirect(int index);
      return kind[index] != KIND_COND && alternate[index] >= 0;
    endfunction

    function void ret();
      bank_free();
      put(KIND_RETURN, -1);
    endfunction

    function void finish(int entry_label);
      for (int i = 0; i < fixup_index.size(); i++) begin
        if (label_index[fixup_label[i]] < 0) $fatal(1, "unbound program label %0d", fixup_label[i]);
        target[fixup_index[i]] = label_index[fixup_label[i]];
      end
      for (int i = 0; i < alternate_index.size(); i++) begin
        if (label_index[alternate_label[i]] < 0) $fatal(1, "unbound program label %0d", alternate_label[i]);
        alternate[alternate_index[i]] = label_index[alternate_label[i]];
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (kind[i] == KIND_COND || is_indirect(i)) next_taken[i] = draw(i);
      end
      pc = label_index[entry_label];
      stack.delete();
    endfunction

    // Another program at the same addresses replaces this one's branches, keeping the execution state.
    // Outcome counts go on, and a branch that changed draws its next outcome afresh.
    function void reload(program_model other);
      for (int i = 0; i < SLOTS; i++) begin
        bit changed;
        changed = kind[i] != other.kind[i] || target[i] != other.target[i] || alternate[i] != other.alternate[i] ||
                  pattern[i] != other.pattern[i] || period[i] != other.period[i] || bits[i] != other.bits[i];
        kind[i] = other.kind[i];
        target[i] = other.target[i];
        alternate[i] = other.alternate[i];
        pattern[i] = other.pattern[i];
        period[i] = other.period[i];
        bits[i] = other.bits[i];
        percent[i] = other.percent[i];
        written[i] = other.written[i];
        if (changed && (kind[i] == KIND_COND || is_indirect(i))) next_taken[i] = draw(i);
      end
      for (int s = 0; s < SEGMENTS; s++) segment_used[s] = segment_used[s] | other.segment_used[s];
    endfunction

    // outcomes
    function bit draw(int index);
      int n;
      n = count[index];
      case (pattern[index])
        PATTERN_ALWAYS: return 1'b1;
        PATTERN_NEVER: return 1'b0;
        PATTERN_LOOP: return (n % period[index]) != period[index] - 1;
        PATTERN_PERIOD: return bits[index][n % period[index]];
        default: return random.chance(percent[index]);
      endcase
    endfunction

    // execution of one fetched block from the architectural pc to its last slot
    function block_result_t run_block(int last, bit commit);
      block_result_t result;
      int line_base;
      int first;
      bit taken;
      bit other;
      int index;
      line_base = pc - pc % 16;
      first = pc % 16;
      result.taken_slot = -1;
      result.last_slot = last;
      result.branch_mask = '0;
      result.taken_mask = '0;
      result.kind = 2'd0;
      result.target = '0;
      result.resolve_slot = last;
      result.resolve_kind = 2'd0;
      result.next_index = -1;
      for (int slot = first; slot <= last; slot++) begin
        index = line_base + slot;
        if (kind[index] == KIND_NONE) continue;
        result.branch_mask[slot] = 1'b1;
        result.kind = 2'(kind[index]);
        result.resolve_slot = slot;
        result.resolve_kind = 2'(kind[index]);
        other = is_indirect(index) && next_taken[index];
        if (kind[index] == KIND_COND) begin
          taken = next_taken[index];
          result.target = address(target[index]);
        end else begin
          taken = 1'b1;
        end
        if (commit) executed_branches++;
        if (commit && (kind[index] == KIND_COND || is_indirect(index))) begin
          count[index]++;
          next_taken[index] = draw(index);
        end
        if (taken) begin
          result.taken_slot = slot;
          result.last_slot = slot;
          result.taken_mask[slot] = 1'b1;
          if (kind[index] == KIND_RETURN) begin
            if (stack.size() == 0) $fatal(1, "program returns with an empty stack at %0d", index);
            result.next_index = stack[$];
            if (commit) void'(stack.pop_back());
          end else begin
            result.next_index = target[index];
            if (other) result.next_index = alternate[index];
            if (commit && kind[index] == KIND_CALL) begin
              stack.push_back(index + 1);
              executed_calls++;
            end
          end
          result.target = address(result.next_index);
          break;
        end
      end
      if (result.taken_slot < 0) begin
        result.next_index = line_base + last + 1;
        result.resolve_slot = last;
        if (kind[line_base + last] == KIND_NONE) result.resolve_kind = 2'd0;
      end
      if (commit) begin
        pc = result.next_index;
        executed_blocks++;
        if (pc == head_index) begin
          head_arrivals++;
          if (pending_reload != null) begin
            reload(pending_reload);
            pending_reload = null;
            reload_arrival = head_arrivals;
          end
        end
      end
      return result;
    endfunction

    // the first slot in [first, last) of an unconditional direct branch that decode would see
    function int decode_slot(int line_base, int first, int last);
      for (int slot = first; slot < last; slot++) begin
        if (is_indirect(line_base + slot)) continue;
        if (kind[line_base + slot] == KIND_JUMP || kind[line_base + slot] == KIND_CALL) return slot;
      end
      return -1;
    endfunction

    // successor addresses that a predictor could give after a block ending at this slot
    function bit plausible_successor(int line_base, int last, logic [47:0] next);
      int index;
      logic [47:0] sequential;
      logic [47:0] line_address;
      index = line_base + last;
      line_address = address(line_base);
      sequential = {line_address[47:6] + 42'd1, 6'd0};
      if (last == 15 && next == sequential) return 1'b1;
      case (kind[index])
        KIND_NONE: return 1'b0;
        KIND_COND: return next == address(target[index]);
        KIND_CALL, KIND_JUMP: return next == address(target[index]) || (alternate[index] >= 0 && next == address(alternate[index]));
        default: return 1'b1;
      endcase
    endfunction
  endclass

endpackage
