// Unit testbench of the matcher against a reference model of the matching rules
`timescale 1ns / 1ps

module katun_match_tb;

  parameter int NCLASS = 8;
  parameter int CYCLES = 24000;
  parameter int MOVE_PERCENT = 12;
  localparam real PERIOD = 7.2727;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'd0;
  logic [5:0]  scan_out;
  logic [7:0]  st_valid = '0;
  logic [63:0] st_addr = '0;
  logic [7:0]  st_set = '0;
  logic        loc_start = 1'b0;
  logic        loc_done;
  logic [15:0] loc_valid;
  logic [63:0] loc_input;
  logic [47:0] loc_class;
  logic [15:0] loc_first;
  logic        vote_query = 1'b0;
  logic [63:0] vote_query_input = '0;
  logic [15:0] vote_class_valid;
  logic [47:0] vote_class;
  logic        vote_move_valid = 1'b0;
  logic [15:0] vote_move = '0;
  logic [63:0] vote_move_input = '0;
  logic [47:0] vote_move_class = '0;

  katun_match #(
    .NCLASS(NCLASS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_set(st_set),
    .loc_start(loc_start),
    .loc_done(loc_done),
    .loc_valid(loc_valid),
    .loc_input(loc_input),
    .loc_class(loc_class),
    .loc_first(loc_first),
    .vote_query(vote_query),
    .vote_query_input(vote_query_input),
    .vote_class_valid(vote_class_valid),
    .vote_class(vote_class),
    .vote_move_valid(vote_move_valid),
    .vote_move(vote_move),
    .vote_move_input(vote_move_input),
    .vote_move_class(vote_move_class)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD * (CYCLES + 2000));
    $display("watchdog: the run did not finish");
    $fatal(1, "watchdog");
  end

  // Reference state
  bit status [16][16][8];
  int grant_pointer [16][8];
  int accept_pointer [16][8];

  // Expected outputs
  int          cycle;
  int          done_due;
  logic [15:0] expect_valid;
  logic [63:0] expect_input;
  logic [47:0] expect_class;
  logic [15:0] expect_first;
  logic [15:0] held_valid;
  logic [63:0] held_input;
  logic [47:0] held_class;
  logic [15:0] held_first;
  int          query_due [2];
  logic [15:0] query_valid_due [2];
  logic [47:0] query_class_due [2];
  logic [15:0] held_query_valid;
  logic [47:0] held_query_class;

  int passed;
  int failed;
  int run_start;
  int last_move;
  int next_start;
  int set_percent;
  int schedules;
  int matched;
  int sparse;
  int repeated_moves;
  int resets;
  bit force_query;

  function automatic int highest_class(int i, int j);
    int best;
    best = -1;
    for (int c = 0; c < NCLASS; c++) begin
      if (status[i][j][c]) begin
        best = c;
      end
    end
    return best;
  endfunction

  // Reference matching: four request-grant-accept iterations on a snapshot
  task automatic reference_match();
    int  snap [16][16];
    bit  input_busy [16];
    bit  output_busy [16];
    int  grant_to [16];
    int  best;
    int  pick;

    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        snap[i][j] = highest_class(i, j);
      end
      input_busy[i] = 1'b0;
      output_busy[i] = 1'b0;
    end
    expect_valid = '0;
    expect_input = '0;
    expect_class = '0;
    expect_first = '0;

    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 16; j++) begin
        grant_to[j] = -1;
        if (output_busy[j]) continue;
        best = -1;
        for (int i = 0; i < 16; i++) begin
          if (!input_busy[i] && snap[i][j] > best) best = snap[i][j];
        end
        if (best < 0) continue;
        for (int k = 0; k < 16; k++) begin
          pick = (grant_pointer[j][best] + k) % 16;
          if (!input_busy[pick] && snap[pick][j] == best) begin
            grant_to[j] = pick;
            break;
          end
        end
      end

      for (int i = 0; i < 16; i++) begin
        if (input_busy[i]) continue;
        best = -1;
        for (int j = 0; j < 16; j++) begin
          if (grant_to[j] == i && snap[i][j] > best) best = snap[i][j];
        end
        if (best < 0) continue;
        for (int k = 0; k < 16; k++) begin
          pick = (accept_pointer[i][best] + k) % 16;
          if (grant_to[pick] == i && snap[i][pick] == best) begin
            input_busy[i] = 1'b1;
            output_busy[pick] = 1'b1;
            expect_valid[pick] = 1'b1;
            expect_input[4*pick +: 4] = 4'(i);
            expect_class[3*pick +: 3] = 3'(best);
            expect_first[pick] = round == 0;
            break;
          end
        end
      end
    end
  endtask

  // A move of (input, class) by output j. Outputs are taken in rising order and
  // an entry written once in a vote keeps the lowest output.
  task automatic reference_move(logic [15:0] move, logic [63:0] inputs, logic [47:0] classes);
    bit written [16][8];
    int i;
    int c;
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 8; y++) begin
        written[x][y] = 1'b0;
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (!move[j]) continue;
      i = int'(inputs[4*j +: 4]);
      c = int'(classes[3*j +: 3]);
      grant_pointer[j][c] = (i + 1) % 16;
      if (written[i][c]) begin
        repeated_moves++;
      end else begin
        accept_pointer[i][c] = (j + 1) % 16;
        written[i][c] = 1'b1;
      end
    end
  endtask

  task automatic reference_reset();
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        for (int c = 0; c < 8; c++) begin
          status[i][j][c] = 1'b0;
        end
      end
      for (int c = 0; c < 8; c++) begin
        grant_pointer[i][c] = 0;
        accept_pointer[i][c] = 0;
      end
    end
    done_due = -1;
    held_valid = '0;
    held_input = '0;
    held_class = '0;
    held_first = '0;
    held_query_valid = '0;
    held_query_class = '0;
    query_due[0] = -1;
    query_due[1] = -1;
    run_start = -100;
    last_move = -100;
  endtask

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Outputs seen in this cycle
  task automatic check_outputs();
    bit quiet;
    if (cycle == done_due) begin
      check(loc_done === 1'b1, "loc_done missing");
      check(loc_valid === expect_valid && loc_input === expect_input &&
            loc_class === expect_class && loc_first === expect_first,
            $sformatf("schedule valid %h/%h input %h/%h class %h/%h first %h/%h",
                      loc_valid, expect_valid, loc_input, expect_input,
                      loc_class, expect_class, loc_first, expect_first));
      held_valid = loc_valid;
      held_input = loc_input;
      held_class = loc_class;
      held_first = loc_first;
      schedules++;
      matched += $countones(expect_valid);
      if ($countones(expect_valid) < 8) sparse++;
    end else begin
      quiet = loc_done === 1'b0 && loc_valid === held_valid && loc_input === held_input &&
              loc_class === held_class && loc_first === held_first;
      if (!quiet) check(1'b0, "local schedule changed without loc_done");
    end

    for (int k = 0; k < 2; k++) begin
      if (query_due[k] == cycle) begin
        check(vote_class_valid === query_valid_due[k] && vote_class === query_class_due[k],
              $sformatf("vote_class %h/%h valid %h/%h", vote_class, query_class_due[k],
                        vote_class_valid, query_valid_due[k]));
        held_query_valid = query_valid_due[k];
        held_query_class = query_class_due[k];
        query_due[k] = -1;
      end
    end
    if (vote_class_valid !== held_query_valid || vote_class !== held_query_class) begin
      check(1'b0, "vote_class changed without a query");
    end
    if (scan_out !== 6'd0) check(1'b0, "scan_out not low");
  endtask

  // Inputs for this cycle. Updates reach the reference before a start or a
  // query of the same cycle, and moves after it.
  task automatic drive_inputs(bit allow_start);
    int  i;
    int  j;
    int  c;
    int  slot;
    bit  duplicate;

    // Status updates, one per bank at most
    for (int b = 0; b < 8; b++) begin
      st_valid[b] = ($urandom_range(99) < 45);
      i = 2 * b + int'($urandom_range(1));
      j = int'($urandom_range(15));
      c = ($urandom_range(3) == 0) ? NCLASS - 1 : int'($urandom_range(NCLASS - 1));
      st_set[b] = ($urandom_range(99) < set_percent);
      st_addr[8*b +: 8] = {1'(i), 4'(j), 3'(c)};
      if (st_valid[b]) status[i][j][c] = st_set[b];
    end

    // Snapshot and match
    loc_start = 1'b0;
    if (allow_start && cycle >= next_start && cycle > last_move) begin
      loc_start = 1'b1;
      reference_match();
      done_due = cycle + 10;
      run_start = cycle;
      next_start = cycle + 10 + int'($urandom_range(20));
      if ($urandom_range(3) == 0) next_start = cycle + 10;
    end

    // Repair classes
    vote_query = force_query || $urandom_range(99) < 30;
    force_query = 1'b0;
    for (int k = 0; k < 16; k++) begin
      vote_query_input[4*k +: 4] = 4'($urandom_range(15));
    end
    if (vote_query) begin
      slot = (query_due[0] < 0) ? 0 : 1;
      query_due[slot] = cycle + 2;
      for (int k = 0; k < 16; k++) begin
        c = highest_class(int'(vote_query_input[4*k +: 4]), k);
        query_valid_due[slot][k] = c >= 0;
        query_class_due[slot][3*k +: 3] = (c >= 0) ? 3'(c) : 3'd0;
      end
    end

    // Pointer moves, only outside a match and not with a start
    vote_move_valid = 1'b0;
    vote_move = 16'($urandom);
    vote_move_input = {$urandom, $urandom};
    vote_move_class = {16'($urandom), $urandom};
    if (!loc_start && cycle >= run_start + 10 && cycle >= last_move + 4 && $urandom_range(99) < MOVE_PERCENT) begin
      vote_move_valid = 1'b1;
      last_move = cycle;
      if ($urandom_range(1) == 0) begin
        // As the voter would: the first-iteration accepts of the last schedule
        vote_move = held_first;
        vote_move_input = held_input;
        vote_move_class = held_class;
        for (int k = 0; k < 16; k++) begin
          if (!held_first[k] && $urandom_range(7) == 0) begin
            vote_move[k] = 1'b1;
            vote_move_input[4*k +: 4] = 4'($urandom_range(15));
            vote_move_class[3*k +: 3] = 3'($urandom_range(NCLASS - 1));
          end
        end
      end else begin
        // Repairs that name one input and class from up to three outputs
        for (int k = 0; k < 16; k++) begin
          vote_move_class[3*k +: 3] = 3'($urandom_range(NCLASS - 1));
        end
        for (int k = 0; k < 16; k++) begin
          duplicate = k > 0 && $urandom_range(3) == 0;
          if (duplicate) begin
            vote_move_input[4*k +: 4] = vote_move_input[4*(k-1) +: 4];
            vote_move_class[3*k +: 3] = vote_move_class[3*(k-1) +: 3];
          end
        end
        for (int k = 0; k < 16; k++) begin
          int named;
          named = 0;
          for (int m = 0; m < k; m++) begin
            if (vote_move[m] && vote_move_input[4*m +: 4] == vote_move_input[4*k +: 4]) named++;
          end
          if (named >= 3) vote_move[k] = 1'b0;
        end
      end
      reference_move(vote_move, vote_move_input, vote_move_class);
    end
  endtask

  task automatic idle_inputs();
    st_valid = '0;
    loc_start = 1'b0;
    vote_query = 1'b0;
    vote_move_valid = 1'b0;
  endtask

  // Reset in mid-traffic for the minimum length of 100 ns. Outputs must
  // read zero throughout, and the first cycle after the release carries a
  // start and a query.
  task automatic mid_reset();
    realtime asserted;
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    asserted = $realtime;
    idle_inputs();
    reference_reset();
    resets++;
    while ($realtime - asserted < 100.0) begin
      @(negedge clk);
      cycle++;
      check(loc_done === 1'b0 && loc_valid === '0 && loc_input === '0 && loc_class === '0 &&
            loc_first === '0 && vote_class_valid === '0 && vote_class === '0,
            "outputs not at their reset values");
    end
    rst_n = 1'b1;
    next_start = cycle;
    force_query = 1'b1;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    schedules = 0;
    matched = 0;
    sparse = 0;
    repeated_moves = 0;
    resets = 0;
    force_query = 1'b0;
    cycle = 0;
    next_start = 8;
    set_percent = 70;
    reference_reset();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Fill, hold and drain the matrix in turn
      case ((cycle / 2000) % 4)
        0: set_percent = 60;
        1: set_percent = 20;
        2: set_percent = 5;
        default: set_percent = 0;
      endcase

      if (cycle % 2100 == 2099) begin
        mid_reset();
        check_outputs();
      end
      drive_inputs(1'b1);
    end

    @(negedge clk);
    idle_inputs();
    repeat (12) @(negedge clk);

    $display("%0d schedules (%0d with fewer than 8 matches), %0d matches, %0d moves overridden, %0d resets",
             schedules, sparse, matched, repeated_moves, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "katun_match unit test failed");
    $finish;
  end

endmodule
