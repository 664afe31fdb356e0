// Checks of the repair rules' limits, included in card_tb

  // frames of the victim's grant bus that differ from copy 0's, over a window
  function automatic int victim_differences(longint from, longint stop_time);
    return differing_frames(1'b0, from, stop_time, 0, VICTIM);
  endfunction

  // the configuration buses of all three copies carry one schedule
  function automatic bit buses_agree(longint from, longint stop_time);
    return differing_frames(1'b1, from, stop_time, 0, 1) == 0 && differing_frames(1'b1, from, stop_time, 0, 2) == 0;
  endfunction

  // complete frames of copy a whose schedule (W[79:0]) copy b does not carry alike
  function automatic int differing_schedules(bit config_bus, longint from, longint stop_time, int a, int b);
    int differences;
    differences = 0;
    for (int index = first_frame_after(config_bus, a, from); index < frame_total(config_bus, a); index++) begin
      frame_t reference;
      int other;
      reference = frame_at(config_bus, a, index);
      if (reference.start > stop_time) break;
      if (!reference.crc_ok) continue;
      other = frame_near(config_bus, b, reference.start);
      if (other < 0) begin
        differences++;
      end else begin
        frame_t f;
        f = frame_at(config_bus, b, other);
        if (f.word[79:0] != reference.word[79:0]) differences++;
      end
    end
    return differences;
  endfunction

  // The victim's loc_start, counted in its own cycles from the pop of the
  // legal mark before it, the latest since the count was cleared
  int victim_cycle = 0;
  int victim_pop_cycle = 0;
  int victim_start_latest = 0;

  always @(posedge `VICTIM_CLK) begin
    victim_cycle++;
    if (`VICTIM_CORE.rx_valid && `VICTIM_CORE.rx_mark && !`VICTIM_CORE.rx_overrun) begin
      victim_pop_cycle = victim_cycle;
    end
    if (`VICTIM_CORE.loc_start && victim_cycle - victim_pop_cycle > victim_start_latest) begin
      victim_start_latest = victim_cycle - victim_pop_cycle;
    end
  end

  // Keeps a fixed set of queues topped up: at every mark, one request for
  // each pair of the set, so the card serves them in every slot.
  request_t steady_pool[$];
  bit steady_on = 0;

  initial begin
    forever begin
      @(mark_event);
      #(REQ_PERIOD);
      if (steady_on) begin
        foreach (steady_pool[q]) pending.push_back(steady_pool[q]);
      end
    end
  end

  function automatic request_t queue_of(int input_port, int output_port, int class_id);
    request_t r;
    r.input_port = 4'(input_port);
    r.output_port = 4'(output_port);
    r.class_id = 3'(class_id);
    return r;
  endfunction

  // RR1: a grant pointer that the repair rules never bring back
  // One cell each in (0, 0, 1), (0, 2, 0), (1, 2, 0), (2, 0, 0) and (2, 2, 0),
  // with (0, 0, 1) and (1, 2, 0) requested again in every slot. The majority
  // matches (0, 0) first and (1, 2) in the second iteration, so its class-0
  // grant pointer of output 2 stays at 0. With the victim's at 2, the victim
  // grants input 2 in the first iteration and loses output 2, and its repair
  // sets the pointer to 2 again. A soft reset of its scheduler core brings it
  // back through start-up with every pointer at 0, and once the card has
  // drained it agrees on the same traffic.
  task automatic run_rr1(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    int differing;
    longint from;
    longint flipped_at;
    longint stuck_from;
    longint rejoined_at;
    request_t cells[$];
    logic [15:0] mismatches [COPIES];
    logic [3:0] pointer_before;
    name = "RR1";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    cells.push_back(queue_of(0, 0, 1));
    cells.push_back(queue_of(0, 2, 0));
    cells.push_back(queue_of(1, 2, 0));
    cells.push_back(queue_of(2, 0, 0));
    cells.push_back(queue_of(2, 2, 0));
    foreach (cells[q]) pending.push_back(cells[q]);
    steady_pool.delete();
    steady_pool.push_back(queue_of(0, 0, 1));
    steady_pool.push_back(queue_of(1, 2, 0));
    steady_on = 1;
    wait_marks(6);

    // Flip at the victim's loc_start, as in R4
    do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_start);
    flipped_at = $time;
    pointer_before = `VICTIM_POINTERS.grant_pointer[2][0];
    `VICTIM_POINTERS.grant_pointer[2][0] = 4'd2;
    check({name, " injection"}, pointer_before == 4'd0 && `MAJORITY_POINTERS.grant_pointer[2][0] == 4'd0,
          $sformatf("class-0 grant pointer of output 2 went from %0d to 2, the majority's reads %0d", pointer_before,
                    `MAJORITY_POINTERS.grant_pointer[2][0]));

    // the victim keeps losing output 2
    wait_marks(10);
    stuck_from = $time;
    read_all(REG_MISMATCHES);
    mismatches = spi_result;
    wait_marks(12);
    differing = victim_differences(stuck_from, $time);
    read_all(REG_MISMATCHES);
    check({name, " divergence"}, differing >= 4 && `VICTIM_POINTERS.grant_pointer[2][0] != `MAJORITY_POINTERS.grant_pointer[2][0],
          $sformatf("victim's grant frame differs in %0d of the last 12 slots, pointers %0d and %0d", differing,
                    `VICTIM_POINTERS.grant_pointer[2][0], `MAJORITY_POINTERS.grant_pointer[2][0]));
    check({name, " MISMATCHES rise"}, spi_result[VICTIM] > mismatches[VICTIM] && spi_result[0] == 0 && spi_result[2] == 0,
          $sformatf("%0d %0d %0d, then %0d %0d %0d", mismatches[0], mismatches[1], mismatches[2],
                    spi_result[0], spi_result[1], spi_result[2]));
    check({name, " configuration buses"}, buses_agree(flipped_at, $time),
          "every copy configures the majority's schedule in every slot");

    // Soft reset of the victim's scheduler core. It rejoins with zero counts,
    // so it is short and catches up in the drain, losing the outputs whose
    // cells it never saw.
    steady_on = 0;
    spi_write(VICTIM, REG_CTRL, 16'h0011);
    spi_write(VICTIM, REG_CTRL, 16'h0010);
    ok = 0;
    for (int slot = 0; slot < 40 && !ok; slot++) begin
      wait_marks(1);
      if (frame_total(1'b1, VICTIM) != 0) begin
        frame_t last;
        last = frame_at(1'b1, VICTIM, frame_total(1'b1, VICTIM) - 1);
        ok = last.start > stuck_from && last.word[80];
      end
    end
    check({name, " rejoin"}, ok, "the victim counts again after its soft reset");
    wait_drained(name, ok);
    // The victim sends no configuration frame until its zero fill ends, and
    // its flags say that it counts only from its start, so only the
    // schedules of its complete frames are compared.
    check({name, " configuration buses in the drain"},
          differing_frames(1'b1, flipped_at, $time, 0, 2) == 0
          && differing_schedules(1'b1, flipped_at, $time, 1, 0) == 0,
          $sformatf("copies 0 and 2 alike, victim's schedules alike in %0d frames",
                    frame_total(1'b1, 1) - first_frame_after(1'b1, 1, flipped_at)));
    for (int k = 0; k < COPIES; k += 2) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    expect_queues_zero(name, cells);

    // The same traffic again. The majority's pointer of output 2 moved in the
    // drain, and from any value but 1 or 2 it grants input 0 first, as the
    // victim's 0 does, so neither moves it again.
    $display("  %s class-0 grant pointer of output 2 after the drain: victim %0d, majority %0d", name,
             `VICTIM_POINTERS.grant_pointer[2][0], `MAJORITY_POINTERS.grant_pointer[2][0]);
    clear_requests();
    from = $time;
    foreach (cells[q]) pending.push_back(cells[q]);
    steady_on = 1;
    wait_marks(4);
    rejoined_at = $time;
    write_all(REG_MISMATCHES, 16'd0);
    wait_marks(12);
    differing = victim_differences(rejoined_at, $time);
    read_all(REG_MISMATCHES);
    check({name, " agreement"}, differing == 0 && spi_result[0] == 0 && spi_result[1] == 0 && spi_result[2] == 0,
          $sformatf("victim's grant frame differs in %0d of 12 slots, MISMATCHES %0d %0d %0d", differing,
                    spi_result[0], spi_result[1], spi_result[2]));

    steady_on = 0;
    wait_drained(name, ok);
    expect_register(name, REG_MISMATCHES, "MISMATCHES after the drain", 0, 0, 0);
    expect_cells(name, from);
    expect_queues_zero(name, cells);
  endtask

  // RR2: a higher class for the voted pair before the vote
  // Output 12 holds four class-2 cells of inputs 6 and 9, and slot n is the
  // first to see them, so the majority grants input 6 from pointer 0 in the
  // first iteration. The victim's slot n gives output 12 to another input. A
  // class-3 cell of (6, 12) is counted in slot n+1, both serve it there, and
  // vote n takes that waiting decrement, so the victim moves the class-3
  // pointers of output 12 and input 6 where the majority moved the class-2
  // ones.
  task automatic run_rr2(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    bit steady;
    int changed [$];
    int slots;
    longint from;
    longint forced_at;
    request_t pool[$];
    logic [3:0] victim_class2;
    logic [3:0] majority_class2;
    logic [3:0] victim_class3;
    logic [3:0] majority_class3;
    name = "RR2";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    // The pool leaves after the next mark and the class-3 cell after the one
    // after, which closes slot n.
    for (int n = 0; n < 4; n++) begin
      pool.push_back(queue_of(6, 12, 2));
      pool.push_back(queue_of(9, 12, 2));
    end
    wait_marks(1);
    #(REQ_PERIOD);
    foreach (pool[q]) pending.push_back(pool[q]);
    wait_marks(1);
    #(REQ_PERIOD);
    pending.push_back(queue_of(6, 12, 3));
    wait_marks(1);

    forced_at = $time;
    force_local_schedule(1, 1'b0, changed);
    check({name, " injection"}, changed.size() == 1 && changed[0] == 12, "output 12 of the victim's local schedule changed");

    // Vote n lands after slot n+1's iterations, before slot n+2's snapshot.
    wait_marks(1);
    do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_start);
    victim_class2 = `VICTIM_POINTERS.grant_pointer[12][2];
    majority_class2 = `MAJORITY_POINTERS.grant_pointer[12][2];
    victim_class3 = `VICTIM_POINTERS.grant_pointer[12][3];
    majority_class3 = `MAJORITY_POINTERS.grant_pointer[12][3];
    check({name, " pointer class"}, majority_class2 == 4'd7 && victim_class2 == 4'd0 && victim_class3 == 4'd7
          && majority_class3 == 4'd0,
          $sformatf("grant pointers of output 12 after vote n: class 2 victim %0d, majority %0d; class 3 victim %0d, majority %0d",
                    victim_class2, majority_class2, victim_class3, majority_class3));

    wait_sent();
    wait_marks(2);
    slots = slots_to_agree(forced_at, $time, steady);
    $display("  %s victim's local schedule differs over %0d slots after slot n", name, slots);
    check({name, " configuration buses"}, steady && buses_agree(forced_at, $time),
          "copies 0 and 2 agree, and every copy configures their schedule in every slot");
    wait_drained(name, ok);
    expect_mismatches_still(name, 8);
    expect_cells(name, from);
    pool.delete();
    pool.push_back(queue_of(6, 12, 2));
    pool.push_back(queue_of(9, 12, 2));
    pool.push_back(queue_of(6, 12, 3));
    pool.push_back(queue_of(0, 12, 2));
    expect_queues_zero(name, pool);
  endtask

  // RR3: wrong entries at two outputs in one slot
  // At the victim's loc_done, a first-iteration output a takes the input that
  // the schedule has at a later-iteration output b, and b takes an unused
  // input, with the first-iteration flags kept. Vote n then finds the voted
  // input of b among the inputs of replaced first-iteration entries and moves
  // b's pointers, which the majority does not.
  task automatic run_rr3(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    bit found;
    bit steady;
    int first_output;
    int later_output;
    int slots;
    longint from;
    longint forced_at;
    request_t pool[$];
    logic [15:0] real_valid;
    logic [63:0] real_input;
    logic [15:0] real_first;
    logic [15:0] used;
    logic [CLASSES*4-1:0] victim_pointer;
    logic [CLASSES*4-1:0] majority_pointer;
    name = "RR3";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    // Four inputs on four outputs in every class, deep, so that outputs
    // often grant one input and later iterations match the rest.
    for (int n = 0; n < 16; n++) begin
      pool.push_back(queue_of(4 + n / 4, n % 4, n % CLASSES));
    end
    for (int round = 0; round < 6; round++) begin
      pool.shuffle();
      foreach (pool[q]) pending.push_back(pool[q]);
    end
    wait_marks(3);

    found = 0;
    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_done);
      real_valid = `VICTIM_MATCH.loc_valid;
      real_input = `VICTIM_MATCH.loc_input;
      real_first = `VICTIM_MATCH.loc_first;
      first_output = -1;
      later_output = -1;
      for (int j = 0; j < OUTPUTS; j++) begin
        if (real_valid[j] && real_first[j] && first_output < 0) first_output = j;
        if (real_valid[j] && !real_first[j] && later_output < 0) later_output = j;
      end
      found = first_output >= 0 && later_output >= 0;
    end
    check({name, " injection"}, found, $sformatf("a first-iteration output %0d and a later one %0d", first_output, later_output));
    if (!found) return;
    forced_at = $time;
    used = '0;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (real_valid[j]) used[real_input[4*j +: 4]] = 1'b1;
    end
    forced_valid = real_valid;
    forced_input = real_input;
    forced_class = `VICTIM_MATCH.loc_class;
    forced_input[4*first_output +: 4] = real_input[4*later_output +: 4];
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!used[i]) begin
        forced_input[4*later_output +: 4] = 4'(i);
        break;
      end
    end
    force `VICTIM_MATCH.loc_valid = forced_valid;
    force `VICTIM_MATCH.loc_input = forced_input;
    force `VICTIM_MATCH.loc_class = forced_class;
    wait_cycles(20);
    release `VICTIM_MATCH.loc_valid;
    release `VICTIM_MATCH.loc_input;
    release `VICTIM_MATCH.loc_class;

    // Vote n lands after slot n+1's iterations. Read the pointers before the
    // next slot can move them again.
    wait_marks(1);
    do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_start);
    victim_pointer = `VICTIM_POINTERS.grant_pointer[later_output];
    majority_pointer = `MAJORITY_POINTERS.grant_pointer[later_output];
    check({name, " pointer moved"}, victim_pointer != majority_pointer,
          $sformatf("grant pointers of output %0d: victim %h, majority %h", later_output, victim_pointer, majority_pointer));

    wait_sent();
    slots = slots_to_agree(forced_at, $time, steady);
    $display("  %s victim's local schedule differs over %0d slots after slot n", name, slots);
    check({name, " configuration buses"}, steady && buses_agree(forced_at, $time),
          "copies 0 and 2 agree, and every copy configures their schedule in every slot");
    wait_drained(name, ok);
    expect_cells(name, from);
    while (pool.size() > 6) pool.pop_back();
    expect_queues_zero(name, pool);
  endtask

  // RR4: a marked undo behind a burst of requests in its bank
  // Output 6 is requested by input 9 alone, two class-1 cells. The victim's
  // slot n gives output 6 to another input, and slot n+1 matches (9, 6)
  // again, so vote n uses that waiting decrement and marks it. The requests
  // of slot n+3, sixteen for input 8 sent back to back right after mark n+2,
  // hold the marked undo in bank 4 past vote n+1, whose class query must
  // still see it. Marks are spaced 23 or 24 request cycles apart.
  task automatic run_rr4(int spacing, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    bit steady;
    int changed [$];
    int slots;
    int marks_at_force;
    int start_before;
    longint from;
    longint forced_at;
    request_t pool[$];
    request_t burst[$];
    name = $sformatf("RR4.%0d", spacing);
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    fixed_spacing = spacing;
    from = $time;
    victim_start_latest = 0;

    // Slot n is the first to see both cells: they leave after the next mark
    // and the mark after closes their slot.
    pool.push_back(queue_of(9, 6, 1));
    pool.push_back(queue_of(9, 6, 1));
    wait_marks(1);
    #(REQ_PERIOD);
    foreach (pool[q]) pending.push_back(pool[q]);
    wait_marks(2);

    forced_at = $time;
    marks_at_force = mark_count;
    force_local_schedule(1, 1'b0, changed);
    check({name, " injection"}, changed.size() == 1 && changed[0] == 6, "output 6 of the victim's local schedule changed");

    // The force ends after mark n+1. Requests queued well inside slot n+2
    // leave right after mark n+2.
    while (mark_count < marks_at_force + 1) @(mark_event);
    #(2 * REQ_PERIOD);
    for (int n = 0; n < 16; n++) begin
      burst.push_back(queue_of(8, n, 0));
    end
    requests_first = 1;
    start_before = victim_start_latest;
    victim_start_latest = 0;
    foreach (burst[q]) pending.push_back(burst[q]);
    wait_sent();
    requests_first = 0;
    wait_marks(4);
    check({name, " loc_start"}, victim_start_latest == start_before,
          $sformatf("the victim's loc_start came at the latest %0d cycles after its pop, %0d before the burst",
                    victim_start_latest, start_before));

    slots = slots_to_agree(forced_at, $time, steady);
    check({name, " rejoin"}, slots >= 1 && slots <= AGREE_BOUND && steady,
          $sformatf("victim's local schedule agrees again %0d slots after slot n (bound %0d)", slots, AGREE_BOUND));
    wait_drained(name, ok);
    expect_mismatches_still(name, 8);
    expect_cells(name, from);
    pool.pop_back();
    pool.push_back(queue_of(0, 6, 1));
    pool.push_back(burst[0]);
    expect_queues_zero(name, pool);
    fixed_spacing = 0;
  endtask
