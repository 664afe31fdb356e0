// S5 and S6: start-up with skewed resets, and the two-copy rule over two votes
// Included into card_tb after card_s4.svh and card_rr.svh, whose helpers it uses.

  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam int START_SPACING = 24;
  localparam longint START_SLOT = START_SPACING * REQ_PERIOD;

  // requests taken at the pins, with their times, while S5 runs
  bit start_logging = 0;
  request_t start_requests[$];
  longint start_request_times[$];

  always @(posedge req_clk) begin
    if (start_logging && req_valid) begin
      request_t r;
      r.input_port = req_data[11:8];
      r.output_port = req_data[7:4];
      r.class_id = req_data[3:1];
      start_requests.push_back(r);
      start_request_times.push_back($time);
    end
  end

  // Slot of a time, counted from mark m with every mark START_SLOT apart.
  // The grant frame of slot m+s starts in the interval after mark m+s.
  function automatic int slot_of_frame(longint mark_time, longint t);
    if (t < mark_time) return -1 - int'((mark_time - t - 1) / START_SLOT);
    return int'((t - mark_time) / START_SLOT);
  endfunction

  // A request taken at or before a mark belongs to the slot that it closes.
  function automatic int slot_of_request(longint mark_time, longint t);
    if (t <= mark_time) return -int'((mark_time - t) / START_SLOT);
    return int'((t - mark_time + START_SLOT - 1) / START_SLOT);
  endfunction

  // First good grant frame of copy k after a time, with flag 1 set if asked,
  // as a slot counted from mark m, or -100 if there is none. A frame cut by
  // the reset completes with a bad CRC once the clock runs again, so it is
  // skipped.
  function automatic int first_grant_slot(int k, longint after, longint mark_time, bit counting);
    for (int index = 0; index < frame_total(1'b0, k); index++) begin
      frame_t f;
      f = frame_at(1'b0, k, index);
      if (f.crc_ok && f.start > after && (!counting || f.word[81])) return slot_of_frame(mark_time, f.start);
    end
    return -100;
  endfunction

  // Reads each queue on the live copies, with up to three attempts as in
  // read_queue_all, and counts those not zero or unequal.
  task automatic start_queues_zero(string name, int live, request_t queues[$]);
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
          begin
            if (live > 2) read_queue(2, address);
          end
        join
        agree = queue_count[0] == 0 && queue_count[1] == 0 && (live < 3 || queue_count[2] == 0);
      end
      if (!agree) begin
        if (bad < 6) begin
          $display("  %s queue (%0d, %0d, %0d): %0d %0d %0s", name, queues[q].input_port, queues[q].output_port,
                   queues[q].class_id, queue_count[0], queue_count[1],
                   live > 2 ? $sformatf("%0d", queue_count[2]) : "-");
        end
        bad++;
      end
    end
    check({name, " counts"}, bad == 0, $sformatf("%0d queues read on %0d copies, %0d not zero or unequal",
                                                  queues.size(), live, bad));
  endtask

  // S5: copy 0 leaves reset some cycles ahead of the others, and mark m pops
  // after its zero fill has ended and before theirs has. Copy 2 takes part
  // when live is 3 and is held in reset when it is 2.
  task automatic run_s5(string name, int skew, int live, longint phase [COPIES]);
    bit ok;
    int spacing_before;
    int first_slot [COPIES];
    int start_slot [COPIES];
    int active [COPIES];
    longint mark_time;
    longint release_time [COPIES];
    longint quiet_from;
    logic [15:0] status [COPIES];
    logic [15:0] dropped [COPIES];
    logic [15:0] mismatches [COPIES];
    request_t queues[$];
    string detail;

    pending.delete();
    random_spacing = 0;
    slot_requests = 8;
    spacing_before = fixed_spacing;
    fixed_spacing = START_SPACING;
    for (int k = 0; k < COPIES; k++) rst_n[k] = 1'b0;
    #(200000);
    for (int k = 0; k < COPIES; k++) clk_phase[k] = phase[k];
    clear_monitors();
    wait_marks(2);

    // Mark m pops about 4 cycles after the pins take it, and a copy's zero
    // fill ends at its clk edge 260 after the release. Copy 0 is released so
    // that mark m pops half the skew after its fill ends.
    mark_time = last_mark_time + 10 * START_SLOT;
    release_time[0] = mark_time - longint'(256 + skew / 2) * CLK_PERIOD;
    for (int k = 1; k < COPIES; k++) release_time[k] = release_time[0] + longint'(skew) * CLK_PERIOD;
    fork
      begin
        #(release_time[0] - $time);
        rst_n[0] = 1'b1;
      end
      begin
        #(release_time[1] - $time);
        rst_n[1] = 1'b1;
        if (live > 2) rst_n[2] = 1'b1;
      end
    join

    // random requests from slot m+1 on for 60 slots, then 100 slots with none
    #(mark_time - START_SLOT + REQ_PERIOD - $time);
    start_requests.delete();
    start_request_times.delete();
    start_logging = 1;
    push_random(8 * 60, CLASSES);
    wait_sent();
    wait_marks(2);
    start_logging = 0;
    quiet_from = $time;
    wait_marks(98);

    // where each copy's frames begin, and where counting starts (slot k+2)
    for (int k = 0; k < live; k++) begin
      first_slot[k] = first_grant_slot(k, release_time[k], mark_time, 1'b0);
      start_slot[k] = first_grant_slot(k, release_time[k], mark_time, 1'b1) - 2;
    end
    ok = first_slot[0] == 0;
    for (int k = 1; k < live; k++) ok &= first_slot[k] == 1;
    detail = "first grant frames in slots m";
    for (int k = 0; k < live; k++) detail = {detail, $sformatf(" %s%0d", first_slot[k] < 0 ? "" : "+", first_slot[k])};
    check({name, " zero fills"}, ok, {detail, " (copy 0 must be one slot ahead)"});

    ok = 1;
    for (int k = 1; k < live; k++) ok &= start_slot[k] == start_slot[0];
    detail = "start fixed at slots m";
    for (int k = 0; k < live; k++) detail = {detail, $sformatf(" %s%0d", start_slot[k] < 0 ? "" : "+", start_slot[k])};
    check({name, " start slot"}, ok, {detail, " (first grant frames with flag 1 two slots later)"});

    read_all(REG_STATUS);
    status = spi_result;
    read_all(REG_DROPPED);
    dropped = spi_result;
    ok = 1;
    for (int k = 0; k < live; k++) ok &= status[k][1];
    check({name, " counting started"}, ok, $sformatf("STATUS %h %h %0s", status[0], status[1],
                                                       live > 2 ? $sformatf("%h", status[2]) : "-"));
    ok = dropped[1] == dropped[0] && (live < 3 || dropped[2] == dropped[0]);
    check({name, " DROPPED"}, ok, $sformatf("%0d %0d %0s", dropped[0], dropped[1],
                                             live > 2 ? $sformatf("%0d", dropped[2]) : "-"));

    // every local schedule idle since the requests ended
    ok = 1;
    for (int k = 0; k < live; k++) begin
      active[k] = -1;
      if (frame_total(1'b0, k) != 0) begin
        frame_t last;
        last = frame_at(1'b0, k, frame_total(1'b0, k) - 1);
        active[k] = active_outputs(last.word);
      end
      ok &= idle_since(1'b0, k, quiet_from + 40 * START_SLOT, 8);
    end
    check({name, " drain"}, ok, $sformatf("last grant frames connect %0d %0d %0s outputs, %0d slots after the last request",
                                           active[0], active[1], live > 2 ? $sformatf("%0d", active[2]) : "-",
                                           slot_of_frame(start_request_times[$], $time)));

    read_all(REG_MISMATCHES);
    mismatches = spi_result;
    wait_marks(8);
    read_all(REG_MISMATCHES);
    ok = 1;
    for (int k = 0; k < live; k++) ok &= spi_result[k] == mismatches[k];
    check({name, " MISMATCHES still"}, ok, $sformatf("%0d %0d %0s, then %0d %0d %0s over 8 idle slots",
                                                     mismatches[0], mismatches[1],
                                                     live > 2 ? $sformatf("%0d", mismatches[2]) : "-",
                                                     spi_result[0], spi_result[1],
                                                     live > 2 ? $sformatf("%0d", spi_result[2]) : "-"));

    // Queues of slots m+3 and m+4. With the start fixed at slot m on copy 0
    // and m+1 on the others, only copy 0 counts slot m+3.
    foreach (start_requests[q]) begin
      int slot;
      bit known;
      slot = slot_of_request(mark_time, start_request_times[q]);
      if (slot < 3 || slot > 4) continue;
      known = 0;
      foreach (queues[p]) if (queues[p] == start_requests[q]) known = 1;
      if (!known) queues.push_back(start_requests[q]);
    end
    start_queues_zero(name, live, queues);

    fixed_spacing = spacing_before;
    slot_requests = 16;
  endtask

  // S6: the two-copy rule over two votes. Copy 2 is held in reset, so every
  // grant frame of copies 0 and 1 carries flag 0 and the rule is in force.
  // The class-0 grant pointer of one output reads first+1 in the copy ahead
  // and first or lower in its partner, as after a two-copy period in which
  // only the copy ahead served a cell of (first, output). One cell each of
  // (first, output) and (second, output) then come in slot n.
  typedef struct {
    int first_input;
    int second_input;
    int output_port;
    int ahead;
  } pointer_case_t;

  // inputs of the grant or configuration frames of copy k at one output since a time
  function automatic string inputs_at(bit config_bus, int k, longint from, int output_port);
    string text;
    text = "";
    for (int index = first_frame_after(config_bus, k, from); index < frame_total(config_bus, k); index++) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (f.word[5*output_port+4]) text = {text, $sformatf(" %0d", f.word[5*output_port +: 4])};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic run_s6_case(string name, pointer_case_t c);
    bit ok;
    int partner;
    int index [LIVE];
    longint from;
    logic [3:0] ahead_pointer;
    logic [3:0] partner_pointer;
    request_t pool[$];
    frame_t slot_n [LIVE];
    partner = 1 - c.ahead;
    clear_requests();
    from = $time;

    // deposit at the loc_start of the copy ahead, with no traffic running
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
    check({name, " injection"}, ahead_pointer == 4'(c.first_input + 1) && partner_pointer <= 4'(c.first_input),
          $sformatf("class-0 grant pointers of output %0d: copy %0d %0d, copy %0d %0d", c.output_port, c.ahead,
                    ahead_pointer, partner, partner_pointer));

    wait_marks(1);
    #(REQ_PERIOD);
    pool.push_back(queue_of(c.first_input, c.output_port, 0));
    pool.push_back(queue_of(c.second_input, c.output_port, 0));
    foreach (pool[q]) pending.push_back(pool[q]);
    live_drained(name, ok);

    // slot n is the first whose grant frames connect the output
    ok = 1;
    for (int k = 0; k < LIVE; k++) begin
      index[k] = -1;
      for (int n = first_frame_after(1'b0, k, from); n < frame_total(1'b0, k) && index[k] < 0; n++) begin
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
    ok = slot_n[c.ahead].word[5*c.output_port +: 4] == 4'(c.second_input)
         && slot_n[partner].word[5*c.output_port +: 4] == 4'(c.first_input)
         && slot_n[0].word[80] && slot_n[1].word[80]
         && slot_n[0].start - slot_n[1].start <= MATCH_WINDOW && slot_n[1].start - slot_n[0].start <= MATCH_WINDOW;
    check({name, " slot n"}, ok,
          $sformatf("copy %0d grants %0d and copy %0d grants %0d at output %0d (expected %0d and %0d), flag 0 %0d %0d",
                    c.ahead, slot_n[c.ahead].word[5*c.output_port +: 4], partner,
                    slot_n[partner].word[5*c.output_port +: 4], c.output_port, c.second_input, c.first_input,
                    slot_n[0].word[80], slot_n[1].word[80]));
    $display("  %s inputs at output %0d: grant frames copy 0%s, copy 1%s; configuration frames copy 0%s, copy 1%s",
             name, c.output_port, inputs_at(1'b0, 0, from, c.output_port), inputs_at(1'b0, 1, from, c.output_port),
             inputs_at(1'b1, 0, from, c.output_port), inputs_at(1'b1, 1, from, c.output_port));

    for (int k = 0; k < LIVE; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every requested cell exactly once", k));
    end
    start_queues_zero(name, LIVE, pool);
  endtask

  task automatic run_s6(longint phase [COPIES], longint release_delay [COPIES]);
    bit ok;
    pointer_case_t cases[$];
    cases.push_back('{2, 9, 5, 1});
    cases.push_back('{0, 1, 3, 1});
    cases.push_back('{6, 14, 12, 1});
    cases.push_back('{4, 7, 0, 0});
    cases.push_back('{11, 15, 9, 1});
    cases.push_back('{0, 8, 15, 0});
    live_start("S6", phase, release_delay, ok);
    if (!ok) return;
    foreach (cases[n]) run_s6_case($sformatf("S6.%0d", n + 1), cases[n]);
  endtask
