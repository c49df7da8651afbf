// Heap cycle-level test

module dstt_heap_tb;

  import dstt_pkg::*;

  localparam int CAPACITY = HEAP_ENTRIES;
  localparam int KEY_RANGE = 1 << KEY_W;
  localparam int KEY_HALF = 1 << (KEY_W - 1);
  localparam int WINDOW_LOW = -int'(KEY_STALE);
  localparam int WINDOW_HIGH = int'(KEY_AHEAD_MAX);
  localparam int ERROR_LIMIT = 10;
  localparam int HISTORY = 12;
  localparam int STEP_FORWARD = 3000000;
  localparam int STEP_BACK = 2625000;

  typedef enum int {
    IDLE,
    INSERT,
    POP,
    REPLACE
  } operation_t;

  typedef enum int {
    KEYS_RANDOM,
    KEYS_BELOW,
    KEYS_EQUAL_ROOT,
    KEYS_ABOVE,
    KEYS_FEW,
    KEYS_RISING,
    KEYS_FALLING
  } key_mode_t;

  // Device under test
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             ready;
  logic             insert_valid = 1'b0;
  logic [7:0]       insert_index = '0;
  logic [KEY_W-1:0] insert_key = '0;
  logic             pop_valid = 1'b0;
  logic [KEY_W-1:0] now_key = '0;
  logic             root_valid;
  logic [7:0]       root_index;
  logic [KEY_W-1:0] root_key;
  logic [7:0]       count;
  logic             full;

  dstt_heap u_heap (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ready        (ready),
    .insert_valid (insert_valid),
    .insert_index (insert_index),
    .insert_key   (insert_key),
    .pop_valid    (pop_valid),
    .now_key      (now_key),
    .root_valid   (root_valid),
    .root_index   (root_index),
    .root_key     (root_key),
    .count        (count),
    .full         (full)
  );

  always #5 clk = ~clk;

  // Reference multiset
  logic [7:0]       model_index [CAPACITY];
  logic [KEY_W-1:0] model_key [CAPACITY];
  longint           model_position [CAPACITY];
  int               model_size = 0;
  bit               index_used [256];

  // Run state
  int        errors = 0;
  longint    cycles = 0;
  longint    operations = 0;
  longint    operation_count [4];
  bit        issued_last = 1'b0;  // issued at the edge just passed
  bit        ready_seen = 1'b0;
  int        cycles_since_reset = 0;
  string     context_name = "";
  string     history [HISTORY];
  int        history_next = 0;
  int        rising_key = 0;
  bit        advance_time = 1'b0;

  // Keys as positions on a line that does not wrap, for the steps of the time
  bit        track_positions = 1'b0;
  logic [KEY_W-1:0] origin = '0;
  longint    now_position = 0;
  longint    next_position = 0;

  // Rank a key by its signed distance from now
  function automatic int rank(logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] difference;
    difference = key - now_key;
    if (int'(difference) >= KEY_HALF) begin
      return int'(difference) - KEY_RANGE;
    end
    return int'(difference);
  endfunction

  function automatic logic [KEY_W-1:0] key_at(int offset);
    return now_key + KEY_W'(offset);
  endfunction

  function automatic int model_min_rank();
    int best;
    best = KEY_HALF;
    for (int i = 0; i < model_size; i++) begin
      if (rank(model_key[i]) < best) begin
        best = rank(model_key[i]);
      end
    end
    return best;
  endfunction

  function automatic int model_max_rank();
    int best;
    best = -KEY_HALF - 1;
    for (int i = 0; i < model_size; i++) begin
      if (rank(model_key[i]) > best) begin
        best = rank(model_key[i]);
      end
    end
    return best;
  endfunction

  function automatic int model_find(logic [7:0] index, logic [KEY_W-1:0] key);
    for (int i = 0; i < model_size; i++) begin
      if (model_index[i] == index && model_key[i] == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic longint model_min_position();
    longint best;
    best = model_position[0];
    for (int i = 1; i < model_size; i++) begin
      if (model_position[i] < best) begin
        best = model_position[i];
      end
    end
    return best;
  endfunction

  function automatic void model_add(logic [7:0] index, logic [KEY_W-1:0] key);
    model_index[model_size] = index;
    model_key[model_size] = key;
    model_position[model_size] = next_position;
    model_size++;
    index_used[index] = 1'b1;
  endfunction

  function automatic void model_remove(int position);
    index_used[model_index[position]] = 1'b0;
    model_size--;
    model_index[position] = model_index[model_size];
    model_key[position] = model_key[model_size];
    model_position[position] = model_position[model_size];
  endfunction

  function automatic logic [7:0] free_index();
    int start;
    start = $urandom_range(255, 0);
    for (int i = 0; i < 256; i++) begin
      if (!index_used[(start + i) % 256]) begin
        return 8'((start + i) % 256);
      end
    end
    return 8'(start);
  endfunction

  function automatic void note(string text);
    history[history_next] = text;
    history_next = (history_next + 1) % HISTORY;
  endfunction

  // Report a mismatch with the operations that led to it
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH cycle %0d in %s: %s", cycles, context_name, text);
      $display("  model holds %0d, now_key %0d, last operations (oldest first):", model_size,
               now_key);
      for (int i = 0; i < HISTORY; i++) begin
        if (history[(history_next + i) % HISTORY] != "") begin
          $display("    %s", history[(history_next + i) % HISTORY]);
        end
      end
    end
  endfunction

  // Compare the outputs with the model
  function automatic void check_outputs();
    int position;
    if (model_size == 0) begin
      if (root_valid !== 1'b0) begin
        fail($sformatf("root_valid %b on an empty heap (root %0d key %0d)", root_valid,
                       root_index, root_key));
      end
    end else begin
      if (root_valid !== 1'b1) begin
        fail($sformatf("root_valid %b with %0d entries held", root_valid, model_size));
      end else begin
        position = model_find(root_index, root_key);
        if (position < 0) begin
          fail($sformatf("root index %0d key %0d is not held", root_index, root_key));
        end else if (track_positions) begin
          if (model_position[position] != model_min_position()) begin
            fail($sformatf("root key %0d lies %0d keys from now, the earliest held %0d", root_key,
                           model_position[position] - now_position,
                           model_min_position() - now_position));
          end
        end else if (rank(root_key) != model_min_rank()) begin
          fail($sformatf("root key %0d (rank %0d) is not the smallest (rank %0d)", root_key,
                         rank(root_key), model_min_rank()));
        end
      end
    end
    if (count !== 8'(model_size)) begin
      fail($sformatf("count %0d, expected %0d", count, model_size));
    end
    if (full !== (model_size == CAPACITY)) begin
      fail($sformatf("full %b with %0d entries", full, model_size));
    end
  endfunction

  // Check ready against the issue rule
  function automatic void check_ready();
    if (!rst_n) begin
      if (ready !== 1'b0) begin
        fail("ready high during reset");
      end
    end else if (!ready_seen) begin
      if (ready === 1'b1) begin
        ready_seen = 1'b1;
      end else if (cycles_since_reset > 0) begin
        fail("ready low in the first cycle after reset");
      end
    end else if (issued_last) begin
      if (ready !== 1'b0) begin
        fail("ready high in the cycle after an issue");
      end
    end else if (ready !== 1'b1) begin
      fail("ready low with no operation issued in the cycle before");
    end
  endfunction

  // Run one cycle, asking for an operation; return whether it issued
  task automatic run_cycle(input operation_t operation, input logic [KEY_W-1:0] key,
                           output bit issued);
    logic [7:0]       shown_index;
    logic [KEY_W-1:0] shown_key;
    logic [7:0]       index;
    int               position;

    issued = 1'b0;
    index = free_index();
    shown_index = root_index;
    shown_key = root_key;
    insert_valid = 1'b0;
    pop_valid = 1'b0;
    if (operation != IDLE && ready === 1'b1 && rst_n) begin
      issued = 1'b1;
      insert_valid = operation == INSERT || operation == REPLACE;
      pop_valid = operation == POP || operation == REPLACE;
      insert_index = index;
      insert_key = key;
    end

    @(posedge clk);
    @(negedge clk);
    cycles++;
    insert_valid = 1'b0;
    pop_valid = 1'b0;

    // Apply the issued operation to the model
    if (issued) begin
      operations++;
      operation_count[operation]++;
      if (operation == POP) begin
        note($sformatf("cycle %0d POP, root was %0d/%0d, held %0d", cycles - 1, shown_index,
                       shown_key, model_size));
      end else begin
        note($sformatf("cycle %0d %s index %0d key %0d (rank %0d), root was %0d/%0d, held %0d",
                       cycles - 1, operation.name(), index, key, rank(key), shown_index,
                       shown_key, model_size));
      end
      if (operation == POP || operation == REPLACE) begin
        position = model_find(shown_index, shown_key);
        if (position >= 0) begin
          model_remove(position);
        end
      end
      if (operation == INSERT || operation == REPLACE) begin
        model_add(index, key);
      end
    end

    if (rst_n) begin
      cycles_since_reset++;
    end
    issued_last = issued;
    check_ready();
    check_outputs();
  endtask

  task automatic idle(input int cycle_count);
    bit issued;
    for (int i = 0; i < cycle_count; i++) begin
      run_cycle(IDLE, '0, issued);
    end
  endtask

  // Wait for ready, then issue; watchdog on a stuck ready
  task automatic issue(input operation_t operation, input logic [KEY_W-1:0] key);
    bit issued;
    int waited;
    waited = 0;
    do begin
      run_cycle(operation, key, issued);
      waited++;
      if (waited > 64) begin
        fail("ready stuck low for 64 cycles");
        return;
      end
    end while (!issued);
  endtask

  // Pick an insert key that keeps every held key in the window
  function automatic logic [KEY_W-1:0] pick_key(key_mode_t mode);
    int low;
    int high;
    int offset;
    low = WINDOW_LOW;
    high = WINDOW_HIGH;
    case (mode)
      KEYS_BELOW: begin
        offset = model_size == 0 ? 0 : model_min_rank() - $urandom_range(1000, 1);
        if (offset < low) offset = low;
      end
      KEYS_EQUAL_ROOT: begin
        offset = model_size == 0 ? 0 : model_min_rank();
      end
      KEYS_ABOVE: begin
        offset = model_size == 0 ? 0 : model_max_rank() + $urandom_range(1000, 1);
        if (offset > high) offset = high;
      end
      KEYS_FEW: begin
        offset = 1000 * $urandom_range(2, 0);
      end
      KEYS_RISING: begin
        rising_key += $urandom_range(3, 0);
        offset = rising_key;
        if (offset > high) offset = high;
      end
      KEYS_FALLING: begin
        rising_key -= $urandom_range(3, 0);
        offset = rising_key;
        if (offset < low) offset = low;
      end
      default: begin
        offset = $urandom_range(high - low, 0) + low;
      end
    endcase
    return key_at(offset);
  endfunction

  // Move now forward while the smallest held key stays in the window
  function automatic void move_now(int step);
    if (model_size == 0 || model_min_rank() - step >= WINDOW_LOW) begin
      now_key = now_key + KEY_W'(step);
      rising_key -= step;
    end
  endfunction

  task automatic do_operation(operation_t operation, key_mode_t mode);
    issue(operation, pick_key(mode));
    if (advance_time) begin
      move_now($urandom_range(4000, 0));
    end
  endtask

  // Reset the heap and the model
  task automatic reset_heap(input logic [KEY_W-1:0] start_now);
    bit issued;
    rst_n = 1'b0;
    now_key = start_now;
    rising_key = 0;
    for (int i = 0; i < 256; i++) begin
      index_used[i] = 1'b0;
    end
    model_size = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = "";
    end
    for (int i = 0; i < 3; i++) begin
      run_cycle(IDLE, '0, issued);
    end
    rst_n = 1'b1;
    cycles_since_reset = 0;
    ready_seen = 1'b0;
    issued_last = 1'b0;
    do begin
      run_cycle(IDLE, '0, issued);
    end while (!ready_seen && cycles_since_reset < 4);
  endtask

  // Pop every entry, checking each root in turn
  task automatic drain();
    while (model_size > 0 && errors <= ERROR_LIMIT) begin
      issue(POP, '0);
    end
    idle(2);
    if (root_valid !== 1'b0 || count !== 8'd0) begin
      fail($sformatf("heap not empty after draining (root_valid %b count %0d)", root_valid,
                     count));
    end
  endtask

  task automatic fill_to(input int size, input key_mode_t mode);
    while (model_size < size && errors <= ERROR_LIMIT) begin
      do_operation(INSERT, mode);
    end
  endtask

  task automatic pop_to(input int size);
    while (model_size > size && errors <= ERROR_LIMIT) begin
      issue(POP, '0);
    end
  endtask

  // Build a start state, optionally through pops that leave holes
  task automatic build_start(input int size, input int history_kind);
    int peak;
    reset_heap(KEY_W'($urandom()));
    if (history_kind == 0 || size == CAPACITY) begin
      fill_to(size, KEYS_RANDOM);
    end else begin
      peak = size + 40 > CAPACITY ? CAPACITY : size + 40;
      if (size >= 200) begin
        peak = CAPACITY;
      end
      fill_to(peak, KEYS_RANDOM);
      pop_to(size);
    end
  endtask

  function automatic bit legal(operation_t operation, int size);
    case (operation)
      INSERT: return size < CAPACITY;
      POP: return size > 0;
      REPLACE: return size > 0;
      default: return 1'b1;
    endcase
  endfunction

  // Every plan of three operations from each start state
  task automatic interleavings();
    int        sizes [5] = '{0, 1, 3, 254, 255};
    operation_t kinds [3] = '{INSERT, POP, REPLACE};
    key_mode_t key_modes [4] = '{KEYS_RANDOM, KEYS_BELOW, KEYS_EQUAL_ROOT, KEYS_ABOVE};
    operation_t plan [3];
    int        size;
    int        runs;
    int        skipped;
    bit        ok;

    runs = 0;
    skipped = 0;
    foreach (sizes[s]) begin
      for (int history_kind = 0; history_kind < 2; history_kind++) begin
        if (history_kind == 1 && (sizes[s] == 0 || sizes[s] == CAPACITY)) begin
          continue;
        end
        for (int code = 0; code < 27; code++) begin
          plan[0] = kinds[code % 3];
          plan[1] = kinds[(code / 3) % 3];
          plan[2] = kinds[code / 9];

          // Skip sequences that break the issue rules
          size = sizes[s];
          ok = 1'b1;
          for (int i = 0; i < 3; i++) begin
            ok &= legal(plan[i], size);
            size += plan[i] == INSERT ? 1 : plan[i] == POP ? -1 : 0;
          end
          if (!ok) begin
            skipped++;
            continue;
          end

          for (int gaps = 0; gaps < 9 && errors <= ERROR_LIMIT; gaps++) begin
            context_name = $sformatf("interleaving %s %s %s from %0d entries (%s), gaps %0d %0d",
                                     plan[0].name(), plan[1].name(),
                                     plan[2].name(), sizes[s],
                                     history_kind != 0 ? "after pops" : "inserts only",
                                     gaps % 3, gaps / 3);
            build_start(sizes[s], history_kind);
            for (int i = 0; i < 3; i++) begin
              do_operation(plan[i], key_modes[$urandom_range(3, 0)]);
              if (i == 0) begin
                idle(gaps % 3);
              end
              if (i == 1) begin
                idle(gaps / 3);
              end
            end
            drain();
            runs++;
          end
        end
      end
      $display("  interleavings from %0d entries done, %0d runs so far, %0d errors", sizes[s],
               runs, errors);
      if (errors > ERROR_LIMIT) begin
        return;
      end
    end
    $display("  %0d interleaving runs, %0d illegal sequences skipped", runs, skipped);
  endtask

  // Fill, leave holes with pops, refill past the entry count's slots
  task automatic holes();
    key_mode_t modes [4] = '{KEYS_RANDOM, KEYS_RISING, KEYS_FALLING, KEYS_FEW};
    foreach (modes[m]) begin
      for (int depth = 1; depth <= 128; depth *= 4) begin
        context_name = $sformatf("holes, %s keys, %0d pops", modes[m].name(), depth);
        reset_heap(KEY_W'($urandom()));
        fill_to(CAPACITY, modes[m]);
        pop_to(CAPACITY - depth);
        fill_to(CAPACITY, modes[m]);
        pop_to(CAPACITY / 2);
        fill_to(CAPACITY, KEYS_RANDOM);
        drain();
      end
    end
  endtask

  // Random mix that keeps the heap between the given sizes
  task automatic random_mix(input int low, input int high, input int length,
                            input key_mode_t mode);
    operation_t operation;
    int choice;
    for (int i = 0; i < length && errors <= ERROR_LIMIT; i++) begin
      choice = $urandom_range(2, 0);
      operation = choice == 0 ? INSERT : choice == 1 ? POP : REPLACE;
      if (model_size >= high || model_size == CAPACITY) begin
        operation = choice == 0 ? POP : REPLACE;
      end
      if (model_size <= low || model_size == 0) begin
        operation = INSERT;
      end
      if ($urandom_range(7, 0) == 0) begin
        idle($urandom_range(2, 1));
      end
      do_operation(operation, mode);
    end
  endtask

  task automatic random_runs();
    context_name = "random mix on a full heap";
    reset_heap(KEY_W'($urandom()));
    advance_time = 1'b1;
    fill_to(CAPACITY, KEYS_RANDOM);
    random_mix(250, CAPACITY, 20000, KEYS_RANDOM);
    drain();
    $display("  full heap mix done, %0d errors", errors);

    context_name = "random mix on a nearly full heap";
    reset_heap(KEY_W'(KEY_RANGE - 20000));
    fill_to(240, KEYS_RANDOM);
    random_mix(230, 254, 20000, KEYS_RANDOM);
    drain();
    $display("  nearly full heap mix done, %0d errors", errors);

    context_name = "random mix at every size";
    reset_heap(KEY_W'($urandom()));
    random_mix(0, CAPACITY, 20000, KEYS_RANDOM);
    drain();
    $display("  mix at every size done, %0d errors", errors);

    context_name = "random mix with few distinct keys";
    reset_heap(KEY_W'($urandom()));
    advance_time = 1'b0;
    fill_to(CAPACITY, KEYS_FEW);
    random_mix(245, CAPACITY, 5000, KEYS_FEW);
    drain();
    $display("  equal keys mix done, %0d errors", errors);

  endtask

  // Reset with operations in flight, then check that nothing survives
  task automatic reset_in_flight();
    bit issued;
    for (int trial = 0; trial < 8; trial++) begin
      context_name = $sformatf("reset %0d cycles after an issue", trial % 4);
      reset_heap(KEY_W'($urandom()));
      fill_to(trial < 4 ? 40 : CAPACITY - 1, KEYS_RANDOM);
      do_operation((trial % 2) != 0 ? REPLACE : INSERT, KEYS_BELOW);
      idle(trial % 4);
      rst_n = 1'b0;
      for (int i = 0; i < 256; i++) begin
        index_used[i] = 1'b0;
      end
      model_size = 0;
      for (int i = 0; i < 2; i++) begin
        run_cycle(IDLE, '0, issued);
      end
      rst_n = 1'b1;
      cycles_since_reset = 0;
      ready_seen = 1'b0;
      issued_last = 1'b0;
      idle(3);
      fill_to(20, KEYS_RANDOM);
      random_mix(5, 30, 200, KEYS_RANDOM);
      drain();
    end
  endtask

  // Insert one entry with a key given relative to now
  task automatic insert_at(input int offset);
    issue(INSERT, key_at(offset));
  endtask

  // Replay the failing cases of the design review
  task automatic review_cases();
    context_name = "insert 15 then pop, on root 10 with children 20 and 30";
    reset_heap(KEY_W'($urandom()));
    insert_at(10);
    insert_at(20);
    insert_at(30);
    insert_at(15);
    issue(POP, '0);
    drain();

    context_name = "insert then pop on a one-entry heap";
    reset_heap(KEY_W'($urandom()));
    insert_at(10);
    insert_at(5);
    issue(POP, '0);
    idle(8);
    drain();

    context_name = "pop leaves a hole, then inserts that a count would steer onto an entry";
    reset_heap(KEY_W'($urandom()));
    insert_at(10);
    insert_at(20);
    insert_at(30);
    issue(POP, '0);
    insert_at(40);
    insert_at(50);
    drain();

    context_name = "replace on a full heap with a new smallest key";
    reset_heap(KEY_W'(KEY_RANGE - 100));
    for (int i = 0; i < CAPACITY; i++) begin
      insert_at(1000 + 16 * i);
    end
    issue(REPLACE, key_at(-500));
    issue(REPLACE, key_at(1000 + 16 * CAPACITY));
    drain();
  endtask

  // Insert, pop or replace with a key at a position from now, the time advancing as it does
  // in two cycles at most
  task automatic step_operation(input operation_t operation, input longint low,
                                input longint high, input bit advance);
    next_position = now_position + low + longint'($urandom_range(int'(high - low), 0));
    issue(operation, origin + KEY_W'(next_position));
    if (advance) begin
      now_position += longint'($urandom_range(1, 0));
      now_key = origin + KEY_W'(now_position);
    end
  endtask

  // Hold keys from KEY_STALE before now to KEY_AHEAD_MAX after it, step now as a step of the
  // 5G time does, then insert keys clamped before or after the step while roots leave. The
  // root must stay the earliest key throughout, and no assertion of the heap may fire.
  task automatic time_steps();
    longint low;
    longint high;
    for (int trial = 0; trial < 6; trial++) begin
      bit forward;
      forward = (trial % 2) == 0;
      context_name = forward ? "forward step of 12 ms (3,000,000 keys)" :
                               "backward step of 10.5 ms (2,625,000 keys)";
      reset_heap(KEY_W'($urandom()));
      track_positions = 1'b1;
      origin = now_key;
      now_position = 0;
      while (model_size < 200 && errors <= ERROR_LIMIT) begin
        step_operation(INSERT, -longint'(KEY_STALE), longint'(KEY_AHEAD_MAX), 1'b0);
      end

      // Step, then mix operations with keys clamped against the time before or after it
      if (forward) begin
        now_position += longint'(STEP_FORWARD);
        low = -longint'(STEP_FORWARD);
        high = longint'(KEY_AHEAD_MAX);
      end else begin
        now_position -= longint'(STEP_BACK);
        low = 0;
        high = longint'(KEY_AHEAD_MAX) + longint'(STEP_BACK);
      end
      now_key = origin + KEY_W'(now_position);
      for (int i = 0; i < 150 && errors <= ERROR_LIMIT; i++) begin
        operation_t operation;
        operation = (i % 3 == 0) ? INSERT : (i % 3 == 1) ? POP : REPLACE;
        step_operation(operation, low, high, 1'b1);
      end
      drain();
      track_positions = 1'b0;
    end
    $display("  steps of the time done, %0d errors", errors);
  endtask

  initial begin
    $display("heap test: %0d entries, %0d-bit keys", CAPACITY, KEY_W);

    $display("phase 0: failing cases of the design review");
    review_cases();

    if (errors <= ERROR_LIMIT) begin
      $display("phase 1: interleavings of three operations");
      interleavings();
    end

    if (errors <= ERROR_LIMIT) begin
      $display("phase 2: holes left by pops, then refill");
      holes();
    end

    if (errors <= ERROR_LIMIT) begin
      $display("phase 3: long random mixes");
      random_runs();
    end

    if (errors <= ERROR_LIMIT) begin
      $display("phase 4: reset with operations in flight");
      context_name = "reset";
      reset_in_flight();
    end

    if (errors <= ERROR_LIMIT) begin
      $display("phase 5: keys across steps of the time");
      time_steps();
    end

    $display("%0d cycles, %0d operations (%0d inserts, %0d pops, %0d replaces), %0d errors",
             cycles, operations, operation_count[INSERT], operation_count[POP],
             operation_count[REPLACE], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
`ifdef VERILATOR
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
`else
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
`endif
    end
  end

endmodule
