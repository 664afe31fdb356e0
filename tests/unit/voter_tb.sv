// Unit testbench of the voter, checked against a reference of the vote and repair rules
`timescale 1ns / 1ps

module voter_tb;

  localparam real CLK_PERIOD = 7.2727;
  localparam int MAX_SLOTS = 64;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int NONE = -1;

  // Clock, reset and cycle count

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  // Ports

  logic        loc_done = 1'b0;
  logic [15:0] loc_valid = '0;
  logic [63:0] loc_input = '0;
  logic [47:0] loc_class = '0;
  logic [15:0] loc_first = '0;
  logic        vote = 1'b0;
  logic        counting = 1'b0;
  logic        pa_done = 1'b0;
  logic        pa_ok = 1'b0;
  logic [81:0] pa_word = '0;
  logic        pb_done = 1'b0;
  logic        pb_ok = 1'b0;
  logic [81:0] pb_word = '0;
  logic        pa_rst_n = 1'b1;
  logic        pb_rst_n = 1'b1;
  logic [15:0] vote_class_valid = '0;
  logic [47:0] vote_class = '0;
  logic [7:0]  op_full = '0;
  logic [7:0]  ops_idle;
  wire         all_ready;
  wire         busy;
  wire         gone_flag;
  wire         vote_query;
  wire  [63:0] vote_query_input;
  wire         vote_move_valid;
  wire  [15:0] vote_move;
  wire  [63:0] vote_move_input;
  wire  [47:0] vote_move_class;
  wire  [7:0]  op_valid;
  wire  [63:0] op_addr;
  wire  [23:0] op_kind;
  wire         cfg_load;
  wire  [81:0] cfg_word;
  wire         peer_a_valid;
  wire         peer_b_valid;
  wire  [4:0]  ev_mismatch;
  wire  [4:0]  ev_no_majority;
  wire  [4:0]  ev_repairs;
  wire         ev_no_peer;
  wire         ev_peer_a_missing;
  wire         ev_peer_b_missing;
  wire         ev_slots;

  voter dut (.*);

  // Checks

  string test_name = "";

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %s, cycle %0d: %s", test_name, cycle, what);
      end
    end
  endfunction

  task automatic goto(int n);
    while (cycle < n) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Slot descriptions

  // A peer frame is placed by the number of cycles from its done to the vote,
  // and NONE leaves it out.
  int          slot_start[MAX_SLOTS];
  bit          slot_votes[MAX_SLOTS];
  int          slot_loc_at[MAX_SLOTS];
  bit          slot_counting[MAX_SLOTS];
  bit          loc_counting[MAX_SLOTS];
  bit   [15:0] own_valid[MAX_SLOTS];
  bit   [3:0]  own_input[MAX_SLOTS][16];
  bit   [2:0]  own_class[MAX_SLOTS][16];
  bit   [15:0] own_first[MAX_SLOTS];
  int          pa_offset[MAX_SLOTS];
  int          pb_offset[MAX_SLOTS];
  bit          pa_good[MAX_SLOTS];
  bit          pb_good[MAX_SLOTS];
  bit   [81:0] pa_frame[MAX_SLOTS];
  bit   [81:0] pb_frame[MAX_SLOTS];
  int          pa_reset_offset[MAX_SLOTS];
  int          pb_reset_offset[MAX_SLOTS];

  // Bench-side status of the matcher: highest class with its bit set
  bit   [7:0]  status_table[16][16];
  bit          backpressure = 1'b0;
  int          full_percent = 50;
  int          stall_from = NONE;
  int          stall_until = NONE;

  // Request bursts: a bank in burst_bank serves an increment in every cycle
  // from burst_from to burst_until, so the operations it holds wait. A
  // bank's operations issue in order, one a cycle, and each shows to a query
  // sampled five cycles after it issues. ops_idle rises one cycle before the
  // last one shows, as the bank's does.
  bit   [7:0]  burst_bank = '0;
  int          burst_from = NONE;
  int          burst_until = NONE;
  int          bank_free_at[8];
  int          bank_last_due[8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ops_idle[b] = !op_valid[b] && bank_last_due[b] <= cycle + 3;
    end
  end

  function automatic bit [81:0] own_word(int k, bit [1:0] flags);
    bit [81:0] word;
    word = '0;
    for (int j = 0; j < 16; j++) begin
      if (own_valid[k][j]) begin
        word[5*j +: 5] = {1'b1, own_input[k][j]};
      end
    end
    word[81:80] = flags;
    return word;
  endfunction

  function automatic void random_schedule(int k, int percent);
    int order[16];
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    for (int i = 15; i > 0; i--) begin
      int pick;
      int swap;
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    own_valid[k] = '0;
    own_first[k] = '0;
    for (int j = 0; j < 16; j++) begin
      own_valid[k][j] = $urandom_range(99, 0) < percent;
      own_input[k][j] = 4'(order[j]);
      own_class[k][j] = 3'($urandom_range(7, 0));
      own_first[k][j] = $urandom_range(1, 0) == 1;
    end
  endfunction

  // Change the entry of output j to another value
  function automatic bit [81:0] alter(bit [81:0] word, int j);
    bit [4:0] entry;
    bit [4:0] changed;
    entry = word[5*j +: 5];
    changed = entry;
    while (changed == entry) begin
      changed = 5'($urandom_range(31, 0));
      if (!changed[4]) begin
        changed = 5'd0;
      end
    end
    word[5*j +: 5] = changed;
    return word;
  endfunction

  function automatic int highest_class(int i, int j);
    for (int c = 7; c >= 0; c--) begin
      if (status_table[i][j][c]) begin
        return c;
      end
    end
    return NONE;
  endfunction

  // Counts for the directed repair cases
  // With tracking on, every operation that a bank takes changes the bank-side
  // count, and its status bit follows six cycles later, when a query can
  // first see it. The reference keeps its own counts in operation order.
  bit          track = 1'b0;
  int          bank_count[16][16][8];
  int          ref_count[16][16][8];

  typedef struct {
    int due;
    int i;
    int j;
    int c;
    bit set;
  } status_update_t;

  status_update_t status_updates[$];

  function automatic int apply_kind(int count, int kind);
    if (kind == 0 || (kind == 2 && count > 0)) begin
      return count - 1;
    end
    return kind == 1 ? count + 1 : count;
  endfunction

  function automatic void set_count(int i, int j, int c, int value);
    bank_count[i][j][c] = value;
    ref_count[i][j][c] = value;
    status_table[i][j][c] = value > 0;
  endfunction

  function automatic int ref_highest(int i, int j);
    if (!track) begin
      return highest_class(i, j);
    end
    for (int c = 7; c >= 0; c--) begin
      if (ref_count[i][j][c] > 0) begin
        return c;
      end
    end
    return NONE;
  endfunction

  // Reference model

  int          exp_ops[3][8][256];
  int          obs_ops[3][8][256];
  bit          loc_seen[MAX_SLOTS];
  bit          vote_seen[MAX_SLOTS];
  bit          released[MAX_SLOTS];
  int          loc_cycle[MAX_SLOTS];
  int          vote_cycle[MAX_SLOTS];
  bit   [15:0] mark[MAX_SLOTS];
  bit   [15:0] eff_valid[MAX_SLOTS];
  bit   [3:0]  eff_input[MAX_SLOTS][16];
  bit   [15:0] differ[MAX_SLOTS];
  int          pa_last = NONE;
  int          pb_last = NONE;
  bit          pa_last_ok = 1'b0;
  bit          pb_last_ok = 1'b0;
  bit   [81:0] pa_last_word = '0;
  bit   [81:0] pb_last_word = '0;
  bit          hold_active = 1'b0;
  int          hold_from = 0;
  int          floor_ops = 0;
  int          waiting_ops = 0;
  int          undo_ops = 0;
  int          marked_agree = 0;
  int          expected_total = 0;
  int          draining_votes = 0;
  int          observed_total = 0;

  // Two live copies: votes without each peer, whether a peer was gone after
  // each vote, and flag 0 of each own grant frame as the voter took it. The
  // tally of adopted votes counts only those on differing vectors.
  int          absent_a = 4;
  int          absent_b = 4;
  bit          gone_after[MAX_SLOTS];
  bit          own_flag[MAX_SLOTS];
  int          pair_votes = 0;
  int          adopt_votes = 0;

  // Outputs that each copy lost at the last vote, the voted vector of that
  // vote, and the differing two-copy votes that a suspect vector decided
  // against the comparison
  bit   [15:0] own_lost = '0;
  bit   [15:0] pa_lost = '0;
  bit   [15:0] pb_lost = '0;
  bit   [79:0] last_voted = '0;
  int          overruled_votes = 0;

  // Voted vector as seen on cfg_word, by slot
  bit   [79:0] cfg_seen[MAX_SLOTS];

  // Start-up: peers present at the last vote, votes since that set changed,
  // and the votes with all_ready
  bit   [1:0]  present_before = '0;
  int          steady = 0;
  int          ready_votes = 0;
  int          first_ready = NONE;

  typedef struct {
    int        slot;
    int        due;
    bit [81:0] word;
    bit        ready;
    bit        a_valid;
    bit        b_valid;
  } cfg_expect_t;

  typedef struct {
    int       due;
    bit [4:0] mismatch;
    bit [4:0] no_majority;
    bit [4:0] repairs;
    bit       no_peer;
    bit       a_missing;
    bit       b_missing;
  } event_expect_t;

  typedef struct {
    int         earliest;
    int         latest;
    bit [15:0]  mask;
    bit [63:0]  inputs;
    bit [47:0]  classes;
  } move_expect_t;

  cfg_expect_t   cfg_queue[$];
  event_expect_t event_queue[$];
  move_expect_t  move_queue[$];

  function automatic bit [4:0] own_key(int k, int j);
    return own_valid[k][j] ? {1'b1, own_input[k][j]} : 5'd0;
  endfunction

  function automatic bit [4:0] peer_key(bit [81:0] word, int j);
    return word[5*j+4] ? word[5*j +: 5] : 5'd0;
  endfunction

  function automatic bit [79:0] own_vector(int k);
    bit [79:0] vector;
    for (int j = 0; j < 16; j++) begin
      vector[5*j +: 5] = own_key(k, j);
    end
    return vector;
  endfunction

  function automatic bit [79:0] peer_vector(bit [81:0] word);
    bit [79:0] vector;
    for (int j = 0; j < 16; j++) begin
      vector[5*j +: 5] = peer_key(word, j);
    end
    return vector;
  endfunction

  function automatic int connections(bit [79:0] vector);
    int total;
    total = 0;
    for (int j = 0; j < 16; j++) begin
      total += int'(vector[5*j+4]);
    end
    return total;
  endfunction

  // The rule takes the vector with more connections, then the lower one.
  function automatic bit preferred(bit [79:0] peer, bit [79:0] own);
    if (connections(peer) != connections(own)) begin
      return connections(peer) > connections(own);
    end
    return peer < own;
  endfunction

  // A vector is suspect where it offers the last voted entry again at an
  // output that its copy lost at that vote.
  function automatic bit suspect(bit [79:0] vector, bit [15:0] lost);
    for (int j = 0; j < 16; j++) begin
      if (lost[j] && vector[5*j +: 5] == last_voted[5*j +: 5]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flag 0 of the grant frame of slot k reports a gone peer as of vote k-2.
  function automatic bit expected_gone(int k);
    return k < 2 ? 1'b1 : gone_after[k-2];
  endfunction

  function automatic void add_op(int kind, bit [3:0] input_port, int j, bit [2:0] class_number);
    exp_ops[kind][input_port[3:1]][{input_port[0], 4'(j), class_number}]++;
    expected_total++;
    ref_count[input_port][j][class_number] = apply_kind(ref_count[input_port][j][class_number], kind);
  endfunction

  function automatic bit taken_elsewhere(int k, int j);
    for (int m = 0; m < 16; m++) begin
      if (m != j && differ[k][m] && own_valid[k][m] && own_first[k][m] && own_input[k][m] == eff_input[k][j]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void ref_release(int k, int release_cycle);
    move_expect_t move;
    move.earliest = release_cycle + 1;
    move.latest = release_cycle + (mark[k] != '0 ? 60 : 10);
    move.mask = '0;
    move.inputs = '0;
    move.classes = '0;
    mark[k+1] = '0;
    for (int j = 0; j < 16; j++) begin
      bit repair;
      bit [4:0] own;
      own = own_key(k, j);
      repair = differ[k][j] || mark[k][j];

      // A confirmed entry moves its own pointers, marked or not
      if (!differ[k][j] && own_valid[k][j] && own_first[k][j]) begin
        move.mask[j] = 1'b1;
        move.inputs[4*j +: 4] = own_input[k][j];
        move.classes[3*j +: 3] = own_class[k][j];
      end
      if (repair) begin
        if (mark[k][j] && !differ[k][j]) begin
          marked_agree++;
        end

        // A marked entry was undone at the loc_done after its marking
        if (own_valid[k][j] && !mark[k][j]) begin
          add_op(1, own_input[k][j], j, own_class[k][j]);
          undo_ops++;
        end
        if (eff_valid[k][j]) begin
          if (own_valid[k+1][j] && own_input[k+1][j] == eff_input[k][j]) begin
            add_op(0, eff_input[k][j], j, own_class[k+1][j]);
            mark[k+1][j] = 1'b1;
            if (differ[k][j] && (own_first[k][j] || taken_elsewhere(k, j))) begin
              move.mask[j] = 1'b1;
              move.inputs[4*j +: 4] = eff_input[k][j];
              move.classes[3*j +: 3] = own_class[k+1][j];
            end
            waiting_ops++;
          end else if (ref_highest(eff_input[k][j], j) != NONE) begin
            int floor_class;
            floor_class = ref_highest(eff_input[k][j], j);
            add_op(2, eff_input[k][j], j, 3'(floor_class));

            // A replaced entry moves the pointers where it was a first-iteration
            // accept, or where the voted input went to another replaced output
            // in the own first iteration
            if (differ[k][j] && (own_first[k][j] || taken_elsewhere(k, j))) begin
              move.mask[j] = 1'b1;
              move.inputs[4*j +: 4] = eff_input[k][j];
              move.classes[3*j +: 3] = 3'(floor_class);
            end
            floor_ops++;
          end
        end
      end
    end
    move_queue.push_back(move);
    released[k] = 1'b1;
  endfunction

  function automatic void ref_loc_done(int k, int sample);
    loc_seen[k] = 1'b1;
    loc_cycle[k] = sample;
    for (int j = 0; j < 16; j++) begin
      if (own_valid[k][j]) begin
        add_op(0, own_input[k][j], j, own_class[k][j]);
      end
    end
    if (k > 0) begin
      for (int j = 0; j < 16; j++) begin
        if (mark[k-1][j] && own_valid[k-1][j]) begin
          add_op(1, own_input[k-1][j], j, own_class[k-1][j]);
          undo_ops++;
        end
      end
    end
    hold_active = 1'b0;
    if (k > 0 && vote_seen[k-1] && !released[k-1]) begin
      ref_release(k - 1, sample);
    end
  endfunction

  function automatic void ref_vote(int k, int sample);
    bit a_live;
    bit b_live;
    bit pair_a;
    bit pair_b;
    bit a_preferred;
    bit b_preferred;
    bit adopt_a;
    bit adopt_b;
    bit own_suspect;
    bit a_suspect;
    bit b_suspect;
    bit differs;
    bit [1:0] present_now;
    int steady_next;
    bit [79:0] voted;
    int mismatches;
    int no_majority;
    int repairs;
    cfg_expect_t cfg;
    event_expect_t events;

    a_live = pa_last != NONE && pa_last_ok && sample - pa_last >= 1 && sample - pa_last <= 12;
    b_live = pb_last != NONE && pb_last_ok && sample - pb_last >= 1 && sample - pb_last <= 12;
    pair_a = a_live && !b_live && own_flag[k] && pa_last_word[80];
    pair_b = b_live && !a_live && own_flag[k] && pb_last_word[80];
    a_preferred = preferred(peer_vector(pa_last_word), own_vector(k));
    b_preferred = preferred(peer_vector(pb_last_word), own_vector(k));
    own_suspect = suspect(own_vector(k), own_lost);
    a_suspect = suspect(peer_vector(pa_last_word), pa_lost);
    b_suspect = suspect(peer_vector(pb_last_word), pb_lost);
    adopt_a = pair_a && (own_suspect != a_suspect ? own_suspect : a_preferred);
    adopt_b = pair_b && (own_suspect != b_suspect ? own_suspect : b_preferred);
    differs = (pair_a && peer_vector(pa_last_word) != own_vector(k)) || (pair_b && peer_vector(pb_last_word) != own_vector(k));
    pair_votes += int'(pair_a || pair_b);
    adopt_votes += int'(differs && (adopt_a || adopt_b));
    overruled_votes += int'(differs && (adopt_a || adopt_b) != (pair_a ? a_preferred : b_preferred));
    mismatches = 0;
    no_majority = 0;
    repairs = 0;
    for (int j = 0; j < 16; j++) begin
      bit [4:0] own;
      bit [4:0] a;
      bit [4:0] b;
      bit [4:0] result;
      bit [4:0] effective;
      own = own_key(k, j);
      a = peer_key(pa_last_word, j);
      b = peer_key(pb_last_word, j);
      result = own;
      if (a_live && b_live) begin
        if (a == b) begin
          result = a;
        end else if (own == a || own == b) begin
          result = own;
        end else begin
          result = 5'd0;
          no_majority++;
        end
      end else if (a_live || b_live) begin
        if (own != (a_live ? a : b)) begin
          no_majority++;
          if (adopt_a || adopt_b) begin
            result = a_live ? a : b;
          end else if (!pair_a && !pair_b) begin
            result = 5'd0;
          end
        end
      end
      if (a_live && b_live && a == b) begin
        effective = a;
      end else if (adopt_a) begin
        effective = a;
      end else if (adopt_b) begin
        effective = b;
      end else begin
        effective = own;
      end
      voted[5*j +: 5] = result;
      own_lost[j] = result[4] && own != result;
      pa_lost[j] = a_live && result[4] && a != result;
      pb_lost[j] = b_live && result[4] && b != result;
      mismatches += int'(result != own);
      repairs += int'(effective != own);
      eff_valid[k][j] = effective[4];
      eff_input[k][j] = effective[3:0];
      differ[k][j] = effective != own;
    end

    last_voted = voted;
    cfg.slot = k;
    cfg.due = sample + 1;
    cfg.word = {!a_live && !b_live, slot_counting[k], voted};
    present_now = {b_live || absent_b < 3, a_live || absent_a < 3};
    steady_next = present_now != present_before ? 1 : (steady == 8 ? 8 : steady + 1);
    present_before = present_now;
    steady = steady_next;
    cfg.ready = (!a_live || pa_last_word[80] || pa_last_word[81]) && (!b_live || pb_last_word[80] || pb_last_word[81])
                && ((a_live && b_live) || steady_next == 8);
    if (cfg.ready) begin
      ready_votes++;
      if (first_ready == NONE) begin
        first_ready = k;
      end
    end
    cfg.a_valid = a_live;
    cfg.b_valid = b_live;
    cfg_queue.push_back(cfg);

    if (a_live) begin
      absent_a = 0;
    end else if (absent_a < 4) begin
      absent_a++;
    end
    if (b_live) begin
      absent_b = 0;
    end else if (absent_b < 4) begin
      absent_b++;
    end
    gone_after[k] = absent_a == 4 || absent_b == 4;

    events.due = sample + 2;
    events.mismatch = 5'(mismatches);
    events.no_majority = 5'(no_majority);
    events.repairs = 5'(repairs);
    events.no_peer = !a_live && !b_live;
    events.a_missing = !a_live;
    events.b_missing = !b_live;
    event_queue.push_back(events);

    check(loc_seen[k], "bench setup: loc_done after its own vote");
    vote_seen[k] = 1'b1;
    vote_cycle[k] = sample;
    if (observed_total < expected_total) begin
      draining_votes++;
    end
    if (loc_seen[k+1]) begin
      ref_release(k, sample > loc_cycle[k+1] ? sample : loc_cycle[k+1]);
    end else begin
      hold_active = 1'b1;
      hold_from = sample + 1;
    end
  endfunction

  // Matcher stand-in, bank model and monitors

  int          query_answer_at = NONE;
  bit   [63:0] query_inputs = '0;
  bit          prev_valid[8];
  bit          prev_full[8];
  bit   [7:0]  prev_addr[8];
  bit   [2:0]  prev_kind[8];
  int          queries = 0;
  int          delayed_starts = 0;
  int          last_vote = 0;
  int          query_lag_max = 0;

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    cycle = cycle + 1;
    // Updates of one bank come in order, and banks never share an address.
    for (int n = 0; n < status_updates.size(); n++) begin
      if (status_updates[n].due <= cycle) begin
        status_table[status_updates[n].i][status_updates[n].j][status_updates[n].c] = status_updates[n].set;
        status_updates.delete(n);
        n--;
      end
    end
    if (trace && rst_n) begin
      $display("%0d %s: loc_done %b vote %b busy %b query %b move %b op_valid %b op_full %b", cycle, test_name, loc_done, vote, busy, vote_query, vote_move_valid, op_valid, op_full);
    end

    // The answer is on vote_class two cycles after the query, junk otherwise.
    if (cycle == query_answer_at) begin
      for (int j = 0; j < 16; j++) begin
        int c;
        c = highest_class(query_inputs[4*j +: 4], j);
        vote_class_valid[j] <= c != NONE;
        vote_class[3*j +: 3] <= c == NONE ? 3'($urandom_range(7, 0)) : 3'(c);
      end
    end else begin
      vote_class_valid <= 16'($urandom);
      vote_class <= {16'($urandom), 32'($urandom)};
    end
    if (rst_n && vote_query) begin
      query_answer_at = cycle + 1;
      query_inputs = vote_query_input;
      queries++;
      if (cycle - last_vote > query_lag_max) begin
        query_lag_max = cycle - last_vote;
      end
    end
    if (rst_n && vote) begin
      last_vote = cycle;
    end

    // Nothing is handed over while a vote waits for its release. Operations
    // of the previous release may still drain under backpressure.
    if (rst_n && hold_active && cycle >= hold_from) begin
      check(observed_total <= expected_total, "bank operation before the release");
      check(!vote_move_valid || move_queue.size() != 0, "pointer move before the release");
      check(!busy || observed_total != expected_total, "busy while waiting for the release");
    end

    // Bank queues
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        bit [7:0] addr;
        bit [2:0] kind;
        int issue;
        addr = op_addr[8*b +: 8];
        kind = op_kind[3*b +: 3];
        if (prev_valid[b] && prev_full[b]) begin
          check(op_valid[b] && addr == prev_addr[b] && kind == prev_kind[b], $sformatf("bank %0d dropped or changed an operation held by op_full", b));
        end
        if (op_valid[b]) begin
          check(kind <= 3'd2, $sformatf("bank %0d operation kind %0d", b, kind));
        end
        if (op_valid[b] && !op_full[b] && kind <= 3'd2) begin
          obs_ops[kind][b][addr]++;
          observed_total++;
          issue = cycle + 1 > bank_free_at[b] ? cycle + 1 : bank_free_at[b];
          while (burst_bank[b] && issue >= burst_from && issue < burst_until) begin
            issue++;
          end
          bank_free_at[b] = issue + 1;
          bank_last_due[b] = issue + 5;
          if (track) begin
            status_update_t update;
            update.due = issue + 5;
            update.i = {b[2:0], addr[7]};
            update.j = addr[6:3];
            update.c = addr[2:0];
            bank_count[update.i][update.j][update.c] = apply_kind(bank_count[update.i][update.j][update.c], kind);
            update.set = bank_count[update.i][update.j][update.c] > 0;
            status_updates.push_back(update);
          end
        end
        prev_valid[b] = op_valid[b];
        prev_full[b] = op_full[b];
        prev_addr[b] = addr;
        prev_kind[b] = kind;
      end
    end
    for (int b = 0; b < 8; b++) begin
      op_full[b] <= (backpressure && $urandom_range(99, 0) < full_percent) || (cycle >= stall_from && cycle < stall_until);
    end

    // Configuration word
    if (rst_n && cfg_load) begin
      if (cfg_queue.size() == 0) begin
        check(1'b0, "cfg_load without a vote");
      end else begin
        cfg_expect_t cfg;
        cfg = cfg_queue.pop_front();
        check(cycle == cfg.due, $sformatf("cfg_load in cycle %0d, expected %0d", cycle, cfg.due));
        check(cfg_word == cfg.word, $sformatf("cfg_word %h, expected %h", cfg_word, cfg.word));
        cfg_seen[cfg.slot] = cfg_word[79:0];
        check(all_ready == cfg.ready, "all_ready");
        check(peer_a_valid == cfg.a_valid && peer_b_valid == cfg.b_valid, "peer valid status");
      end
    end else if (rst_n) begin
      check(!all_ready, "all_ready without cfg_load");
    end

    // Event counts
    if (rst_n) begin
      event_expect_t events;
      events = '{due: 0, mismatch: 0, no_majority: 0, repairs: 0, no_peer: 0, a_missing: 0, b_missing: 0};
      if (event_queue.size() > 0 && event_queue[0].due == cycle) begin
        events = event_queue.pop_front();
      end
      check(ev_slots == (events.due != 0), "ev_slots");
      check(ev_mismatch == events.mismatch, $sformatf("ev_mismatch %0d, expected %0d", ev_mismatch, events.mismatch));
      check(ev_no_majority == events.no_majority, $sformatf("ev_no_majority %0d, expected %0d", ev_no_majority, events.no_majority));
      check(ev_repairs == events.repairs, $sformatf("ev_repairs %0d, expected %0d", ev_repairs, events.repairs));
      check(ev_no_peer == events.no_peer, "ev_no_peer");
      check(ev_peer_a_missing == events.a_missing && ev_peer_b_missing == events.b_missing, "ev_peer_x_missing");
    end

    // Pointer moves
    if (rst_n && vote_move_valid) begin
      if (move_queue.size() == 0) begin
        check(1'b0, "pointer move without a release");
      end else begin
        move_expect_t move;
        move = move_queue.pop_front();
        check(cycle >= move.earliest && cycle <= move.latest, $sformatf("pointer moves in cycle %0d, expected %0d to %0d", cycle, move.earliest, move.latest));
        check(vote_move == move.mask, $sformatf("vote_move %h, expected %h", vote_move, move.mask));
        for (int j = 0; j < 16; j++) begin
          if (move.mask[j]) begin
            check(vote_move_input[4*j +: 4] == move.inputs[4*j +: 4] && vote_move_class[3*j +: 3] == move.classes[3*j +: 3], $sformatf("move of output %0d", j));
          end
        end
      end
    end
  end

  // Slot driver

  // One process drives every slot, cycle by cycle. loc_start is modelled at
  // start + 4 or once busy is low, loc_done follows it by 10 cycles, and the
  // vote comes at start + 54. busy includes loc_done, so no loc_start comes in
  // the cycle of a loc_done. Each pulse is driven in the cycle before the edge
  // that samples it.
  task automatic drive_slots(int count, int stop_at);
    int  loc_at[MAX_SLOTS];
    int  loc_slot;
    bit  finished;

    for (int k = 0; k <= count; k++) begin
      loc_at[k] = slot_loc_at[k];
    end
    loc_slot = NONE;
    finished = 1'b0;
    while (stop_at == NONE ? !finished : cycle < stop_at) begin
      int next;
      next = cycle + 1;
      pa_rst_n = 1'b1;
      pb_rst_n = 1'b1;
      loc_done = 1'b0;
      vote = 1'b0;
      counting = 1'b0;
      pa_done = 1'b0;
      pa_ok = 1'b0;
      pb_done = 1'b0;
      pb_ok = 1'b0;
      loc_valid = 16'($urandom);
      loc_input = {32'($urandom), 32'($urandom)};
      loc_class = {16'($urandom), 32'($urandom)};
      loc_first = 16'($urandom);
      loc_slot = NONE;
      finished = 1'b1;

      for (int k = 0; k <= count; k++) begin
        int vote_at;
        vote_at = slot_start[k] + 54;

        if (loc_at[k] == NONE && cycle >= slot_start[k] + 3 && (k == 0 || loc_at[k-1] != NONE)) begin
          if (!busy && !loc_done) begin
            loc_at[k] = next + 10;
          end else if (cycle == slot_start[k] + 3) begin
            delayed_starts++;
          end
        end
        if (loc_at[k] == next) begin
          loc_done = 1'b1;
          loc_slot = k;
          loc_valid = own_valid[k];
          loc_first = own_first[k];
          for (int j = 0; j < 16; j++) begin
            loc_input[4*j +: 4] = own_valid[k][j] ? own_input[k][j] : 4'($urandom);
            loc_class[3*j +: 3] = own_class[k][j];
          end
          ref_loc_done(k, next);
        end

        // A peer reset clears the receiver's word and closes its window at once.
        if (slot_votes[k]) begin
          if (pa_reset_offset[k] != NONE && vote_at - pa_reset_offset[k] <= next && vote_at - pa_reset_offset[k] + 2 > next) begin
            pa_rst_n = 1'b0;
            pa_word = '0;
            pa_last = NONE;
          end
          if (pb_reset_offset[k] != NONE && vote_at - pb_reset_offset[k] <= next && vote_at - pb_reset_offset[k] + 2 > next) begin
            pb_rst_n = 1'b0;
            pb_word = '0;
            pb_last = NONE;
          end
          if (pa_offset[k] != NONE && vote_at - pa_offset[k] == next) begin
            pa_done = 1'b1;
            pa_ok = pa_good[k];
            pa_word = pa_frame[k];
            pa_last = next;
            pa_last_ok = pa_good[k];
            pa_last_word = pa_frame[k];
          end
          if (pb_offset[k] != NONE && vote_at - pb_offset[k] == next) begin
            pb_done = 1'b1;
            pb_ok = pb_good[k];
            pb_word = pb_frame[k];
            pb_last = next;
            pb_last_ok = pb_good[k];
            pb_last_word = pb_frame[k];
          end
          if (vote_at == next) begin
            vote = 1'b1;
            counting = slot_counting[k];
            ref_vote(k, next);
          end
        end

        if (loc_at[k] == NONE || loc_at[k] >= next || (slot_votes[k] && vote_at >= next)) begin
          finished = 1'b0;
        end
      end

      // The voter takes the own counting flag at loc_done. A vote in the same
      // cycle drives its own value, and the reference keeps what was driven.
      if (loc_slot != NONE) begin
        if (!vote) begin
          counting = loc_counting[loc_slot];
        end
        check(gone_flag == expected_gone(loc_slot), $sformatf("gone flag %0d at loc_done of slot %0d", gone_flag, loc_slot));
        own_flag[loc_slot] = !counting || expected_gone(loc_slot);
      end
      goto(next);
    end
  endtask

  // Test sequencing

  task automatic reset_all();
    rst_n = 1'b0;
    pa_rst_n = 1'b0;
    pb_rst_n = 1'b0;
    backpressure = 1'b0;
    stall_from = NONE;
    stall_until = NONE;
    burst_bank = '0;
    burst_from = NONE;
    burst_until = NONE;
    for (int b = 0; b < 8; b++) begin
      bank_free_at[b] = 0;
      bank_last_due[b] = 0;
    end
    hold_active = 1'b0;
    pa_last = NONE;
    pb_last = NONE;
    pa_last_ok = 1'b0;
    pb_last_ok = 1'b0;
    pa_word = '0;
    pb_word = '0;
    cfg_queue.delete();
    event_queue.delete();
    move_queue.delete();
    status_updates.delete();
    track = 1'b0;
    absent_a = 4;
    absent_b = 4;
    own_lost = '0;
    pa_lost = '0;
    pb_lost = '0;
    last_voted = '0;
    present_before = '0;
    steady = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        for (int c = 0; c < 8; c++) begin
          bank_count[i][j][c] = 0;
          ref_count[i][j][c] = 0;
        end
      end
    end
    query_answer_at = NONE;
    for (int k = 0; k < MAX_SLOTS; k++) begin
      loc_seen[k] = 1'b0;
      vote_seen[k] = 1'b0;
      released[k] = 1'b0;
      mark[k] = '0;
      slot_votes[k] = 1'b1;
      slot_loc_at[k] = NONE;
      slot_counting[k] = 1'b0;
      loc_counting[k] = 1'b0;
      own_flag[k] = 1'b0;
      gone_after[k] = 1'b1;
      pa_reset_offset[k] = NONE;
      pb_reset_offset[k] = NONE;
      pa_offset[k] = NONE;
      pb_offset[k] = NONE;
      pa_good[k] = 1'b1;
      pb_good[k] = 1'b1;
      own_valid[k] = '0;
      cfg_seen[k] = '0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 256; a++) begin
          exp_ops[kind][b][a] = 0;
          obs_ops[kind][b][a] = 0;
        end
      end
    end
    expected_total = 0;
    observed_total = 0;
    for (int b = 0; b < 8; b++) begin
      prev_valid[b] = 1'b0;
      prev_full[b] = 1'b0;
    end
    goto(cycle + 3);
    rst_n = 1'b1;
    pa_rst_n = 1'b1;
    pb_rst_n = 1'b1;
  endtask

  // Slots 0 to count - 1 vote. One more slot follows to release the last vote.
  task automatic run_slots(int count, int spacing);
    int base;
    base = cycle + 2;
    for (int k = 0; k <= count; k++) begin
      slot_start[k] = base + k * spacing;
    end
    slot_votes[count] = 1'b0;
    run_slots_placed(count);
  endtask

  task automatic run_slots_placed(int count);
    drive_slots(count, NONE);
    goto(cycle + 40);
    finish_test();
  endtask

  task automatic finish_test();
    int differences;
    differences = 0;
    check(!busy, "busy at the end of the test");
    check(move_queue.size() == 0, $sformatf("%0d releases without pointer moves", move_queue.size()));
    check(cfg_queue.size() == 0, "vote without cfg_load");
    for (int kind = 0; kind < 3; kind++) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 256; a++) begin
          if (exp_ops[kind][b][a] != obs_ops[kind][b][a]) begin
            differences++;
            if (differences <= 6) begin
              $display("  bank %0d address %02h kind %0d: %0d operations, expected %0d", b, a, kind, obs_ops[kind][b][a], exp_ops[kind][b][a]);
            end
          end
        end
      end
    end
    check(differences == 0, $sformatf("bank operations differ at %0d addresses", differences));
  endtask

  // Own vector with the marked outputs changed
  function automatic bit [81:0] peer_from(int k, bit [15:0] changed, bit [1:0] flags);
    bit [81:0] word;
    word = own_word(k, flags);
    for (int j = 0; j < 16; j++) begin
      if (changed[j]) begin
        word = alter(word, j);
      end
    end
    return word;
  endfunction

  function automatic void fill_status(int percent);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        for (int c = 0; c < 8; c++) begin
          status_table[i][j][c] = $urandom_range(99, 0) < percent;
        end
      end
    end
  endfunction

  function automatic void both_peers(int k, bit [15:0] a_changed, bit [15:0] b_changed);
    pa_offset[k] = $urandom_range(12, 1);
    pb_offset[k] = $urandom_range(12, 1);
    pa_frame[k] = peer_from(k, a_changed, 2'b01);
    pb_frame[k] = peer_from(k, b_changed, 2'b01);
  endfunction

  // Both peers carry the same changes, so they outvote the own entry there.
  function automatic void agreeing_peers(int k, bit [15:0] changed);
    both_peers(k, changed, 16'h0000);
    pb_frame[k] = pa_frame[k];
  endfunction

  // Peer A alone, with peer B missing. Both vectors connect the same outputs,
  // and the changed ones name other inputs, so output 15 decides which vector
  // is lower: input 3 against input 9.
  function automatic void partner_only(int k, bit a_lower, bit [15:0] changed, bit [1:0] flags);
    own_valid[k][15] = 1'b1;
    own_input[k][15] = a_lower ? 4'd9 : 4'd3;
    pa_offset[k] = $urandom_range(12, 1);
    pb_offset[k] = NONE;
    pa_frame[k] = own_word(k, flags);
    for (int j = 0; j < 15; j++) begin
      if (changed[j] && own_valid[k][j]) begin
        pa_frame[k][5*j +: 4] = own_input[k][j] + 4'd1;
      end
    end
    pa_frame[k][5*15 +: 5] = {1'b1, a_lower ? 4'd3 : 4'd9};
  endfunction

  // Peer A alone with the own vector
  function automatic void partner_equal(int k, bit [1:0] flags);
    pa_offset[k] = $urandom_range(12, 1);
    pb_offset[k] = NONE;
    pa_frame[k] = own_word(k, flags);
  endfunction

  // Input source off every output of the own schedule of slot k
  function automatic void take_off(int k, int source);
    for (int j = 0; j < 16; j++) begin
      if (own_valid[k][j] && own_input[k][j] == 4'(source)) begin
        own_valid[k][j] = 1'b0;
      end
    end
  endfunction

  function automatic bit [4:0] entry_of(int source);
    return source == NONE ? 5'd0 : {1'b1, 4'(source)};
  endfunction

  // Own entry of output j in slot k, or idle with NONE
  function automatic void set_own(int k, int j, int source);
    own_valid[k][j] = source != NONE;
    own_input[k][j] = 4'(source);
  endfunction

  function automatic void check_voted(int k, int j, int source);
    check(cfg_seen[k][5*j +: 5] == entry_of(source), $sformatf("vote %0d configures %h at output %0d, expected %h", k, cfg_seen[k][5*j +: 5], j, entry_of(source)));
  endfunction

  // Slot 0 loses output 5 to input 9, slot 1 matches (9, 5) at class 3 and
  // vote 1 confirms it, with counts tracked from class3_cells at class 3 and
  // one cell at class 1. Slots 40 cycles apart put each loc_done in the cycle
  // of the previous vote, so the undo is taken only just before the query.
  // With full_next, slot 2 decrements at every other output, so the marked
  // undo meets a full set of local decrements at its loc_done. With burst,
  // bank 4 (inputs 8 and 9) takes sixteen requests back to back from slot 2's
  // pop + 5, as the FIFO hands them over after its stop for the snapshot, so
  // the marked undo waits in the bank past the vote. Slot 3 then follows, so
  // that a release held too long shows as a late loc_start.
  task automatic marked_case(int class3_cells, bit first, int spacing, bit full_next, bit burst = 1'b0);
    int base;
    int slots;
    int held_before;
    start_test($sformatf("marked entry, %0d class-3 cells, %0d-cycle slots%s", class3_cells, spacing,
                         burst ? ", behind a request burst" : ""));
    fill_status(0);
    track = 1'b1;
    set_count(2, 5, 1, 1);
    set_count(9, 5, 3, class3_cells);
    set_count(9, 5, 1, 1);
    slots = burst ? 3 : 2;
    for (int k = 0; k <= slots; k++) begin
      random_schedule(k, 0);
    end
    if (full_next) begin
      random_schedule(2, 100);
      own_valid[2][5] = 1'b0;
    end
    own_valid[0][5] = 1'b1;
    own_input[0][5] = 4'd2;
    own_class[0][5] = 3'd1;
    own_first[0][5] = 1'b1;
    own_valid[1][5] = 1'b1;
    own_input[1][5] = 4'd9;
    own_class[1][5] = 3'd3;
    own_first[1][5] = first;
    both_peers(0, 16'h0000, 16'h0000);
    pa_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    pb_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    both_peers(1, 16'h0000, 16'h0000);
    both_peers(2, 16'h0000, 16'h0000);
    base = cycle + 2;
    if (burst) begin
      burst_bank = 8'h10;
      burst_from = base + 2 * spacing + 5;
      burst_until = burst_from + 16;
    end
    held_before = delayed_starts;
    run_slots(slots, spacing);
    check(waiting_ops == 1 && marked_agree == 1 && floor_ops == 1, "marked case not exercised");
    if (burst) begin
      check(delayed_starts == held_before, $sformatf("%0d loc_start held by busy", delayed_starts - held_before));
      $display("  query %0d cycles after its vote", query_lag_max);
    end
  endtask

  task automatic start_test(string name);
    test_name = name;
    query_lag_max = 0;
    undo_ops = 0;
    floor_ops = 0;
    waiting_ops = 0;
    marked_agree = 0;
    draining_votes = 0;
    pair_votes = 0;
    adopt_votes = 0;
    overruled_votes = 0;
    ready_votes = 0;
    first_ready = NONE;
    reset_all();
  endtask

  initial begin
    int start_cycle;

    // Agreement
    start_test("agreement");
    fill_status(40);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0000, 16'h0000);
      slot_counting[k] = k[0];
    end
    random_schedule(4, 80);
    run_slots(4, 32);
    check(undo_ops == 0 && floor_ops == 0 && delayed_starts == 0, "agreement repaired or held loc_start");

    // One peer wrong
    start_test("one peer wrong");
    fill_status(40);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0000, 16'h0421 << k);
    end
    random_schedule(4, 80);
    run_slots(4, 32);
    check(undo_ops == 0 && floor_ops == 0, "one wrong peer caused a repair");

    // Own entry outvoted
    start_test("own wrong");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      agreeing_peers(k, 16'h8181 >> k);
    end
    random_schedule(4, 80);
    run_slots(4, 32);
    check(undo_ops > 0 && floor_ops > 0, "own-wrong case not exercised");

    // Split views
    // One valid peer that differs gives an idle output, and the own decrement
    // stays. The peers' frames report no gone peer, so the two-copy rule is
    // off even while the own frames still carry the reset's gone flag.
    start_test("split views");
    fill_status(50);
    random_schedule(0, 80);
    both_peers(0, 16'h0000, 16'h0000);
    for (int k = 1; k < 5; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h00f0, 16'h00f0);
      pa_frame[k][80] = 1'b0;
      pb_frame[k][80] = 1'b0;
      if (k[0]) begin
        pb_offset[k] = NONE;
      end else begin
        pa_offset[k] = NONE;
      end
    end
    random_schedule(5, 80);
    run_slots(5, 32);
    check(undo_ops == 0 && floor_ops == 0, "split view caused a repair");

    // No valid peer
    start_test("no peers");
    fill_status(50);
    for (int k = 0; k < 3; k++) begin
      random_schedule(k, 80);
      slot_counting[k] = 1'b1;
    end
    random_schedule(3, 80);
    run_slots(3, 32);

    // Start-up without peers
    // The set of present peers is empty from the reset, so all_ready comes
    // first at vote 7, the eighth.
    start_test("start without peers");
    fill_status(50);
    for (int k = 0; k < 10; k++) begin
      random_schedule(k, 80);
    end
    random_schedule(10, 80);
    run_slots(10, 32);
    check(first_ready == 7 && ready_votes == 3, "start without peers not exercised");

    // Start-up with one peer
    // Peer A appears at vote 5, so the count starts again there and all_ready
    // comes first at vote 12. Peer A misses votes 14 to 17, stays present
    // through the third of them and leaves the set at vote 17.
    start_test("start with one peer");
    fill_status(50);
    for (int k = 0; k < 18; k++) begin
      random_schedule(k, 80);
      if (k >= 5 && k < 14) begin
        pa_offset[k] = $urandom_range(12, 1);
        pa_frame[k] = own_word(k, 2'b01);
      end
    end
    random_schedule(18, 80);
    run_slots(18, 32);
    check(first_ready == 12 && ready_votes == 5, "start with one peer not exercised");

    // Start-up with both peers
    start_test("start with both peers");
    fill_status(50);
    for (int k = 0; k < 3; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0000, 16'h0000);
    end
    random_schedule(3, 80);
    run_slots(3, 32);
    check(first_ready == 0 && ready_votes == 3, "start with both peers not exercised");

    // No majority
    start_test("no majority");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0f0f, 16'h0f0f);
      for (int j = 0; j < 16; j++) begin
        if (j[0] == 1'b0 && j < 8) begin
          while (peer_key(pb_frame[k], j) == peer_key(pa_frame[k], j)) begin
            pb_frame[k] = alter(pb_frame[k], j);
          end
        end
      end
    end
    random_schedule(4, 80);
    run_slots(4, 32);

    // Two live copies, lower vector
    // Peer B has been missing since the reset, and both frames report a gone
    // peer. The vectors differ at the even votes, and each odd vote is on
    // equal vectors, so that no copy lost an output at the vote before a
    // differing one. The vector of peer A is the
    // lower one at votes 0 and 4, and both copies take it there. At votes 2
    // and 6 the own vector is lower and stays, so the output is not idle.
    start_test("two copies, lower vector");
    fill_status(50);
    for (int k = 0; k < 8; k++) begin
      random_schedule(k, 80);
      if (k[0]) begin
        partner_equal(k, 2'b11);
      end else begin
        partner_only(k, !k[1], 16'h0211 << (k / 2), 2'b11);
      end
      loc_counting[k] = 1'b1;
    end
    random_schedule(8, 80);
    run_slots(8, 32);
    check(pair_votes == 8 && adopt_votes == 2 && overruled_votes == 0 && undo_ops > 0, "two-copy votes not exercised");

    // Two live copies, more connections
    // At votes 0 and 4 peer A connects output 14 where the own vector is
    // idle, so its vector wins although it is the higher one. At votes 2 and
    // 6 the own vector connects more. The odd votes are on equal vectors.
    start_test("two copies, more connections");
    fill_status(50);
    for (int k = 0; k < 8; k++) begin
      random_schedule(k, 80);
      loc_counting[k] = 1'b1;
      if (k[0]) begin
        partner_equal(k, 2'b11);
      end else begin
        partner_only(k, 1'b0, 16'h0000, 2'b11);
        own_valid[k][14] = k[1];
        pa_frame[k][5*14 +: 5] = k[1] ? 5'd0 : {1'b1, 4'd6};
      end
    end
    random_schedule(8, 80);
    run_slots(8, 32);
    check(pair_votes == 8 && adopt_votes == 2 && overruled_votes == 0, "connection count not exercised");

    // Two live copies once a peer is gone
    // Both peers agree at votes 0 and 1. Peer B is missing from vote 2 on, so
    // the own frame reports it gone from slot 7, after vote 5. Votes 2 to 6
    // leave differing outputs idle and keep the own entries, and votes 7 and 8
    // take the lower vector of peer A.
    start_test("two copies once a peer is gone");
    fill_status(50);
    for (int k = 0; k < 9; k++) begin
      random_schedule(k, 80);
      partner_only(k, 1'b1, 16'h0404, 2'b11);
      loc_counting[k] = 1'b1;
    end
    both_peers(0, 16'h0000, 16'h0000);
    both_peers(1, 16'h0000, 16'h0000);
    random_schedule(9, 80);
    run_slots(9, 32);
    check(pair_votes == 2 && adopt_votes == 2, "gone flag after four votes not exercised");

    // Two live copies, suspect vector
    // Output 15 decides which vector is lower. The own vector wins vote 0,
    // and at vote 1 peer A offers the voted input 3 there again, so its lower
    // vector gives way. Vote 2 is on equal vectors. Peer A's lower vector
    // wins vote 3, and at vote 4 the own vector offers input 3 again and gives
    // way. At vote 5 the own vector repeats input 9 of vote 4 and is also the
    // higher one. At vote 6 peer B is the partner, and the own vector, which
    // repeats input 3 of vote 5, gives way to the higher vector of peer B.
    start_test("two copies, suspect vector");
    fill_status(50);
    for (int k = 0; k < 7; k++) begin
      random_schedule(k, 80);
      loc_counting[k] = 1'b1;
    end
    partner_only(0, 1'b0, 16'h0000, 2'b11);
    partner_only(1, 1'b1, 16'h0000, 2'b11);
    partner_equal(2, 2'b11);
    partner_only(3, 1'b1, 16'h0000, 2'b11);
    partner_only(4, 1'b0, 16'h4040, 2'b11);
    partner_only(5, 1'b1, 16'h0000, 2'b11);
    partner_only(6, 1'b0, 16'h0000, 2'b11);
    pb_frame[6] = pa_frame[6];
    pb_offset[6] = pa_offset[6];
    pa_offset[6] = NONE;
    random_schedule(7, 80);
    run_slots(7, 32);
    check(pair_votes == 7 && adopt_votes == 4 && overruled_votes == 3, "suspect vectors not exercised");
    check_voted(0, 15, 3);
    check_voted(1, 15, 9);
    check_voted(3, 15, 3);
    check_voted(4, 15, 9);
    check_voted(5, 15, 3);
    check_voted(6, 15, 9);

    // Two live copies, backlog after a lost vote
    // The copy with the backlog holds two cells of (6, 4) and one of (2, 4),
    // and the other copy only the cell of (2, 4), as after a rejoin. The
    // other copy's lower vector wins vote 0. At vote 1 the copy with the
    // backlog offers (2, 4) again and gives way although it connects more. At
    // votes 2 and 3 it offers (6, 4), which no vote has connected, and its
    // extra connection wins. Vote 4 is on equal vectors.
    for (int own_backlog = 1; own_backlog >= 0; own_backlog--) begin
      int backlog[5] = '{6, 2, 6, 6, NONE};
      int short_of[5] = '{2, NONE, NONE, NONE, NONE};
      start_test(own_backlog ? "two copies, backlog of the own copy" : "two copies, backlog of peer A");
      fill_status(50);
      for (int k = 0; k < 5; k++) begin
        random_schedule(k, 80);
        take_off(k, 2);
        take_off(k, 6);
        set_own(k, 4, NONE);
        partner_equal(k, 2'b11);
        set_own(k, 4, own_backlog ? backlog[k] : short_of[k]);
        pa_frame[k][5*4 +: 5] = entry_of(own_backlog ? short_of[k] : backlog[k]);
        loc_counting[k] = 1'b1;
      end
      random_schedule(5, 80);
      run_slots(5, 32);
      check(pair_votes == 5 && adopt_votes == 2 && overruled_votes == 1, "backlog after a lost vote not exercised");
      check_voted(0, 4, 2);
      check_voted(1, 4, NONE);
      check_voted(2, 4, 6);
      check_voted(3, 4, 6);
    end

    // Two live copies after a vote of three
    // Peer B's frames take part in vote 4 alone, so vote 4 is of three copies
    // and the rule is in force at vote 5, from the flags of vote 3. The loser
    // of vote 4 offers input 8 at output 5 where the other two offer input 3.
    // Its slot 5 schedule, made before its repair, offers (3, 5) again with
    // the lower vector, and it must give way to the vector that offers
    // (8, 5). The loser is the own copy, then peer A.
    for (int own_loses = 1; own_loses >= 0; own_loses--) begin
      start_test(own_loses ? "two copies after a vote of three, own copy lost" : "two copies after a vote of three, peer A lost");
      fill_status(50);
      for (int k = 0; k < 7; k++) begin
        random_schedule(k, 80);
        take_off(k, 3);
        take_off(k, 8);
        set_own(k, 5, NONE);
        partner_equal(k, 2'b11);
        loc_counting[k] = 1'b1;
      end
      set_own(4, 5, 3);
      pb_offset[4] = $urandom_range(12, 1);
      pb_frame[4] = own_word(4, 2'b01);
      pa_frame[4] = own_word(4, 2'b11);
      if (own_loses) begin
        set_own(4, 5, 8);
        set_own(5, 5, 3);
        pa_frame[5][5*5 +: 5] = entry_of(8);
      end else begin
        pa_frame[4][5*5 +: 5] = entry_of(8);
        set_own(5, 5, 8);
        pa_frame[5][5*5 +: 5] = entry_of(3);
      end
      random_schedule(7, 80);
      run_slots(7, 32);
      check(pair_votes == 5 && adopt_votes == own_loses && overruled_votes == 1, "vote of three before a two-copy vote not exercised");
      check_voted(4, 5, 3);
      check_voted(5, 5, 8);
    end

    // Partner that still sees the third copy
    // Peer B has been missing since the reset, but peer A's frames report no
    // gone peer, since A still receives B. The rule stays off and every
    // differing output is idle with the own entry kept.
    start_test("two copies, partner sees the third");
    fill_status(50);
    for (int k = 0; k < 6; k++) begin
      random_schedule(k, 80);
      partner_only(k, 1'b1, 16'h0311, 2'b10);
      loc_counting[k] = 1'b1;
    end
    random_schedule(6, 80);
    run_slots(6, 32);
    check(pair_votes == 0 && adopt_votes == 0 && undo_ops == 0, "partner without a gone peer took the rule");

    // Counting flags do not rank the copies
    // Peer A's frames show counting started four slots after the own ones,
    // and then the other way round. Either way output 15 alone decides. Every
    // odd vote is on equal vectors with the same flags.
    start_test("two copies, counting flags ignored");
    fill_status(50);
    for (int k = 0; k < 16; k++) begin
      int m;
      m = k / 2;
      random_schedule(k, 80);
      loc_counting[k] = m < 4 || m >= 6;
      if (k[0]) begin
        partner_equal(k, m < 2 ? 2'b01 : 2'b11);
      end else begin
        partner_only(k, m[0], m < 4 ? 16'h0120 : 16'h1002, m < 2 ? 2'b01 : 2'b11);
      end
    end
    random_schedule(16, 80);
    run_slots(16, 32);
    check(pair_votes == 16 && adopt_votes == 4 && overruled_votes == 0, "counting flags changed the two-copy vote");

    // Partner frame in the last cycle of the window
    // Every frame of peer A completes one cycle before its vote. The vectors
    // differ at the even votes, with the lower one alternating, and are equal
    // at the odd ones, so the registered comparison must already see the new
    // frame.
    start_test("two copies, frame at the window end");
    fill_status(50);
    for (int k = 0; k < 12; k++) begin
      random_schedule(k, 80);
      loc_counting[k] = 1'b1;
      if (k[0]) begin
        partner_equal(k, 2'b11);
      end else begin
        partner_only(k, k[1], 16'h0000, 2'b11);
      end
      pa_offset[k] = 1;
    end
    random_schedule(12, 80);
    run_slots(12, 32);
    check(pair_votes == 12 && adopt_votes == 3 && overruled_votes == 0, "comparison at the window end not exercised");

    // Peer resets between handoff and vote
    // Both receivers are reset at vote 1 and peer A's alone at vote 2, after
    // their frames were handed over. A reset receiver's frame takes no part.
    start_test("peer resets before the vote");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0000, 16'h0000);
      loc_counting[k] = 1'b1;
      slot_counting[k] = 1'b1;
    end
    pa_offset[1] = 9;
    pb_offset[1] = 7;
    pa_reset_offset[1] = 4;
    pb_reset_offset[1] = 3;
    pa_offset[2] = 10;
    pb_offset[2] = 5;
    pa_reset_offset[2] = 2;
    random_schedule(4, 80);
    run_slots(4, 32);

    // Vote window edges
    // A done 12 cycles before the vote counts. One 13 cycles before, or in the
    // vote cycle itself, does not.
    start_test("vote window");
    fill_status(50);
    for (int k = 0; k < 6; k++) begin
      random_schedule(k, 80);
      both_peers(k, 16'h0101 << k, 16'h0101 << k);
    end
    pa_offset[0] = 12;
    pb_offset[0] = 13;
    pa_offset[1] = 13;
    pb_offset[1] = 1;
    pa_offset[2] = 0;
    pb_offset[2] = 12;
    pa_offset[3] = 1;
    pb_offset[3] = 12;
    pa_offset[4] = 12;
    pb_offset[4] = 0;
    pa_good[5] = 1'b0;
    random_schedule(6, 80);
    run_slots(6, 32);

    // Waiting decrement and its mark
    // Slot 0 loses output 5 to input 9, which slot 1 matched at class 3. The
    // repair takes class 3 and marks it, so vote 1 undoes that decrement and
    // applies a floor decrement at class 6, the highest with its status set.
    // That match was no first-iteration accept, so it moves no pointer.
    start_test("waiting decrement");
    fill_status(0);
    status_table[9][5] = 8'b0100_0100;
    status_table[2][5] = 8'b0000_0010;
    for (int k = 0; k < 3; k++) begin
      random_schedule(k, 0);
    end
    own_valid[0][5] = 1'b1;
    own_input[0][5] = 4'd2;
    own_class[0][5] = 3'd1;
    own_first[0][5] = 1'b1;
    own_valid[1][5] = 1'b1;
    own_input[1][5] = 4'd9;
    own_class[1][5] = 3'd3;
    own_first[1][5] = 1'b0;
    both_peers(0, 16'h0000, 16'h0000);
    pa_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    pb_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    both_peers(1, 16'h0000, 16'h0000);
    both_peers(2, 16'h0000, 16'h0000);
    run_slots(2, 32);
    check(waiting_ops == 1 && marked_agree == 1 && floor_ops == 1, "waiting-decrement case not exercised");
    check(obs_ops[0][4][{1'b1, 4'd5, 3'd3}] == 2 && obs_ops[1][4][{1'b1, 4'd5, 3'd3}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd6}] == 1, "waiting-decrement classes");

    // Marked entry followed by the same pair
    // As above, but slot 2 matches (9, 5) again at class 2 and vote 2 names
    // output 5 idle. Vote 1 must take class 2 from slot 2's decrement and mark
    // it, since that decrement has already changed the status bits.
    start_test("marked entry, same pair next");
    fill_status(0);
    status_table[9][5] = 8'b0100_0100;
    status_table[2][5] = 8'b0000_0010;
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 0);
    end
    own_valid[0][5] = 1'b1;
    own_input[0][5] = 4'd2;
    own_class[0][5] = 3'd1;
    own_first[0][5] = 1'b1;
    for (int k = 1; k < 3; k++) begin
      own_valid[k][5] = 1'b1;
      own_input[k][5] = 4'd9;
      own_class[k][5] = 3'(4 - k);
      own_first[k][5] = 1'b0;
    end
    both_peers(0, 16'h0000, 16'h0000);
    pa_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    pb_frame[0][5*5 +: 5] = {1'b1, 4'd9};
    both_peers(1, 16'h0000, 16'h0000);
    both_peers(2, 16'h0000, 16'h0000);
    pa_frame[2][5*5 +: 5] = 5'd0;
    pb_frame[2][5*5 +: 5] = 5'd0;
    run_slots(3, 32);
    check(waiting_ops == 2 && floor_ops == 0, "chained mark not exercised");
    check(obs_ops[0][4][{1'b1, 4'd5, 3'd2}] == 2 && obs_ops[1][4][{1'b1, 4'd5, 3'd2}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd6}] == 0, "chained mark classes");

    // Marked entry taken below zero
    // As above, with one class-3 and one class-1 cell of (9, 5). The local
    // and the waiting decrement take class 3 to -1, and its undo only brings
    // it back to 0, so the floor decrement goes to class 1. The pointers move
    // at the own class 3, because the match was a first-iteration accept.
    marked_case(1, 1'b1, 40, 1'b0);
    check(obs_ops[2][4][{1'b1, 4'd5, 3'd1}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd3}] == 0, "floor decrement of a marked entry below zero");

    // Marked entry taken to zero
    // With two class-3 cells the undo brings class 3 back to 1, so the floor
    // decrement stays at class 3, which the query sees only after the undo.
    marked_case(2, 1'b0, 40, 1'b0);
    check(obs_ops[2][4][{1'b1, 4'd5, 3'd3}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd1}] == 0, "floor decrement of a marked entry at zero");

    // Marked release at 32-cycle slots
    // Vote 1 comes 8 cycles after slot 2's loc_done. The class query must go
    // out in the cycle after each vote, as an unmarked one does, or the
    // release reaches the banks late enough to hold back the next loc_start
    // at the chip. It must still see the undo.
    marked_case(2, 1'b0, 32, 1'b1);
    check(obs_ops[2][4][{1'b1, 4'd5, 3'd3}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd1}] == 0, "floor decrement of a marked entry at 32-cycle slots");
    check(query_lag_max == 1, $sformatf("class query %0d cycles after its vote, expected 1", query_lag_max));

    // Marked release behind a request burst
    // Marks 23 and 24 request cycles apart pop 31 or 32 and 33 core cycles
    // apart. In each the undo reaches the status table after the vote.
    marked_case(2, 1'b0, 31, 1'b1, 1'b1);
    check(obs_ops[2][4][{1'b1, 4'd5, 3'd3}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd1}] == 0,
          "floor decrement of a marked entry behind a burst");
    marked_case(2, 1'b0, 33, 1'b1, 1'b1);
    check(obs_ops[2][4][{1'b1, 4'd5, 3'd3}] == 1 && obs_ops[2][4][{1'b1, 4'd5, 3'd1}] == 0,
          "floor decrement of a marked entry behind a burst");

    // Release at the next loc_done
    start_test("release after vote");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      agreeing_peers(k, 16'h1248 << k);
    end
    random_schedule(4, 80);
    run_slots(4, 45);
    check(undo_ops > 0, "late release not exercised");

    // Release in the vote cycle
    // The loc_done of slot n+1 comes in the cycle of vote n.
    start_test("release with vote");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 80);
      agreeing_peers(k, 16'h3003 << k);
    end
    random_schedule(4, 80);
    run_slots(4, 40);
    check(undo_ops > 0, "same-cycle release not exercised");

    // Random backpressure
    start_test("backpressure");
    fill_status(50);
    for (int k = 0; k < 5; k++) begin
      random_schedule(k, 100);
      agreeing_peers(k, 16'hffff);
    end
    random_schedule(5, 100);
    backpressure = 1'b1;
    full_percent = 60;
    run_slots(5, 40);
    check(undo_ops > 0 && floor_ops > 0, "backpressure case not exercised");

    // Vote while draining
    // Every bank stays full from the release of vote 1 until after vote 2, so
    // vote 2 arrives while the repair of vote 1 is still queued.
    start_test("vote while draining");
    fill_status(50);
    for (int k = 0; k < 4; k++) begin
      random_schedule(k, 100);
      agreeing_peers(k, 16'h5a5a);
    end
    random_schedule(4, 100);
    stall_from = cycle + 2 + 40 + 54;
    stall_until = stall_from + 45;
    run_slots(4, 40);
    check(undo_ops > 0 && draining_votes > 0, "vote during a drain not exercised");

    // Random traffic
    for (int round = 0; round < 6; round++) begin
      int base;
      start_test($sformatf("random %0d", round));
      fill_status($urandom_range(60, 10));
      backpressure = round >= 3;
      full_percent = 20;
      base = cycle + 2;
      for (int k = 0; k < 24; k++) begin
        random_schedule(k, $urandom_range(100, 30));
        slot_start[k] = base;
        base += $urandom_range(60, 31);
        slot_counting[k] = $urandom_range(1, 0) == 1;
        loc_counting[k] = $urandom_range(1, 0) == 1;
        both_peers(k, $urandom_range(3, 0) == 0 ? 16'($urandom) & 16'($urandom) : 16'h0, $urandom_range(3, 0) == 0 ? 16'($urandom) & 16'($urandom) : 16'h0);
        if ($urandom_range(7, 0) == 0) begin
          pb_frame[k] = pa_frame[k];
        end
        if ($urandom_range(9, 0) == 0) begin
          pa_offset[k] = $urandom_range(1, 0) == 1 ? NONE : 13;
        end
        if ($urandom_range(9, 0) == 0) begin
          pb_good[k] = 1'b0;
        end
        pa_frame[k][81:80] = 2'($urandom);
        pb_frame[k][81:80] = 2'($urandom);
        if (round[0] && k >= 6 && k < 16) begin
          pb_offset[k] = NONE;
        end
      end
      random_schedule(24, 80);
      slot_start[24] = base;
      slot_votes[24] = 1'b0;
      run_slots_placed(24);
    end

    // Reset in mid-traffic
    // The reset comes during a repair, and the next loc_done in the first cycle
    // after it.
    start_test("reset mid-traffic");
    fill_status(50);
    for (int k = 0; k < 2; k++) begin
      random_schedule(k, 100);
      agreeing_peers(k, 16'hffff);
    end
    slot_votes[1] = 1'b0;
    start_cycle = cycle + 2;
    slot_start[0] = start_cycle;
    slot_start[1] = start_cycle + 32;
    drive_slots(1, start_cycle + 54 + 5);
    loc_done = 1'b0;
    vote = 1'b0;
    pa_done = 1'b0;
    pb_done = 1'b0;
    check(busy && op_valid != 8'd0, "no repair running when the reset comes");
    rst_n = 1'b0;
    goto(cycle + 1);
    check(op_valid == 8'd0 && !busy && !vote_move_valid && !vote_query && !cfg_load && !ev_slots, "outputs idle in reset");
    start_test("after reset");
    fill_status(50);
    for (int k = 0; k < 3; k++) begin
      random_schedule(k, 100);
      both_peers(k, 16'h00ff, 16'h00ff);
    end
    slot_start[0] = cycle - 15;
    slot_loc_at[0] = cycle + 1;
    slot_start[1] = cycle + 17;
    slot_start[2] = cycle + 49;
    slot_votes[2] = 1'b0;
    run_slots_placed(2);

    $display("voter_tb: %0d passed, %0d failed", passed, failed);
    $display("voter_tb: %0d class queries, %0d loc_start held by busy", queries, delayed_starts);
    if (failed != 0) begin
      $fatal(1, "voter_tb failed");
    end
    $finish;
  end

  initial begin
    goto(WATCHDOG_CYCLES);
    $display("voter_tb: watchdog after %0d cycles, %0d passed, %0d failed", WATCHDOG_CYCLES, passed, failed + 1);
    $fatal(1, "voter_tb watchdog");
  end

endmodule
