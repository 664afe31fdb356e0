// S7 and S8: which copy the two-copy rule follows after a lost vote, included in card_tb

  // S7: a copy with a backlog that its partner never counted. Copy 2 is held
  // in reset. A queue write gives the copy ahead two cells of (high, output)
  // in the slot that also brings one cell of (low, output), low < high, and its
  // class-0 grant pointer of that output reads high. In slot n it grants high
  // and the partner low, and the lower vector wins. From then on the copy
  // ahead offers its backlog while the partner leaves the output idle, and
  // both cells of (high, output) must still be configured.
  typedef struct {
    int high_input;
    int low_input;
    int output_port;
    int ahead;
  } backlog_case_t;

  localparam int BACKLOG_CELLS = 2;

  // Starts a QCMD write so that it reaches clk about 8 cycles before the pop
  // of a mark, and puts one request in the interval that this mark closes.
  // The spacing must be held at QUIET_SPACING.
  task automatic command_with_request(int k, int command, request_t request, output longint mark_time);
    longint slot_time;
    longint start;
    slot_time = QUIET_SPACING * REQ_PERIOD;
    mark_time = last_mark_time;
    do begin
      mark_time += slot_time;
      start = mark_time - 8 * CLK_PERIOD - 31 * SPI_PERIOD - SPI_PERIOD / 2;
    end while (start < $time + SPI_PERIOD);

    // The driver takes the pending requests at the mark that opens the
    // interval, so the request is queued in the interval before it.
    fork
      begin
        #(mark_time - 2 * slot_time + REQ_PERIOD - $time);
        pending.push_back(request);
      end
      begin
        #(start - $time);
        spi_write(k, REG_QCMD, 16'(command));
      end
    join
  endtask

  task automatic run_s7_backlog(string name, backlog_case_t c);
    bit ok;
    int partner;
    int index [LIVE];
    int high_cells [LIVE];
    int low_cells [LIVE];
    longint from;
    longint mark_time;
    logic [3:0] ahead_pointer;
    logic [3:0] partner_pointer;
    request_t pool[$];
    frame_t slot_n [LIVE];
    partner = 1 - c.ahead;
    from = $time;

    if (c.ahead == VICTIM) begin
      do @(negedge clk[VICTIM]); while (!`VICTIM_MATCH.loc_start);
      `VICTIM_POINTERS.grant_pointer[c.output_port][0] = 4'(c.high_input);
    end else begin
      do @(negedge clk[0]); while (!`SLOT_CORE.u_match.loc_start);
      `MAJORITY_POINTERS.grant_pointer[c.output_port][0] = 4'(c.high_input);
    end
    #(1);
    ahead_pointer = c.ahead == VICTIM ? `VICTIM_POINTERS.grant_pointer[c.output_port][0]
                                      : `MAJORITY_POINTERS.grant_pointer[c.output_port][0];
    partner_pointer = c.ahead == VICTIM ? `MAJORITY_POINTERS.grant_pointer[c.output_port][0]
                                        : `VICTIM_POINTERS.grant_pointer[c.output_port][0];
    check({name, " injection"}, ahead_pointer == 4'(c.high_input) && partner_pointer < 4'(c.high_input),
          $sformatf("class-0 grant pointers of output %0d: copy %0d %0d, copy %0d %0d", c.output_port, c.ahead,
                    ahead_pointer, partner, partner_pointer));

    // the backlog and the shared cell reach the same slot
    pool.push_back(queue_of(c.high_input, c.output_port, 0));
    pool.push_back(queue_of(c.low_input, c.output_port, 0));
    spi_write(c.ahead, REG_QADDR, {5'd0, queue_address(c.high_input, c.output_port, 0)});
    spi_write(c.ahead, REG_QDATA_LO, 16'(BACKLOG_CELLS));
    spi_write(c.ahead, REG_QDATA_HI, 16'd0);
    command_with_request(c.ahead, 2, pool[1], mark_time);
    wait_marks(24);

    ok = 1;
    for (int k = 0; k < LIVE; k++) begin
      index[k] = -1;
      for (int n = first_frame_after(1'b0, k, mark_time); n < frame_total(1'b0, k) && index[k] < 0; n++) begin
        frame_t f;
        f = frame_at(1'b0, k, n);
        if (f.word[5*c.output_port+4]) index[k] = n;
      end
      if (index[k] < 0) begin
        ok = 0;
      end else begin
        slot_n[k] = frame_at(1'b0, k, index[k]);
      end
    end
    if (!ok) begin
      check({name, " slot n"}, 0, $sformatf("no grant frame of copy 0 or 1 connects output %0d", c.output_port));
      return;
    end
    ok = slot_n[c.ahead].word[5*c.output_port +: 4] == 4'(c.high_input)
         && slot_n[partner].word[5*c.output_port +: 4] == 4'(c.low_input)
         && slot_n[0].word[80] && slot_n[1].word[80]
         && slot_n[0].start - slot_n[1].start <= MATCH_WINDOW && slot_n[1].start - slot_n[0].start <= MATCH_WINDOW;
    check({name, " slot n"}, ok,
          $sformatf("copy %0d grants %0d and copy %0d grants %0d at output %0d (expected %0d and %0d), flag 0 %0d %0d",
                    c.ahead, slot_n[c.ahead].word[5*c.output_port +: 4], partner,
                    slot_n[partner].word[5*c.output_port +: 4], c.output_port, c.high_input, c.low_input,
                    slot_n[0].word[80], slot_n[1].word[80]));
    $display("  %s inputs at output %0d: grant frames copy 0%s, copy 1%s; configuration frames copy 0%s, copy 1%s",
             name, c.output_port, inputs_at(1'b0, 0, from, c.output_port), inputs_at(1'b0, 1, from, c.output_port),
             inputs_at(1'b1, 0, from, c.output_port), inputs_at(1'b1, 1, from, c.output_port));

    for (int k = 0; k < LIVE; k++) begin
      high_cells[k] = frames_with(k, from, c.output_port, c.high_input);
      low_cells[k] = frames_with(k, from, c.output_port, c.low_input);
      check({name, " cells"}, high_cells[k] == BACKLOG_CELLS && low_cells[k] == 1,
            $sformatf("copy %0d configured (%0d, %0d) %0d times and (%0d, %0d) %0d times in 24 slots, expected %0d and 1",
                      k, c.high_input, c.output_port, high_cells[k], c.low_input, c.output_port, low_cells[k],
                      BACKLOG_CELLS));
    end
    start_queues_zero(name, LIVE, pool);
  endtask

  // S7 on the card alone: copy 1 takes a soft reset of its scheduler core
  // while copy 0 holds a backlog on outputs that several inputs share, and
  // rejoins with zero counts. Once the requests stop and the queues drain,
  // copy 0's configuration bus must have carried every request that it counted.
  task automatic run_s7_rejoin(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    longint from;
    longint rejoined;
    longint quiet_from;
    request_t pool[$];
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    for (int n = 0; n < 12; n++) pool.push_back(queue_of($urandom_range(0, 15), 4 * (n % 4) + 1, n % 2));
    push_pool(12 * 16, pool);
    wait_marks(10);
    spi_write(VICTIM, REG_CTRL, 16'h0011);
    spi_write(VICTIM, REG_CTRL, 16'h0010);
    rejoined = $time;
    wait_sent();
    slot_requests = 4;
    push_pool(4 * 40, pool);
    wait_sent();
    slot_requests = 16;
    wait_marks(2);
    quiet_from = $time;

    backlog_drained(name, quiet_from);
    check({name, " configuration buses"}, differing_vectors(rejoined) == 0,
          $sformatf("%0d frames of copy 1 after its reset, every vector alike on copy 0",
                    frame_total(1'b1, 1) - first_frame_after(1'b1, 1, rejoined)));
    check({name, " cells"}, conservation_errors(0, from, name) == 0,
          "copy 0 configured every request that it counted exactly once");
    start_queues_zero(name, LIVE, pool);
  endtask

  // bounded wait for both grant buses to go idle
  localparam int BACKLOG_DRAIN_SLOTS = 120;

  task automatic backlog_drained(string name, longint quiet_from);
    bit ok;
    ok = 0;
    for (int slot = 0; slot < BACKLOG_DRAIN_SLOTS && !ok; slot++) begin
      wait_marks(1);
      ok = idle_since(1'b0, 0, quiet_from, 2) && idle_since(1'b0, 1, quiet_from, 2);
    end
    wait_marks(2);
    check({name, " drain"}, ok, $sformatf("grant frames of copies 0 and 1 idle within %0d slots after the last request (inputs at the end: copy 0%s, copy 1%s)",
                                          BACKLOG_DRAIN_SLOTS, last_inputs(0), last_inputs(1)));
  endtask

  // S7.6: copy 1 takes 40 requests with bad parity on its own request wires,
  // so copy 0 holds a backlog that copy 1 never counted, on outputs whose
  // traffic both copies keep counting. Every vote in which copy 0 offers the
  // backlog has two differing vectors, and the choice between them decides
  // whether the backlog is ever connected.
  localparam logic [6:0] REG_PARITY_ERRORS = 7'h10;
  localparam int UNSEEN_REQUESTS = 40;

  task automatic run_s7_unseen(string name, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    longint from;
    longint quiet_from;
    logic [15:0] parity_errors [LIVE];
    logic [15:0] repairs [LIVE];
    request_t pool[$];
    request_t unseen[$];
    live_start(name, phase, release_delay, ok);
    if (!ok) return;
    fork
      spi_write(0, REG_PARITY_ERRORS, 16'd0);
      spi_write(VICTIM, REG_PARITY_ERRORS, 16'd0);
    join
    from = $time;

    // Three inputs share each of outputs 1, 5, 9 and 13 in both copies, and
    // the cells that copy 1 misses come from a fourth input above them (12 to
    // 15). Where copy 0 grants that input and copy 1 a shared one, the counts
    // tie and copy 1's vector is the lower.
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 3; n++) pool.push_back(queue_of(m + 4 * n, 4 * m + 1, 0));
      repeat (UNSEEN_REQUESTS / 4) unseen.push_back(queue_of(m + 12, 4 * m + 1, 0));
    end
    unseen.shuffle();
    push_pool(12 * 16, pool);
    send_bad_parity(VICTIM, unseen);
    slot_requests = 4;
    push_pool(4 * 40, pool);
    wait_sent();
    slot_requests = 16;
    wait_marks(2);
    quiet_from = $time;

    fork
      spi_read(0, REG_PARITY_ERRORS);
      spi_read(VICTIM, REG_PARITY_ERRORS);
    join
    parity_errors[0] = spi_result[0];
    parity_errors[1] = spi_result[VICTIM];
    check({name, " injection"}, parity_errors[0] == 0 && parity_errors[1] == UNSEEN_REQUESTS,
          $sformatf("PARITY_ERRORS %0d %0d, expected 0 %0d", parity_errors[0], parity_errors[1], UNSEEN_REQUESTS));

    backlog_drained(name, quiet_from);
    live_register(name, REG_REPAIRS, "REPAIRS", repairs);
    check({name, " configuration buses"}, differing_vectors(from) == 0,
          $sformatf("%0d frames of copy 1, every vector alike on copy 0",
                    frame_total(1'b1, 1) - first_frame_after(1'b1, 1, from)));
    for (int k = 0; k < LIVE; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request that copy 0 counted exactly once (%0d of %0d cells)", k,
                      configured_cells(k, from), requested_cells()));
    end
    for (int m = 0; m < 4; m++) pool.push_back(queue_of(m + 12, 4 * m + 1, 0));
    start_queues_zero(name, LIVE, pool);
  endtask

  function automatic int configured_cells(int k, longint from);
    int cells;
    cells = 0;
    for (int index = first_frame_after(1'b1, k, from); index < frame_total(1'b1, k); index++) begin
      frame_t f;
      f = frame_at(1'b1, k, index);
      cells += active_outputs(f.word);
    end
    return cells;
  endfunction

  function automatic int requested_cells();
    int cells;
    cells = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      for (int j = 0; j < OUTPUTS; j++) cells += requests_taken[i][j];
    end
    return cells;
  endfunction

  // connections of the last grant frame of copy k, as (input at output)
  function automatic string last_inputs(int k);
    string text;
    frame_t f;
    text = "";
    if (frame_total(1'b0, k) == 0) return " none";
    f = frame_at(1'b0, k, frame_total(1'b0, k) - 1);
    for (int j = 0; j < OUTPUTS; j++) begin
      if (f.word[5*j+4]) text = {text, $sformatf(" (%0d at %0d)", f.word[5*j +: 4], j)};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic run_s7(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    backlog_case_t cases[$];
    cases.push_back('{9, 2, 5, 1});
    cases.push_back('{6, 1, 12, 0});
    cases.push_back('{14, 0, 3, 1});
    cases.push_back('{4, 3, 9, 0});
    live_start("S7", phase, release_delay, ok);
    if (ok) begin
      fixed_spacing = int'(QUIET_SPACING);
      wait_marks(2);
      foreach (cases[n]) begin
        if (long_form || n == 0) run_s7_backlog($sformatf("S7.%0d", n + 1), cases[n]);
      end
      fixed_spacing = 0;
    end
    run_s7_rejoin("S7.5", phase, release_delay);
    run_s7_unseen("S7.6", phase, release_delay);
  endtask

  // S8: the third copy's frames reach copies 0 and 1 at vote n alone, so vote
  // n is a vote of three and the two-copy rule is in force at vote n+1. The
  // pointers and cells are those of S6, and copy 2 grants as the partner.
  // Every frame of copy 2 but that of slot n gets a bad CRC on both links.
  bit third_dropped = 0;

  always @(negedge gnt_clk[2]) begin
    if (third_dropped) begin
      u_link_2_0.corrupt_next = 1;
      u_link_2_1.corrupt_next = 1;
    end
  end

  task automatic run_s8_case(string name, pointer_case_t c);
    bit ok;
    bit clean;
    bit dropped_before;
    int partner;
    int index [COPIES];
    longint from;
    logic [3:0] ahead_pointer;
    logic [3:0] partner_pointer;
    request_t pool[$];
    frame_t slot_n [COPIES];
    frame_t next_frame [LIVE];
    partner = 1 - c.ahead;
    clear_requests();
    from = $time;

    if (c.ahead == VICTIM) begin
      do @(negedge clk[VICTIM]); while (!`VICTIM_MATCH.loc_start);
      `VICTIM_POINTERS.grant_pointer[c.output_port][0] = 4'(c.first_input + 1);
    end else begin
      do @(negedge clk[0]); while (!`SLOT_CORE.u_match.loc_start);
      `MAJORITY_POINTERS.grant_pointer[c.output_port][0] = 4'(c.first_input + 1);
    end
    #(1);
    ahead_pointer = c.ahead == VICTIM ? `VICTIM_POINTERS.grant_pointer[c.output_port][0]
                                      : `MAJORITY_POINTERS.grant_pointer[c.output_port][0];
    partner_pointer = c.ahead == VICTIM ? `MAJORITY_POINTERS.grant_pointer[c.output_port][0]
                                        : `VICTIM_POINTERS.grant_pointer[c.output_port][0];
    check({name, " injection"}, ahead_pointer == 4'(c.first_input + 1) && partner_pointer <= 4'(c.first_input)
          && `COPY_CORE(2).u_match.u_pointers.grant_pointer[c.output_port][0] <= 4'(c.first_input),
          $sformatf("class-0 grant pointers of output %0d: copy %0d %0d, copy %0d %0d, copy 2 %0d", c.output_port,
                    c.ahead, ahead_pointer, partner, partner_pointer,
                    `COPY_CORE(2).u_match.u_pointers.grant_pointer[c.output_port][0]));

    // Slot n is the slot that the tagged mark closes. Copy 2's frame of slot
    // n-1 started before that mark, so the next frame pin rise is slot n's.
    wait_marks(6);
    #(REQ_PERIOD);
    pool.push_back(queue_of(c.first_input, c.output_port, 0));
    pool.push_back(queue_of(c.second_input, c.output_port, 0));
    tag_request = pool[1];
    tag_seen = 0;
    tag_armed = 1;
    foreach (pool[q]) pending.push_back(pool[q]);
    @(tag_event);
    dropped_before = u_link_2_0.corrupt_active && u_link_2_1.corrupt_active;
    third_dropped = 0;
    u_link_2_0.corrupt_next = 0;
    u_link_2_1.corrupt_next = 0;
    @(negedge gnt_frame[2]);
    clean = !u_link_2_0.corrupt_active && !u_link_2_1.corrupt_active;
    third_dropped = 1;
    check({name, " vote order"}, dropped_before && clean,
          $sformatf("copy 2's frame of slot n-1 %s and of slot n %s on both links", dropped_before ? "dropped" : "taken",
                    clean ? "taken" : "dropped"));
    wait_drained(name, ok);

    ok = 1;
    for (int k = 0; k < COPIES; k++) begin
      index[k] = -1;
      for (int n = first_frame_after(1'b0, k, from); n < frame_total(1'b0, k) && index[k] < 0; n++) begin
        frame_t f;
        f = frame_at(1'b0, k, n);
        if (f.word[5*c.output_port+4]) index[k] = n;
      end
      if (index[k] < 0) ok = 0;
      else slot_n[k] = frame_at(1'b0, k, index[k]);
    end
    if (!ok) begin
      check({name, " slot n"}, 0, $sformatf("no grant frame of some copy connects output %0d", c.output_port));
      return;
    end
    for (int k = 0; k < LIVE; k++) begin
      if (index[k] + 1 < frame_total(1'b0, k)) next_frame[k] = frame_at(1'b0, k, index[k] + 1);
      else next_frame[k].word = '0;
    end
    ok = slot_n[c.ahead].word[5*c.output_port +: 4] == 4'(c.second_input)
         && slot_n[partner].word[5*c.output_port +: 4] == 4'(c.first_input)
         && slot_n[2].word[5*c.output_port +: 4] == 4'(c.first_input)
         && next_frame[0].word[80] && next_frame[1].word[80];
    check({name, " slot n"}, ok,
          $sformatf("copy %0d grants %0d, copy %0d and copy 2 grant %0d and %0d at output %0d (expected %0d and %0d), flag 0 in slot n+1 %0d %0d",
                    c.ahead, slot_n[c.ahead].word[5*c.output_port +: 4], partner,
                    slot_n[partner].word[5*c.output_port +: 4], slot_n[2].word[5*c.output_port +: 4], c.output_port,
                    c.second_input, c.first_input, next_frame[0].word[80], next_frame[1].word[80]));
    $display("  %s inputs at output %0d: grant frames copy 0%s, copy 1%s, copy 2%s; configuration frames copy 0%s, copy 1%s, copy 2%s",
             name, c.output_port, inputs_at(1'b0, 0, from, c.output_port), inputs_at(1'b0, 1, from, c.output_port),
             inputs_at(1'b0, 2, from, c.output_port), inputs_at(1'b1, 0, from, c.output_port),
             inputs_at(1'b1, 1, from, c.output_port), inputs_at(1'b1, 2, from, c.output_port));

    for (int k = 0; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every requested cell exactly once", k));
    end
    start_queues_zero(name, COPIES, pool);
  endtask

  task automatic run_s8(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    pointer_case_t cases[$];
    cases.push_back('{2, 9, 5, 1});
    cases.push_back('{4, 7, 0, 0});
    cases.push_back('{0, 1, 3, 1});
    cases.push_back('{6, 14, 12, 1});
    cases.push_back('{11, 15, 9, 1});
    cases.push_back('{0, 8, 15, 0});
    card_start("S8", phase, release_delay, ok);
    if (!ok) return;
    third_dropped = 1;
    foreach (cases[n]) begin
      if (long_form || n < 2) run_s8_case($sformatf("S8.%0d", n + 1), cases[n]);
    end
    third_dropped = 0;
    u_link_2_0.corrupt_next = 0;
    u_link_2_1.corrupt_next = 0;
  endtask
