package bpu_programs_pkg;

  import bpu_model_pkg::*;

  // mixed code: straight runs, forward skips, loops, calls and mid-line jump targets
  function automatic void random_region(program_model code, int functions[$], bit allow_call);
    random_source random;
    int choice;
    int label;
    int other;
    int head;
    random = code.random;
    choice = random.below(allow_call ? 7 : 6);
    case (choice)
      0: begin
        code.plain(random.range(1, 6));
        if (random.chance(50)) begin
          label = code.new_label();
          code.branch(KIND_COND, label, random.chance(50) ? PATTERN_NEVER : PATTERN_RANDOM, 1, 0, 10);
          code.plain(random.range(1, 4));
          code.mark(label);
        end
      end
      1: begin
        label = code.new_label();
        case (random.below(4))
          0: code.branch(KIND_COND, label, PATTERN_ALWAYS);
          1: code.branch(KIND_COND, label, PATTERN_PERIOD, random.range(2, 8), random.next());
          2: code.branch(KIND_COND, label, PATTERN_RANDOM, 1, 0, random.range(20, 80));
          default: code.branch(KIND_COND, label, PATTERN_LOOP, random.range(2, 5));
        endcase
        code.plain(random.range(1, 10));
        code.mark(label);
        code.plain(1);
      end
      2: begin
        head = code.new_label();
        code.mark(head);
        code.plain(random.range(1, 20));
        code.branch(KIND_COND, head, PATTERN_LOOP, random.range(2, 5));
        code.plain(1);
      end
      3: begin
        label = code.new_label();
        code.jump(label);
        code.place(code.line_of_cursor() + 1 + random.below(2), random.below(16));
        code.mark(label);
        code.plain(1);
      end
      4: begin
        label = code.new_label();
        other = code.new_label();
        code.branch(KIND_COND, label, PATTERN_PERIOD, random.range(2, 6), random.next());
        code.plain(random.range(1, 5));
        code.jump(other);
        code.place(code.line_of_cursor() + 1, random.below(12));
        code.mark(label);
        code.plain(random.range(1, 5));
        code.mark(other);
        code.plain(1);
      end
      5: begin
        code.plain(random.range(2, 12));
      end
      default: begin
        code.call(functions[random.below(functions.size())]);
        code.plain(random.below(3));
      end
    endcase
  endfunction

  function automatic program_model random_program(longint unsigned seed);
    program_model code;
    int main;
    int functions[$];
    int leaves[$];
    code = new(seed);
    main = code.new_label();
    for (int f = 0; f < 4; f++) functions.push_back(code.new_label());
    for (int f = 0; f < 2; f++) leaves.push_back(code.new_label());

    // main loop
    code.place(0, 3);
    code.mark(main);
    for (int r = 0; r < 16; r++) random_region(code, functions, 1);
    code.jump(main);

    // functions calling leaves
    foreach (functions[f]) begin
      code.place(code.line_of_cursor() + 1, code.random.below(14));
      code.mark(functions[f]);
      for (int r = 0; r < 3; r++) random_region(code, leaves, 1);
      if (code.random.chance(50)) begin
        int early;
        early = code.new_label();
        code.branch(KIND_COND, early, PATTERN_RANDOM, 1, 0, 30);
        code.plain(code.random.range(1, 4));
        code.ret();
        code.mark(early);
        code.plain(1);
      end
      code.ret();
    end

    // leaves
    foreach (leaves[f]) begin
      code.place(code.line_of_cursor() + 1, code.random.below(14));
      code.mark(leaves[f]);
      code.plain(code.random.range(1, 6));
      code.ret();
    end

    if (code.line_of_cursor() > 250) $fatal(1, "random program too long");
    code.finish(main);
    return code;
  endfunction

  // a ring of short blocks, each ending in a taken branch into the middle of another line
  function automatic program_model workload_program(longint unsigned seed);
    program_model code;
    int hops;
    int line_order[$];
    int labels[$];
    int function_label;
    int loop_head;
    hops = 48;
    code = new(seed);
    for (int i = 0; i < 96; i++) line_order.push_back(i);
    for (int i = 95; i > 0; i--) begin
      int j;
      int swap;
      j = code.random.below(i + 1);
      swap = line_order[i];
      line_order[i] = line_order[j];
      line_order[j] = swap;
    end
    for (int h = 0; h < hops; h++) labels.push_back(code.new_label());
    function_label = code.new_label();
    loop_head = labels[0];

    for (int h = 0; h < hops; h++) begin
      code.place(line_order[h], code.random.below(10));
      code.mark(labels[h]);
      code.plain(code.random.below(3));
      if (code.random.chance(25)) code.branch(KIND_COND, labels[h], PATTERN_NEVER);
      if (h == hops - 1) begin
        code.branch(KIND_COND, loop_head, PATTERN_ALWAYS);
      end else if (h == 20) begin
        code.call(function_label);
        code.jump(labels[h + 1]);
      end else if (code.random.chance(50)) begin
        code.jump(labels[h + 1]);
      end else begin
        code.branch(KIND_COND, labels[h + 1], PATTERN_ALWAYS);
      end
    end

    // one leaf function per ring pass
    code.place(line_order[hops], 4);
    code.mark(function_label);
    code.plain(2);
    code.ret();

    code.finish(labels[0]);
    return code;
  endfunction

  // mid-line entries followed by sequential lines
  function automatic program_model midline_program(longint unsigned seed);
    program_model code;
    int hops;
    int labels[$];
    int line;
    hops = 40;
    code = new(seed);
    for (int h = 0; h < hops; h++) labels.push_back(code.new_label());
    line = 0;
    for (int h = 0; h < hops; h++) begin
      code.place(line, code.random.range(1, 15));
      code.mark(labels[h]);
      if (code.random.chance(30)) begin
        int skip;
        skip = code.new_label();
        code.branch(KIND_COND, skip, PATTERN_NEVER);
        code.mark(skip);
      end
      code.pad_to(15);
      if (code.random.chance(30)) begin
        int far;
        far = code.new_label();
        code.branch(KIND_COND, far, PATTERN_PERIOD, 4, 64'h8);
        code.mark(far);
      end else begin
        code.plain(1);
      end
      code.plain(code.random.range(0, 12));
      if (h == hops - 1) code.jump(labels[0]);
      else code.jump(labels[h + 1]);
      line = code.line_of_cursor() + 1 + code.random.below(2);
    end
    code.finish(labels[0]);
    return code;
  endfunction

  // one function reached from several call sites; a coin-flip branch inside it sends the
  // predictor down a path that returns and calls again before the branch resolves, and two
  // calls share one btb word so that one of them is always reached unpredicted
  function automatic program_model callsites_program(longint unsigned seed, output int coin_index);
    program_model code;
    int main;
    int second;
    int shared;
    int early;
    int helper;
    int pair_low;
    int pair_high;
    int pair_back;
    code = new(seed);
    main = code.new_label();
    second = code.new_label();
    shared = code.new_label();
    early = code.new_label();
    helper = code.new_label();
    pair_low = code.new_label();
    pair_high = code.new_label();
    pair_back = code.new_label();

    code.place(0, 2);
    code.mark(main);
    code.plain(2);
    code.call(shared);
    code.call(helper);
    code.plain(2);
    code.jump(second);

    code.place(3, 7);
    code.mark(second);
    code.plain(1);
    code.call(shared);
    code.call(helper);
    code.plain(1);
    code.branch(KIND_COND, pair_high, PATTERN_PERIOD, 2, 64'h1);
    code.jump(pair_low);

    code.place(8, 5);
    code.mark(shared);
    code.plain(1);
    coin_index = code.cursor;
    code.branch(KIND_COND, early, PATTERN_RANDOM, 1, 0, 50);
    code.plain(3);
    code.ret();

    code.place(9, 9);
    code.mark(early);
    code.plain(1);
    code.ret();

    code.place(12, 0);
    code.mark(helper);
    code.plain(2);
    code.ret();

    // slots 4 and 5 of one line hold calls in one btb bank
    code.place(20, 4);
    code.mark(pair_low);
    code.put(KIND_CALL, shared);
    code.mark(pair_high);
    code.put(KIND_CALL, shared);
    code.plain(1);
    code.jump(pair_back);

    code.place(22, 9);
    code.mark(pair_back);
    code.plain(1);
    code.jump(main);

    code.finish(main);
    return code;
  endfunction

  // two lines with one btb index and one two-ahead tag, the second target entered above
  // the slot that the first line's entry records
  function automatic program_model alias_program(longint unsigned seed);
    program_model code;
    int main;
    int first_b;
    int first_c;
    int second_a;
    int second_b;
    int second_c;
    int first_a;
    int leaf;
    code = new(seed);
    main = code.new_label();
    first_a = code.new_label();
    first_b = code.new_label();
    first_c = code.new_label();
    second_a = code.new_label();
    second_b = code.new_label();
    second_c = code.new_label();
    leaf = code.new_label();

    code.place(0, 0);
    code.mark(main);
    code.plain(1);
    code.jump(first_a);

    code.place(10, 1);
    code.mark(first_a);
    code.plain(2);
    code.jump(first_b);

    code.place(40, 0);
    code.mark(first_b);
    code.pad_to(10);
    code.jump(first_c);

    code.place(41, 4);
    code.mark(first_c);
    code.plain(3);
    code.jump(second_a);

    code.place(256 + 10, 0);
    code.mark(second_a);
    code.plain(3);
    code.jump(second_b);

    // the second target block ends in a call, so only the first line's entry can match
    code.place(256 + 50, 12);
    code.mark(second_b);
    code.plain(2);
    code.call(leaf);
    code.jump(second_c);

    code.place(256 + 60, 5);
    code.mark(leaf);
    code.plain(1);
    code.ret();

    code.place(256 + 51, 2);
    code.mark(second_c);
    code.plain(1);
    code.jump(main);

    code.finish(main);
    return code;
  endfunction

  // a branch that alternates, so only the global history separates its two outcomes
  function automatic program_model history_program(longint unsigned seed, output int watched);
    program_model code;
    int main;
    int far;
    int merge;
    int tail;
    code = new(seed);
    main = code.new_label();
    far = code.new_label();
    merge = code.new_label();
    tail = code.new_label();

    // third segment, apart from the lines of the other programs
    code.place(512, 2);
    code.mark(main);
    code.plain(1);
    watched = code.cursor;
    code.branch(KIND_COND, far, PATTERN_PERIOD, 2, 64'h1);
    code.pad_to(0);
    code.plain(3);
    code.jump(merge);

    code.place(518, 4);
    code.mark(far);
    code.plain(2);
    code.jump(merge);

    code.place(522, 5);
    code.mark(merge);
    code.plain(2);
    code.jump(tail);

    code.place(530, 0);
    code.mark(tail);
    code.jump(main);

    code.finish(main);
    return code;
  endfunction

  // an even ring of blocks in distinct lines, each ending in a jump or an always-taken branch,
  // with the ending slots spread over every btb bank
  function automatic program_model ring_program(longint unsigned seed);
    program_model code;
    int hops;
    int labels[$];
    hops = 32;
    code = new(seed);
    for (int h = 0; h < hops; h++) labels.push_back(code.new_label());
    for (int h = 0; h < hops; h++) begin
      int slot;
      slot = (h * 5) % 16;
      code.place(768 + 64 + 2 * h + code.random.below(2), code.random.below(slot + 1));
      code.mark(labels[h]);
      code.pad_to(slot);
      if (h % 4 == 0) code.jump(labels[(h + 1) % hops]);
      else code.branch(KIND_COND, labels[(h + 1) % hops], PATTERN_ALWAYS);
    end
    code.finish(labels[0]);
    return code;
  endfunction

  // a line whose btb index and tag equal those of a rarely executed line with a jump at slot 6,
  // so the jump shows up as a branch that is not there until training clears it
  function automatic program_model phantom_program(longint unsigned seed, output int phantom_line, output int rare_branch);
    program_model code;
    int main;
    int rare;
    int shadow;
    int resume;
    code = new(seed);
    main = code.new_label();
    rare = code.new_label();
    shadow = code.new_label();
    resume = code.new_label();
    code.segment_base[2] = code.segment_base[0] ^ (48'd1 << 14) ^ (48'd1 << 26);

    code.place(100, 0);
    code.mark(main);
    code.plain(1);
    rare_branch = code.cursor;
    code.branch(KIND_COND, rare, PATTERN_PERIOD, 16, 64'h1);
    code.jump(shadow);

    code.place(70, 0);
    code.mark(rare);
    code.pad_to(6);
    code.jump(resume);

    code.place(512 + 70, 0);
    code.mark(shadow);
    phantom_line = code.cursor;
    code.pad_to(12);
    code.jump(resume);

    code.place(24, 3);
    code.mark(resume);
    code.plain(2);
    code.jump(main);

    code.finish(main);
    return code;
  endfunction

endpackage
