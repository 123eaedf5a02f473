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

  // A workload ring of 64 to 100 hops, one line each, where a hop calls one of four leaf functions with a chance of
  // one in ten, from an earlier slot, and jumps on from a later one. Each call adds a block that ends in a return
  // and one that starts at the return address.
  function automatic program_model calls_workload_program(longint unsigned seed, logic [47:0] base, output int calls,
                                                          output int blocks);
    program_model code;
    int hops;
    int line_order[$];
    int labels[$];
    int leaves[4];
    code = new(seed);
    code.segment_base[0] = base;
    hops = code.random.range(64, 100);
    for (int i = 0; i < 100; i++) line_order.push_back(i);
    for (int i = 99; i > 0; i--) begin
      int j;
      int swap;
      j = code.random.below(i + 1);
      swap = line_order[i];
      line_order[i] = line_order[j];
      line_order[j] = swap;
    end
    for (int h = 0; h < hops; h++) labels.push_back(code.new_label());
    foreach (leaves[i]) leaves[i] = code.new_label();

    calls = 0;
    for (int h = 0; h < hops; h++) begin
      code.place(line_order[h], code.random.below(8));
      code.mark(labels[h]);
      code.plain(code.random.below(3));
      if (h == hops - 1) begin
        code.branch(KIND_COND, labels[0], PATTERN_ALWAYS);
      end else if (code.random.chance(10)) begin
        code.call(leaves[calls % 4]);
        code.plain(code.random.below(2));
        code.jump(labels[h + 1]);
        calls++;
      end else if (code.random.chance(50)) begin
        code.jump(labels[h + 1]);
      end else begin
        code.branch(KIND_COND, labels[h + 1], PATTERN_ALWAYS);
      end
    end

    foreach (leaves[i]) begin
      code.place(100 + 2 * i, code.random.below(8));
      code.mark(leaves[i]);
      code.plain(code.random.range(1, 3));
      code.ret();
    end

    blocks = hops + 2 * calls;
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

  // A ring that calls a chain of eight nested functions. The innermost one holds a coin-flip branch and then calls a
  // leaf on either path, so nine return addresses are held when the leaf is called, and each pass makes nine calls.
  // Sixteen jump lines close the ring, so a wrong path that returns out of the chain makes few calls before its
  // redirect. One of them holds a second coin flip whose not-taken path passes one more line, so the first coin
  // flip's block takes even and odd queue entries from pass to pass.
  function automatic program_model deep_calls_program(longint unsigned seed, logic [47:0] base, output int coin_index);
    program_model code;
    int main;
    int functions[8];
    int taken_path;
    int leaf;
    int spacers[16];
    int detour;
    code = new(seed);
    code.segment_base[0] = base;
    main = code.new_label();
    foreach (functions[k]) functions[k] = code.new_label();
    taken_path = code.new_label();
    leaf = code.new_label();
    foreach (spacers[h]) spacers[h] = code.new_label();
    detour = code.new_label();

    code.place(0, code.random.below(4));
    code.mark(main);
    code.plain(1);
    code.call(functions[0]);
    code.plain(1);
    code.jump(spacers[0]);

    for (int k = 0; k < 7; k++) begin
      code.place(4 + 3 * k, code.random.below(4));
      code.mark(functions[k]);
      code.plain(1);
      code.call(functions[k + 1]);
      code.plain(1);
      code.ret();
    end

    code.place(30, 0);
    code.mark(functions[7]);
    code.plain(1);
    coin_index = code.cursor;
    code.branch(KIND_COND, taken_path, PATTERN_RANDOM, 1, 0, 50);
    code.plain(2);
    code.call(leaf);
    code.plain(1);
    code.ret();

    code.place(33, 2);
    code.mark(taken_path);
    code.plain(1);
    code.call(leaf);
    code.plain(1);
    code.ret();

    code.place(36, 5);
    code.mark(leaf);
    code.plain(2);
    code.ret();

    for (int h = 0; h < 16; h++) begin
      code.place(40 + 2 * h, code.random.below(8));
      code.mark(spacers[h]);
      code.plain(code.random.below(3));
      if (h == 7) begin
        code.branch(KIND_COND, spacers[h + 1], PATTERN_RANDOM, 1, 0, 50);
        code.jump(detour);
      end else begin
        code.jump(h == 15 ? main : spacers[h + 1]);
      end
    end

    code.place(73, code.random.below(8));
    code.mark(detour);
    code.plain(code.random.below(3));
    code.jump(spacers[8]);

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

  // A ring of hops lines at even lines from 700, each ending in a jump at slot 12 or 13 (BTB bank 6). The last line's
  // conditional branch goes back to the first for the given number of passes, then falls through to a jump that
  // leaves for a self loop at line 900. starts holds each hop's block start address.
  function automatic program_model drain_ring_program(longint unsigned seed, logic [47:0] base, int hops, int passes,
                                                      output logic [47:0] starts[$]);
    program_model code;
    int labels[$];
    int park;
    code = new(seed);
    code.segment_base[0] = base;
    for (int h = 0; h < hops; h++) labels.push_back(code.new_label());
    park = code.new_label();
    for (int h = 0; h < hops; h++) begin
      int slot;
      slot = 12 + h % 2;
      code.place(700 + 2 * h, code.random.below(slot + 1));
      code.mark(labels[h]);
      code.pad_to(slot);
      if (h == hops - 1) begin
        code.branch(KIND_COND, labels[0], PATTERN_LOOP, passes);
        code.jump(park);
      end else begin
        code.jump(labels[h + 1]);
      end
    end
    code.place(900, 0);
    code.mark(park);
    code.pad_to(5);
    code.jump(park);
    code.finish(labels[0]);
    starts.delete();
    for (int h = 0; h < hops; h++) starts.push_back(code.address(code.label_index[labels[h]]));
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

  // A ring of 200 lines of straight code with one case per line. With changed set, each case's branch has
  // another target or kind, as if another program had been loaded at the same addresses. Functions sit above
  // the ring.
  function automatic program_model retarget_program(longint unsigned seed, logic [47:0] base, bit changed,
                                                    output int sites[string]);
    program_model code;
    int head;
    int jump_old;
    int jump_new;
    int leaf_old;
    int leaf_new;
    int cond_old;
    int cond_new;
    int function_r;
    int after_r;
    int pair_b;
    int pair_old;
    int pair_new;
    int stop_target;
    int leaf_stop;
    int function_g;
    int skip_g;
    code = new(seed);
    code.segment_base[0] = base;
    head = code.new_label();
    jump_old = code.new_label();
    jump_new = code.new_label();
    leaf_old = code.new_label();
    leaf_new = code.new_label();
    cond_old = code.new_label();
    cond_new = code.new_label();
    function_r = code.new_label();
    after_r = code.new_label();
    pair_b = code.new_label();
    pair_old = code.new_label();
    pair_new = code.new_label();
    stop_target = code.new_label();
    leaf_stop = code.new_label();
    function_g = code.new_label();
    skip_g = code.new_label();

    code.place(0, 0);
    code.mark(head);

    // jump to another target
    code.place(20, 5);
    sites["jump"] = code.cursor;
    code.jump(changed ? jump_new : jump_old);
    code.place(21, 0);
    code.mark(jump_old);
    code.place(21, 8);
    code.mark(jump_new);

    // call to another function
    code.place(40, 5);
    sites["call"] = code.cursor;
    code.call(changed ? leaf_new : leaf_old);

    // saturated taken conditional branch to another target
    code.place(60, 5);
    sites["taken conditional"] = code.cursor;
    code.branch(KIND_COND, changed ? cond_new : cond_old, PATTERN_ALWAYS);
    code.place(61, 0);
    code.mark(cond_old);
    code.place(62, 4);
    code.mark(cond_new);

    // a return whose slot then holds a jump elsewhere, its function reached by a jump
    code.place(80, 3);
    if (changed) code.jump(function_r);
    else code.call(function_r);
    code.place(81, 0);
    code.mark(after_r);
    code.place(230, 0);
    code.mark(function_r);
    code.place(230, 5);
    sites["return to jump"] = code.cursor;
    if (changed) code.jump(after_r);
    else code.ret();

    // the second block of a two-ahead pair, whose jump takes another target
    code.place(100, 5);
    code.jump(pair_b);
    code.place(110, 2);
    code.mark(pair_b);
    code.place(110, 9);
    sites["pair second"] = code.cursor;
    code.jump(changed ? pair_new : pair_old);
    code.place(111, 0);
    code.mark(pair_old);
    code.place(112, 3);
    code.mark(pair_new);

    // a jump, a call and a return that become conditional branches never taken
    code.place(130, 5);
    sites["jump to not taken"] = code.cursor;
    if (changed) code.branch(KIND_COND, stop_target, PATTERN_NEVER);
    else code.jump(stop_target);
    code.place(131, 0);
    code.mark(stop_target);

    code.place(150, 5);
    sites["call to not taken"] = code.cursor;
    if (changed) code.branch(KIND_COND, leaf_stop, PATTERN_NEVER);
    else code.call(leaf_stop);

    code.place(170, 3);
    code.call(function_g);
    code.place(232, 0);
    code.mark(function_g);
    code.place(232, 5);
    sites["return to not taken"] = code.cursor;
    if (changed) begin
      code.branch(KIND_COND, skip_g, PATTERN_NEVER);
      code.place(232, 9);
      code.ret();
    end else begin
      code.ret();
    end
    code.place(232, 12);
    code.mark(skip_g);

    code.place(199, 15);
    code.jump(head);

    // leaves
    code.place(220, 2);
    code.mark(leaf_old);
    code.plain(2);
    code.ret();
    code.place(222, 6);
    code.mark(leaf_new);
    code.plain(1);
    code.ret();
    code.place(224, 9);
    code.mark(leaf_stop);
    code.plain(1);
    code.ret();

    code.finish(head);
    code.head_index = code.pc;
    return code;
  endfunction

  // outcomes of a conditional branch, first at bit 0: a lead of one direction, then rounds that each start
  // with one execution of the other direction
  function automatic longint unsigned round_bits(bit taken, int lead, int rounds[$]);
    longint unsigned bits;
    int n;
    bits = taken ? '1 : '0;
    n = lead;
    foreach (rounds[r]) begin
      bits[n] = !taken;
      n += 1 + rounds[r];
    end
    if (n > 64) $fatal(1, "round pattern longer than 64 outcomes");
    return bits;
  endfunction

  // A ring of 150 lines of straight code with two blocks that end in a conditional branch at slot 3 or a jump at
  // slot 9. The first branch is taken 8 times and then runs rounds of one not-taken execution followed by taken
  // ones, the second the mirror image.
  function automatic program_model hysteresis_program(longint unsigned seed, logic [47:0] base, output int taken_site,
                                                      output int not_taken_site);
    program_model code;
    int head;
    int labels[4];
    int rounds[$] = '{3, 3, 12, 3, 20, 3};
    code = new(seed);
    code.segment_base[0] = base;
    head = code.new_label();
    foreach (labels[i]) labels[i] = code.new_label();

    code.place(0, 0);
    code.mark(head);

    code.place(30, 3);
    taken_site = code.cursor;
    code.branch(KIND_COND, labels[0], PATTERN_PERIOD, 64, round_bits(1'b1, 8, rounds));
    code.place(30, 9);
    code.jump(labels[1]);
    code.place(31, 0);
    code.mark(labels[1]);
    code.place(31, 5);
    code.mark(labels[0]);

    // a single taken execution comes first, so that the branch has a btb entry
    code.place(90, 3);
    not_taken_site = code.cursor;
    code.branch(KIND_COND, labels[2], PATTERN_PERIOD, 64, round_bits(1'b0, 9, rounds) | 64'h1);
    code.place(90, 9);
    code.jump(labels[3]);
    code.place(91, 0);
    code.mark(labels[3]);
    code.place(91, 5);
    code.mark(labels[2]);

    code.place(149, 15);
    code.jump(head);
    code.finish(head);
    code.head_index = code.pc;
    return code;
  endfunction

  // An indirect jump and an indirect call at slot 3, each going two to four times to one target and then as often
  // to the other. Each target block ends in a jump of its own, at slot 9 or 12. Returns the start address and
  // end slot of every target block.
  function automatic program_model indirect_program(longint unsigned seed, logic [47:0] base, output int jump_site,
                                                    output int call_site, output int own_end[logic [47:0]]);
    program_model code;
    int head;
    int first[2];
    int second[2];
    int first_next[2];
    int second_next[2];
    longint unsigned switches;
    code = new(seed);
    code.segment_base[0] = base;
    head = code.new_label();
    for (int i = 0; i < 2; i++) begin
      first[i] = code.new_label();
      second[i] = code.new_label();
      first_next[i] = code.new_label();
      second_next[i] = code.new_label();
    end

    // runs of 2, 3 and 4 on each target, 18 outcomes
    switches = 64'b111100001110001100;

    code.place(0, 0);
    code.mark(head);

    code.place(1, 3);
    jump_site = code.cursor;
    code.indirect(KIND_JUMP, first[0], second[0], 18, switches);
    code.place(8, 2);
    code.mark(first[0]);
    code.place(8, 9);
    code.jump(first_next[0]);
    code.place(12, 1);
    code.mark(second[0]);
    code.place(12, 12);
    code.jump(second_next[0]);
    code.place(13, 0);
    code.mark(second_next[0]);
    code.place(30, 4);
    code.mark(first_next[0]);

    // the called functions return from a second block
    code.place(100, 3);
    call_site = code.cursor;
    code.indirect(KIND_CALL, first[1], second[1], 18, switches);
    code.place(208, 2);
    code.mark(first[1]);
    code.place(208, 9);
    code.jump(first_next[1]);
    code.place(209, 4);
    code.mark(first_next[1]);
    code.plain(2);
    code.ret();
    code.place(212, 1);
    code.mark(second[1]);
    code.place(212, 12);
    code.jump(second_next[1]);
    code.place(213, 0);
    code.mark(second_next[1]);
    code.plain(2);
    code.ret();

    code.place(199, 15);
    code.jump(head);
    code.finish(head);
    code.head_index = code.pc;
    for (int i = 0; i < 2; i++) begin
      own_end[code.address(code.label_index[first[i]])] = 9;
      own_end[code.address(code.label_index[second[i]])] = 12;
    end
    return code;
  endfunction

  // A tight loop: a straight line falls through to A, which ends in an indirect jump or call (kind_value) at slot 3
  // that goes two to four times to one target and then as often to the other. The block at the first target ends in
  // a jump at slot 9, the one at the second in a jump at slot 12, and the blocks after them jump back to the straight
  // line, or for a call return to A's next slot, which jumps back. Returns A's address and the end slot of each target
  // block.
  function automatic program_model indirect_loop_program(longint unsigned seed, logic [47:0] base, int kind_value,
                                                         output logic [47:0] source, output int own_end[logic [47:0]]);
    program_model code;
    int head;
    int first;
    int second;
    int first_next;
    int second_next;
    code = new(seed);
    code.segment_base[0] = base;
    head = code.new_label();
    first = code.new_label();
    second = code.new_label();
    first_next = code.new_label();
    second_next = code.new_label();

    code.place(0, 0);
    code.mark(head);
    code.place(1, 3);
    code.indirect(kind_value, first, second, 18, 64'b111100001110001100);
    if (kind_value == KIND_CALL) begin
      code.plain(2);
      code.jump(head);
    end
    code.place(8, 2);
    code.mark(first);
    code.place(8, 9);
    code.jump(first_next);
    code.place(9, 4);
    code.mark(first_next);
    code.plain(2);
    if (kind_value == KIND_CALL) code.ret();
    else code.jump(head);
    code.place(12, 1);
    code.mark(second);
    code.place(12, 12);
    code.jump(second_next);
    code.place(13, 0);
    code.mark(second_next);
    code.plain(2);
    if (kind_value == KIND_CALL) code.ret();
    else code.jump(head);

    code.finish(head);
    code.head_index = code.pc;
    source = code.address(16);
    own_end[code.address(code.label_index[first])] = 9;
    own_end[code.address(code.label_index[second])] = 12;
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
