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
