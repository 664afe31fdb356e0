// S4: two live copies, with copy 2 held in reset
// Included into card_tb, whose helpers it uses.

  localparam logic [6:0] REG_CTRL = 7'h02;
  localparam int LIVE = 2;

  // the output whose two inputs the tie cases swap
  localparam int SWAP_OUTPUT = 5;
  localparam int SWAP_LOW = 2;
  localparam int SWAP_HIGH = 9;

  longint live_released = 0;

  task automatic live_start(string name, longint phase [COPIES], longint release_delay [COPIES],
                            output bit ok);
    pending.delete();
    random_spacing = 0;
    slot_requests = 16;
    for (int k = 0; k < COPIES; k++) rst_n[k] = 1'b0;
    #(200000);
    for (int k = 0; k < COPIES; k++) clk_phase[k] = phase[k];
    #(4 * CLK_PERIOD);
    clear_monitors();
    fork
      begin
        #(release_delay[0]);
        rst_n[0] = 1'b1;
      end
      begin
        #(release_delay[1]);
        rst_n[1] = 1'b1;
      end
    join
    live_released = $time;

    ok = 0;
    for (int slot = 0; slot < 40 && !ok; slot++) begin
      wait_marks(1);
      ok = 1;
      for (int k = 0; k < LIVE; k++) begin
        int total;
        total = frame_total(1'b1, k);
        if (total == 0) begin
          ok = 0;
        end else begin
          frame_t last;
          last = frame_at(1'b1, k, total - 1);
          if (!last.word[80]) ok = 0;
        end
      end
    end
    check({name, " start-up"}, ok, "copies 0 and 1 report counting started, copy 2 in reset");
    wait_marks(3);
    clear_counters();
  endtask

  task automatic live_drained(string name, output bit ok);
    longint from;
    ok = 0;
    wait_sent();
    wait_marks(2);
    from = $time;
    for (int slot = 0; slot < 400 && !ok; slot++) begin
      wait_marks(1);
      ok = idle_since(1'b0, 0, from, 2) && idle_since(1'b0, 1, from, 2);
    end
    check({name, " drain"}, ok, "the local schedules of copies 0 and 1 are idle again");
    wait_marks(2);
  endtask

  task automatic live_register(string name, logic [6:0] address, string register_name,
                               output logic [15:0] value [LIVE]);
    read_all(address);
    value[0] = spi_result[0];
    value[1] = spi_result[1];
    $display("  %s %s %0d %0d", name, register_name, value[0], value[1]);
  endtask

  // Reads are repeated as in read_queue_all, since one copy can be a
  // decrement ahead of the other at the moment of a read.
  task automatic live_queues_zero(string name, request_t queues[$]);
    int bad;
    bad = 0;
    foreach (queues[q]) begin
      logic [10:0] address;
      bit agree;
      address = queue_address(queues[q].input_port, queues[q].output_port, queues[q].class_id);
      agree = 0;
      for (int attempt = 0; attempt < 3 && !agree; attempt++) begin
        fork
          read_queue(0, address);
          read_queue(1, address);
        join
        agree = queue_count[0] == queue_count[1] && queue_count[0] == 0;
      end
      if (!agree) begin
        $display("  %s queue (%0d, %0d, %0d): %0d %0d", name, queues[q].input_port, queues[q].output_port,
                 queues[q].class_id, queue_count[0], queue_count[1]);
        bad++;
      end
    end
    check({name, " counts"}, bad == 0, $sformatf("%0d queues read on copies 0 and 1, %0d not zero or unequal",
                                                 queues.size(), bad));
  endtask

  // configuration vectors of copy 1 from a time on that copy 0 does not carry alike
  function automatic int differing_vectors(longint from);
    int differences;
    differences = 0;
    for (int index = first_frame_after(1'b1, 1, from); index < frame_total(1'b1, 1); index++) begin
      frame_t reference;
      int other;
      reference = frame_at(1'b1, 1, index);
      other = frame_near(1'b1, 0, reference.start);
      if (other < 0) begin
        differences++;
      end else begin
        frame_t f;
        f = frame_at(1'b1, 0, other);
        if (f.word[79:0] != reference.word[79:0]) differences++;
      end
    end
    return differences;
  endfunction

  // Start of the first good grant frame of copy k after the release that shows
  // counting started. A frame cut by the reset completes in the monitor with
  // a bad CRC and its old start time, so it is skipped.
  function automatic longint counting_since(int k);
    for (int index = 0; index < frame_total(1'b0, k); index++) begin
      frame_t f;
      f = frame_at(1'b0, k, index);
      if (f.crc_ok && f.start > live_released && f.word[81]) return f.start;
    end
    return -1;
  endfunction

  // Swaps the victim's input at SWAP_OUTPUT for the other input queued there,
  // in the first slot whose local schedule connects the one given. The other
  // input requests no other output, so it is free in that schedule.
  task automatic swap_input(int from_input, int to_input, output bit done, output longint forced_at);
    logic [63:0] swapped_input;
    done = 0;
    for (int slot = 0; slot < 24 && !done; slot++) begin
      do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_done);
      if (`VICTIM_MATCH.loc_valid[SWAP_OUTPUT] && `VICTIM_MATCH.loc_input[4*SWAP_OUTPUT +: 4] == 4'(from_input)) begin
        swapped_input = `VICTIM_MATCH.loc_input;
        swapped_input[4*SWAP_OUTPUT +: 4] = 4'(to_input);
        forced_at = $time;
        force `VICTIM_MATCH.loc_input = swapped_input;
        wait_cycles(20);
        release `VICTIM_MATCH.loc_input;
        done = 1;
      end
    end
  endtask

  // S4.1 and S4.2: copies 0 and 1 released together start counting in the same
  // slot, so neither has counted for longer and the lower vector wins. The
  // victim's entry is swapped for the lower input in S4.1, so both copies take
  // the victim's vector, and for the higher one in S4.2, so both keep copy 0's.
  task automatic run_s4_tie(string name, bit victim_lower, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    bit done;
    int winner;
    int expected_input;
    longint from;
    longint forced_at;
    request_t pool[$];
    request_t r;
    logic [15:0] mismatches [LIVE];
    logic [15:0] no_majority [LIVE];
    logic [15:0] repairs [LIVE];
    frame_t voted;
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;
    check({name, " same start"}, counting_since(0) > 0
          && counting_since(1) - counting_since(0) <= MATCH_WINDOW
          && counting_since(0) - counting_since(1) <= MATCH_WINDOW,
          $sformatf("first grant frames with counting started at %0d and %0d ps", counting_since(0),
                    counting_since(1)));

    r.input_port = 4'(SWAP_LOW);
    r.output_port = 4'(SWAP_OUTPUT);
    r.class_id = 3'(1);
    pool.push_back(r);
    r.input_port = 4'(SWAP_HIGH);
    pool.push_back(r);
    r.input_port = 4'(4);
    r.output_port = 4'(11);
    r.class_id = 3'(CLASSES - 1);
    pool.push_back(r);
    r.input_port = 4'(13);
    pool.push_back(r);
    r.input_port = 4'(6);
    r.output_port = 4'(0);
    r.class_id = 3'(0);
    pool.push_back(r);
    push_pool(16 * 6, pool);
    wait_marks(3);

    if (victim_lower) begin
      swap_input(SWAP_HIGH, SWAP_LOW, done, forced_at);
    end else begin
      swap_input(SWAP_LOW, SWAP_HIGH, done, forced_at);
    end
    check({name, " injection"}, done, $sformatf("victim's input at output %0d swapped for the %s one", SWAP_OUTPUT,
                                                victim_lower ? "lower" : "higher"));
    if (!done) return;
    live_drained(name, ok);

    // The forced slot's configuration frame starts about 43 cycles after its
    // loc_done, and the lower input is configured either way.
    winner = victim_lower ? VICTIM : 0;
    expected_input = SWAP_LOW;
    for (int k = 0; k < LIVE; k++) begin
      int index;
      index = first_frame_after(1'b1, k, forced_at + 30 * CLK_PERIOD);
      ok = index < frame_total(1'b1, k);
      if (ok) begin
        voted = frame_at(1'b1, k, index);
        ok = voted.word[5*SWAP_OUTPUT+4] && voted.word[5*SWAP_OUTPUT +: 4] == 4'(expected_input);
      end
      check({name, " adopted vector"}, ok,
            $sformatf("copy %0d configures input %0d at output %0d in the forced slot", k, expected_input,
                      SWAP_OUTPUT));
    end
    check({name, " configuration buses"}, differing_frames(1'b1, forced_at, $time, 0, 1) == 0,
          "copies 0 and 1 carry the same voted frames");

    live_register(name, REG_MISMATCHES, "MISMATCHES", mismatches);
    live_register(name, REG_NO_MAJORITY, "NO_MAJORITY", no_majority);
    live_register(name, REG_REPAIRS, "REPAIRS", repairs);
    check({name, " counters"}, no_majority[0] == no_majority[1] && no_majority[0] != 0
          && mismatches[0] + mismatches[1] == no_majority[0] && mismatches[1 - winner] != 0
          && repairs[0] == mismatches[0] && repairs[1] == mismatches[1],
          "NO_MAJORITY alike, each difference a mismatch and a repair of one copy, the loser's among them");
    for (int k = 0; k < LIVE; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    live_queues_zero(name, pool);
  endtask

  // S4.3: copy 1 takes a soft reset of its scheduler core in mid-traffic and
  // rejoins with zero counts. Copy 0 has counted for longer, so both copies
  // follow copy 0 although copy 1's short vector is often the lower one.
  task automatic run_s4_rejoin(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    longint from;
    longint rejoined;
    request_t pool[$];
    logic [15:0] mismatches [LIVE];
    logic [15:0] no_majority [LIVE];
    logic [15:0] repairs [LIVE];
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    for (int n = 0; n < 8; n++) begin
      request_t r;
      r.input_port = 4'(2 * n + 1);
      r.output_port = 4'(15 - 2 * n);
      r.class_id = 3'($urandom_range(0, CLASSES - 1));
      pool.push_back(r);
    end
    push_pool(16 * 24, pool);
    wait_marks(2);
    spi_write(VICTIM, REG_CTRL, 16'h0011);
    spi_write(VICTIM, REG_CTRL, 16'h0010);
    rejoined = $time;
    live_drained(name, ok);

    check({name, " configuration buses"}, differing_vectors(rejoined) == 0,
          $sformatf("%0d frames of copy 1 after its reset, every vector alike on copy 0",
                    frame_total(1'b1, 1) - first_frame_after(1'b1, 1, rejoined)));
    live_register(name, REG_MISMATCHES, "MISMATCHES", mismatches);
    live_register(name, REG_NO_MAJORITY, "NO_MAJORITY", no_majority);
    live_register(name, REG_REPAIRS, "REPAIRS", repairs);
    check({name, " counters"}, mismatches[0] == 0 && no_majority[0] != 0 && no_majority[0] == no_majority[1]
          && repairs[1] == mismatches[1],
          "copy 0 never lost a vote, both copies counted the same differences");
    check({name, " cells"}, conservation_errors(0, from, name) == 0, "copy 0 configured every request exactly once");
    live_queues_zero(name, pool);
  endtask

  // Software queue write on one copy, which the other copies never see
  task automatic write_queue(int k, int input_port, int output_port, int class_id, int cells);
    spi_write(k, REG_QADDR, {5'd0, queue_address(input_port, output_port, class_id)});
    spi_write(k, REG_QDATA_LO, 16'(cells));
    spi_write(k, REG_QDATA_HI, 16'd0);
    spi_write(k, REG_QCMD, 16'd2);
    for (int poll = 0; poll < 8; poll++) begin
      spi_read(k, REG_QCMD);
      if (!spi_result[k][0]) break;
    end
  endtask

  // configuration frames of copy k from a time on that carry input at output
  function automatic int frames_with(int k, longint from, int output_port, int input_port);
    int found;
    found = 0;
    for (int index = first_frame_after(1'b1, k, from); index < frame_total(1'b1, k); index++) begin
      frame_t f;
      f = frame_at(1'b1, k, index);
      if (f.word[5*output_port+4] && f.word[5*output_port +: 4] == 4'(input_port)) found++;
    end
    return found;
  endfunction

  // S4.4: all three copies count, and copy 1 no longer takes copy 2's frames
  // (its CTRL[3] held). Copy 0 gets three class-3 cells of (2, 5) by a queue
  // write, so at output 5 its vector is the lower one against the (7, 5)
  // traffic of the others. Copies 0 and 2 still vote three ways, so copy 1
  // must not follow copy 0 alone.
  task automatic run_s4_one_link(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    bit agree;
    longint from;
    request_t pool[$];
    request_t r;
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    spi_write(VICTIM, REG_CTRL, 16'h0018);
    wait_marks(8);
    write_queue(0, SWAP_LOW, SWAP_OUTPUT, CLASSES - 1, 3);
    from = $time;

    r.input_port = 4'(7);
    r.output_port = 4'(SWAP_OUTPUT);
    r.class_id = 3'(0);
    pool.push_back(r);
    push_pool(12, pool);
    wait_sent();
    wait_marks(16);

    check({name, " partner alone"}, frames_with(VICTIM, from, SWAP_OUTPUT, SWAP_LOW) == 0,
          $sformatf("copy 1 never configures copy 0's input %0d at output %0d", SWAP_LOW, SWAP_OUTPUT));
    check({name, " majority"}, differing_frames(1'b1, from, $time, 0, 2) == 0,
          "copies 0 and 2 carry the same voted frames");
    check({name, " cells"}, conservation_errors(2, from, name) == 0, "copy 2 configured every request exactly once");
    read_queue_all(7, SWAP_OUTPUT, 0, agree);
    check({name, " counts"}, agree && queue_count[0] == 0,
          $sformatf("queue (7, %0d, 0) reads %0d %0d %0d", SWAP_OUTPUT, queue_count[0], queue_count[1],
                    queue_count[2]));
    spi_write(VICTIM, REG_CTRL, 16'h0010);
  endtask

  // S4.5: copy 1 rejoins a card of two, and copy 0 misses every frame that
  // copy 1 sends before counting (copy 0's CTRL[2] held). Copy 0 still holds
  // a backlog on (9, 5) that copy 1 never saw, so both must follow copy 0.
  task automatic run_s4_rejoin_unseen(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    longint from;
    longint reset_at;
    longint seen_from;
    request_t pool[$];
    request_t r;
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    r.input_port = 4'(SWAP_HIGH);
    r.output_port = 4'(SWAP_OUTPUT);
    r.class_id = 3'(1);
    pool.push_back(r);
    push_pool(96, pool);
    wait_sent();
    spi_write(0, REG_CTRL, 16'h0014);
    spi_write(VICTIM, REG_CTRL, 16'h0011);
    spi_write(VICTIM, REG_CTRL, 16'h0010);
    reset_at = $time;

    ok = 0;
    for (int slot = 0; slot < 40 && !ok; slot++) begin
      wait_marks(1);
      for (int index = first_frame_after(1'b0, VICTIM, reset_at); index < frame_total(1'b0, VICTIM); index++) begin
        frame_t f;
        f = frame_at(1'b0, VICTIM, index);
        if (f.crc_ok && f.word[81]) ok = 1;
      end
    end
    check({name, " rejoin"}, ok, "copy 1 sends grant frames with counting started");
    spi_write(0, REG_CTRL, 16'h0010);
    seen_from = $time;
    wait_marks(2);

    check({name, " configuration buses"}, differing_vectors(seen_from) == 0,
          $sformatf("%0d frames of copy 1 once copy 0 takes its frames again, every vector alike on copy 0",
                    frame_total(1'b1, 1) - first_frame_after(1'b1, 1, seen_from)));
    live_drained(name, ok);
    check({name, " configuration buses to the drain"}, differing_vectors(seen_from) == 0,
          "copies 0 and 1 carry the same vectors until the backlog is gone");
    check({name, " cells"}, conservation_errors(0, from, name) == 0, "copy 0 configured every request exactly once");
    live_queues_zero(name, pool);
  endtask

  // S4.6: copy 2 rejoins while copies 0 and 1 differ at output 5. Queue
  // writes give copy 0 class-3 cells of (2, 5) and copy 1 of (9, 5), so the
  // two-copy rule configures input 2 while copy 2 is out. Once copy 2 votes,
  // the three entries differ and output 5 is idle on every copy, while copies
  // 0 and 1 keep their decrements (a listed weakness).
  task automatic run_s4_third_rejoins(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    longint released;
    longint joined;
    int idle_frames;
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    write_queue(0, SWAP_LOW, SWAP_OUTPUT, CLASSES - 1, 200);
    write_queue(VICTIM, SWAP_HIGH, SWAP_OUTPUT, CLASSES - 1, 200);
    wait_marks(2);
    check({name, " two copies"}, frames_with(0, $time - 64 * CLK_PERIOD, SWAP_OUTPUT, SWAP_LOW) != 0
          && frames_with(VICTIM, $time - 64 * CLK_PERIOD, SWAP_OUTPUT, SWAP_LOW) != 0,
          $sformatf("copies 0 and 1 configure input %0d at output %0d", SWAP_LOW, SWAP_OUTPUT));

    // A frame that copy 2's reset cut at S4.4 completes in the monitor once its
    // clock runs again, with a bad CRC and its old start, so it is skipped.
    rst_n[2] = 1'b1;
    released = $time;
    joined = -1;
    for (int slot = 0; slot < 40 && joined < 0; slot++) begin
      wait_marks(1);
      for (int index = 0; index < frame_total(1'b1, 2) && joined < 0; index++) begin
        frame_t f;
        f = frame_at(1'b1, 2, index);
        if (f.crc_ok && f.start > released) joined = f.start;
      end
    end
    check({name, " rejoin"}, joined > 0, "copy 2 sends configuration frames");
    if (joined < 0) return;
    wait_marks(4);
    idle_frames = 0;
    for (int k = 0; k < COPIES; k++) begin
      for (int index = first_frame_after(1'b1, k, joined); index < frame_total(1'b1, k); index++) begin
        frame_t f;
        f = frame_at(1'b1, k, index);
        if (!f.word[5*SWAP_OUTPUT+4]) idle_frames++;
      end
    end
    check({name, " three entries"}, idle_frames >= 9 && frames_with(0, joined, SWAP_OUTPUT, SWAP_LOW) == 0
          && frames_with(VICTIM, joined, SWAP_OUTPUT, SWAP_LOW) == 0,
          $sformatf("output %0d idle in %0d configuration frames of the three copies since copy 2's first",
                    SWAP_OUTPUT, idle_frames));
    read_queue(0, queue_address(SWAP_LOW, SWAP_OUTPUT, CLASSES - 1));
    read_queue(VICTIM, queue_address(SWAP_HIGH, SWAP_OUTPUT, CLASSES - 1));
    $display("  %s queues written with 200 cells: copy 0 (2, 5) %0d, copy 1 (9, 5) %0d", name, queue_count[0],
             queue_count[VICTIM]);
  endtask
