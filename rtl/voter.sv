// Per-output vote of the own grant vector against the two peer vectors, and the
// repair that keeps this copy's counts and pointers on the voted schedule.
// Local schedules wait in a two-entry buffer from loc_done until their vote has
// been released. The vote registers the configuration word at once, queries the
// matcher for repair classes, and once the next slot's schedule is in, hands
// the undo and decrement operations to the banks and the pointer moves to the
// matcher. With the third copy gone, the two live copies settle every
// difference on one whole vector, the one with more connections, then the lower.
module voter (
  input  logic        clk,
  input  logic        rst_n,

  // Local schedule
  input  logic        loc_done,
  input  logic [15:0] loc_valid,
  input  logic [63:0] loc_input,
  input  logic [47:0] loc_class,
  input  logic [15:0] loc_first,

  // Slot sequencer
  input  logic        vote,
  input  logic        counting,
  output logic        all_ready,
  output logic        busy,

  // Grant frame flag 0 once counting
  output logic        gone_flag,

  // Peer receivers
  input  logic        pa_rst_n,
  input  logic        pb_rst_n,
  input  logic        pa_done,
  input  logic        pa_ok,
  input  logic [81:0] pa_word,
  input  logic        pb_done,
  input  logic        pb_ok,
  input  logic [81:0] pb_word,

  // Matcher repair
  output logic        vote_query,
  output logic [63:0] vote_query_input,
  input  logic [15:0] vote_class_valid,
  input  logic [47:0] vote_class,
  output logic        vote_move_valid,
  output logic [15:0] vote_move,
  output logic [63:0] vote_move_input,
  output logic [47:0] vote_move_class,

  // Bank operations
  output logic [7:0]  op_valid,
  output logic [63:0] op_addr,
  output logic [23:0] op_kind,
  input  logic [7:0]  op_full,
  input  logic [7:0]  ops_idle,

  // Configuration transmitter
  output logic        cfg_load,
  output logic [81:0] cfg_word,

  // Status and events
  output logic        peer_a_valid,
  output logic        peer_b_valid,
  output logic [4:0]  ev_mismatch,
  output logic [4:0]  ev_no_majority,
  output logic [4:0]  ev_repairs,
  output logic        ev_no_peer,
  output logic        ev_peer_a_missing,
  output logic        ev_peer_b_missing,
  output logic        ev_slots
);

  // Schedule buffer

  logic [1:0][15:0] entry_valid;
  logic [1:0][63:0] entry_input;
  logic [1:0][47:0] entry_class;
  logic [1:0][15:0] entry_first;
  logic [1:0]       entry_gone;
  logic             write_ptr;
  logic             vote_ptr;
  logic [1:0]       unvoted;
  logic [63:0]      loc_input_masked;
  logic             has_own;
  logic             take_entry;

  // Idle outputs are stored with input 0, as they are compared in the vote.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      loc_input_masked[4*j +: 4] = loc_valid[j] ? loc_input[4*j +: 4] : 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_input <= '0;
      entry_class <= '0;
      entry_first <= '0;
      entry_gone <= '0;
      write_ptr <= 1'b0;
    end else if (loc_done) begin
      entry_valid[write_ptr] <= loc_valid;
      entry_input[write_ptr] <= loc_input_masked;
      entry_class[write_ptr] <= loc_class;
      entry_first[write_ptr] <= loc_first;
      entry_gone[write_ptr] <= !counting || gone_flag;
      write_ptr <= !write_ptr;
    end
  end

  assign has_own = unvoted != 2'd0;
  assign take_entry = vote && has_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_ptr <= 1'b0;
      unvoted <= 2'd0;
    end else begin
      if (take_entry) begin
        vote_ptr <= !vote_ptr;
      end
      if (loc_done && !take_entry) begin
        unvoted <= unvoted + 2'd1;
      end else if (!loc_done && take_entry) begin
        unvoted <= unvoted - 2'd1;
      end
    end
  end

  // Peer windows

  // A good frame counts at a vote 1 to 12 cycles after its done. A bad frame
  // closes the window, since the receiver now holds the bad word. Each window
  // is reset with its receiver's handoff register, so that a peer reset
  // between a handoff and the vote never leaves the cleared word open for the
  // vote. The core reset needs no share, since no vote comes within the zero
  // fill.
  logic [3:0] pa_window;
  logic [3:0] pb_window;
  logic       pa_live;
  logic       pb_live;

  always_ff @(posedge clk or negedge pa_rst_n) begin
    if (!pa_rst_n) begin
      pa_window <= 4'd0;
    end else if (pa_done) begin
      pa_window <= pa_ok ? 4'd12 : 4'd0;
    end else if (pa_window != 4'd0) begin
      pa_window <= pa_window - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge pb_rst_n) begin
    if (!pb_rst_n) begin
      pb_window <= 4'd0;
    end else if (pb_done) begin
      pb_window <= pb_ok ? 4'd12 : 4'd0;
    end else if (pb_window != 4'd0) begin
      pb_window <= pb_window - 4'd1;
    end
  end

  assign pa_live = pa_window != 4'd0;
  assign pb_live = pb_window != 4'd0;

  // Two live copies

  // A peer is gone once it has missed four votes in a row, and after a reset
  // both peers start out gone. The grant frame of slot n reports a gone peer
  // as of vote n-2 whatever the mark spacing, so where vote n-1 has already
  // come at loc_done the value from before it is sent. The rule is in force
  // only where the own frame and the partner's both report a gone peer, so
  // both copies decide it from the same two flags.
  logic [2:0]  pa_absent;
  logic [2:0]  pb_absent;
  logic        gone_now;
  logic        gone_before;
  logic        own_gone;
  logic        pa_preferred;
  logic        pb_preferred;
  logic        pair_a;
  logic        pair_b;
  logic        adopt_a;
  logic        adopt_b;
  logic [79:0] own_vector;
  logic [79:0] pa_vector;
  logic [79:0] pb_vector;
  logic [15:0] own_valid;
  logic [15:0] pa_valid;
  logic [15:0] pb_valid;
  logic [4:0]  own_connected;
  logic [4:0]  pa_connected;
  logic [4:0]  pb_connected;

  assign gone_now = pa_absent == 3'd4 || pb_absent == 3'd4;
  assign gone_flag = unvoted != 2'd0 ? gone_now : gone_before;
  assign own_gone = has_own && entry_gone[vote_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_absent <= 3'd4;
      pb_absent <= 3'd4;
      gone_before <= 1'b1;
    end else if (vote) begin
      gone_before <= gone_now;
      if (pa_live) begin
        pa_absent <= 3'd0;
      end else if (pa_absent != 3'd4) begin
        pa_absent <= pa_absent + 3'd1;
      end
      if (pb_live) begin
        pb_absent <= 3'd0;
      end else if (pb_absent != 3'd4) begin
        pb_absent <= pb_absent + 3'd1;
      end
    end
  end

  // Preferred vector

  // Both comparisons are registered. A peer word changes only with its done,
  // at least one cycle before a vote that takes it, and the own entry
  // settles at loc_done.
  for (genvar j = 0; j < 16; j++) begin : g_connected
    assign own_valid[j] = own_vector[5*j+4];
    assign pa_valid[j] = pa_vector[5*j+4];
    assign pb_valid[j] = pb_vector[5*j+4];
  end

  voter_popcount u_own_connected (
    .bits  (own_valid),
    .count (own_connected)
  );

  voter_popcount u_pa_connected (
    .bits  (pa_valid),
    .count (pa_connected)
  );

  voter_popcount u_pb_connected (
    .bits  (pb_valid),
    .count (pb_connected)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_preferred <= 1'b0;
      pb_preferred <= 1'b0;
    end else begin
      pa_preferred <= pa_connected > own_connected || (pa_connected == own_connected && pa_vector < own_vector);
      pb_preferred <= pb_connected > own_connected || (pb_connected == own_connected && pb_vector < own_vector);
    end
  end

  // A copy that lost a vote at an output made its next entry before its
  // repair, so that entry can offer again the cell that the vote connected
  // there. At each vote we keep, for every copy, the outputs where the voted
  // entry is valid and differs from that copy's entry (for the own copy, the
  // repaired outputs). A vector that offers the last voted entry again at one
  // of its kept outputs is suspect. Under the rule a suspect vector gives way
  // to one that is not, and the counts decide between two that are alike.
  // Both copies keep the same bits when they took the same frames.
  logic [15:0] own_lost;
  logic [15:0] pa_lost;
  logic [15:0] pb_lost;
  logic [15:0] pa_lost_now;
  logic [15:0] pb_lost_now;
  logic [15:0] own_again;
  logic [15:0] pa_again;
  logic [15:0] pb_again;
  logic        own_suspect;
  logic        pa_suspect;
  logic        pb_suspect;

  assign pair_a = pa_live && !pb_live && own_gone && pa_word[80];
  assign pair_b = pb_live && !pa_live && own_gone && pb_word[80];
  assign adopt_a = pair_a && ((own_suspect != pa_suspect) ? own_suspect : pa_preferred);
  assign adopt_b = pair_b && ((own_suspect != pb_suspect) ? own_suspect : pb_preferred);

  // The kept bits and the last voted vector change only at a vote, and the
  // vectors as for the preferred one above, so the flags are registered.
  for (genvar j = 0; j < 16; j++) begin : g_again
    assign own_again[j] = own_lost[j] && own_vector[5*j +: 5] == cfg_word[5*j +: 5];
    assign pa_again[j] = pa_lost[j] && pa_vector[5*j +: 5] == cfg_word[5*j +: 5];
    assign pb_again[j] = pb_lost[j] && pb_vector[5*j +: 5] == cfg_word[5*j +: 5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_suspect <= 1'b0;
      pa_suspect <= 1'b0;
      pb_suspect <= 1'b0;
    end else begin
      own_suspect <= |own_again;
      pa_suspect <= |pa_again;
      pb_suspect <= |pb_again;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_lost <= '0;
      pb_lost <= '0;
    end else if (vote) begin
      pa_lost <= pa_lost_now;
      pb_lost <= pb_lost_now;
    end
  end

  // Vote

  logic [15:0]      queued_valid;
  logic [63:0]      queued_input;
  logic [15:0][4:0] own_key;
  logic [15:0][4:0] pa_key;
  logic [15:0][4:0] pb_key;
  logic [15:0][4:0] voted_key;
  logic [15:0][4:0] effective_key;
  logic [15:0]      effective_valid_now;
  logic [63:0]      effective_input_now;
  logic [15:0]      mismatch;
  logic [15:0]      no_majority;
  logic [15:0]      differ_now;
  logic             ready_now;

  // The oldest schedule not yet voted
  assign queued_valid = entry_valid[vote_ptr];
  assign queued_input = entry_input[vote_ptr];

  for (genvar j = 0; j < 16; j++) begin : g_vector
    assign own_vector[5*j +: 5] = own_key[j];
    assign pa_vector[5*j +: 5] = pa_key[j];
    assign pb_vector[5*j +: 5] = pb_key[j];
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic pa_pb;
      logic own_pa;
      logic own_pb;
      logic own_idle;
      logic take_pa;
      logic take_pb;

      own_key[j] = {queued_valid[j] && has_own, has_own ? queued_input[4*j +: 4] : 4'd0};
      pa_key[j] = {pa_word[5*j+4], pa_word[5*j+4] ? pa_word[5*j +: 4] : 4'd0};
      pb_key[j] = {pb_word[5*j+4], pb_word[5*j+4] ? pb_word[5*j +: 4] : 4'd0};
      pa_pb = pa_key[j] == pb_key[j];
      own_pa = own_key[j] == pa_key[j];
      own_pb = own_key[j] == pb_key[j];

      // Mismatch and difference come from the three compares above, not
      // from compares of the selected keys, to keep the cones small.
      own_idle = !own_key[j][4];
      if (pa_live && pb_live) begin
        voted_key[j] = pa_pb ? pa_key[j] : ((own_pa || own_pb) ? own_key[j] : 5'd0);
        mismatch[j] = pa_pb ? !own_pa : (!own_pa && !own_pb && !own_idle);
        no_majority[j] = !pa_pb && !own_pa && !own_pb;
      end else if (pa_live) begin
        voted_key[j] = adopt_a ? pa_key[j] : ((own_pa || pair_a) ? own_key[j] : 5'd0);
        mismatch[j] = adopt_a ? !own_pa : (!own_pa && !pair_a && !own_idle);
        no_majority[j] = !own_pa;
      end else if (pb_live) begin
        voted_key[j] = adopt_b ? pb_key[j] : ((own_pb || pair_b) ? own_key[j] : 5'd0);
        mismatch[j] = adopt_b ? !own_pb : (!own_pb && !pair_b && !own_idle);
        no_majority[j] = !own_pb;
      end else begin
        voted_key[j] = own_key[j];
        mismatch[j] = 1'b0;
        no_majority[j] = 1'b0;
      end

      // A peer lost where the voted entry is the own valid one and differs
      // from the peer's
      pa_lost_now[j] = !own_idle && !own_pa && ((pa_live && pb_live && own_pb) || (pair_a && !adopt_a));
      pb_lost_now[j] = !own_idle && !own_pb && ((pa_live && pb_live && own_pa) || (pair_b && !adopt_b));

      // Only two agreeing peers, or the partner's vector adopted, move the
      // copy off its own entry.
      take_pa = (pa_live && pb_live && pa_pb) || adopt_a;
      take_pb = adopt_b;
      effective_key[j] = take_pa ? pa_key[j] : (take_pb ? pb_key[j] : own_key[j]);
      differ_now[j] = (take_pa && !own_pa) || (take_pb && !own_pb);
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_effective
    assign effective_valid_now[j] = effective_key[j][4];
    assign effective_input_now[4*j +: 4] = effective_key[j][3:0];
  end

  assign ready_now = (!pa_live || pa_word[80] || pa_word[81]) && (!pb_live || pb_word[80] || pb_word[81]);

  // Start-up
  // With both peers valid a ready vote may fix the start at once. Otherwise
  // the same peers must have been present for eight votes, so that a copy
  // released up to seven slots before the others waits for them rather than
  // counting alone. A peer is present until it has missed four votes.
  logic [1:0] present_now;
  logic [1:0] present_before;
  logic [3:0] steady;
  logic [3:0] steady_next;

  assign present_now = {pb_live || pb_absent < 3'd3, pa_live || pa_absent < 3'd3};
  assign steady_next = present_now != present_before ? 4'd1 : (steady == 4'd8 ? 4'd8 : steady + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_before <= 2'b00;
      steady <= 4'd0;
    end else if (vote) begin
      present_before <= present_now;
      steady <= steady_next;
    end
  end

  // Vote result

  logic [15:0] effective_valid;
  logic [63:0] effective_input;
  logic [15:0] differ;
  logic [79:0] voted_vector;
  logic [15:0] mismatch_seen;
  logic [15:0] no_majority_seen;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      voted_vector[5*j +: 5] = voted_key[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_word <= '0;
      peer_a_valid <= 1'b0;
      peer_b_valid <= 1'b0;
      effective_valid <= '0;
      effective_input <= '0;
      differ <= '0;
    end else if (vote) begin
      cfg_word <= {!pa_live && !pb_live, counting, voted_vector};
      peer_a_valid <= pa_live;
      peer_b_valid <= pb_live;
      effective_valid <= effective_valid_now;
      effective_input <= effective_input_now;
      differ <= differ_now;
    end
  end

  // The own copy lost where the vote moved it off its entry to a valid one
  assign own_lost = differ & effective_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
      all_ready <= 1'b0;
      mismatch_seen <= '0;
      no_majority_seen <= '0;
    end else begin
      cfg_load <= vote;
      all_ready <= vote && ready_now && ((pa_live && pb_live) || steady_next == 4'd8);
      mismatch_seen <= vote ? mismatch : 16'd0;
      no_majority_seen <= vote ? no_majority : 16'd0;
    end
  end

  // Events

  // Every event is counted one cycle after cfg_load, from the vote registers.
  logic [4:0] mismatch_count;
  logic [4:0] no_majority_count;
  logic [4:0] repair_count;

  voter_popcount u_mismatch_count (
    .bits  (mismatch_seen),
    .count (mismatch_count)
  );

  voter_popcount u_no_majority_count (
    .bits  (no_majority_seen),
    .count (no_majority_count)
  );

  voter_popcount u_repair_count (
    .bits  (differ),
    .count (repair_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_slots <= 1'b0;
      ev_no_peer <= 1'b0;
      ev_peer_a_missing <= 1'b0;
      ev_peer_b_missing <= 1'b0;
      ev_mismatch <= 5'd0;
      ev_no_majority <= 5'd0;
      ev_repairs <= 5'd0;
    end else begin
      ev_slots <= cfg_load;
      ev_no_peer <= cfg_load && cfg_word[81];
      ev_peer_a_missing <= cfg_load && !peer_a_valid;
      ev_peer_b_missing <= cfg_load && !peer_b_valid;
      ev_mismatch <= mismatch_count;
      ev_no_majority <= no_majority_count;
      ev_repairs <= cfg_load ? repair_count : 5'd0;
    end
  end

  // Release and class query

  // The query goes out right after the vote when the next slot's schedule is
  // already buffered, and otherwise right after that schedule's loc_done.
  logic        next_present;
  logic        await_next;
  logic        query_fire;
  logic        query_due;
  logic        query_start;
  logic        query_clear;
  logic        query_wait;
  logic        release_start;
  logic        release_now;
  logic [15:0] mark;
  logic        mark_any;
  logic        ops_settled;

  assign next_present = unvoted == 2'd2 || loc_done;
  assign query_fire = (take_entry && next_present) || (await_next && loc_done);
  assign query_start = query_fire || query_due;

  // A marked entry that the vote confirms is decremented at the highest class
  // above zero after its undo, so while marks are set the query waits until
  // the marked undos have reached the status matrix.
  assign query_clear = !mark_any || ops_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_next <= 1'b0;
      vote_query <= 1'b0;
      query_due <= 1'b0;
      query_wait <= 1'b0;
      release_start <= 1'b0;
      release_now <= 1'b0;
    end else begin
      if (vote) begin
        await_next <= take_entry && !next_present;
      end else if (loc_done) begin
        await_next <= 1'b0;
      end
      vote_query <= query_start && query_clear;
      query_due <= query_start && !query_clear;
      query_wait <= vote_query;
      release_start <= query_fire;
      release_now <= query_wait;
    end
  end

  // Repair operations

  // A marked release can wait for its query past the next vote, so it keeps
  // its own copy of the vote and of the entry pointer from its start. The
  // voted entry sits at held_entry and the next slot's at !held_entry.
  logic        held_entry;
  logic [15:0] held_valid;
  logic [47:0] held_class;
  logic [15:0] held_first;
  logic [63:0] held_input;
  logic [15:0] input_taken;
  logic [15:0] next_valid;
  logic [63:0] next_input;
  logic [47:0] next_class;
  logic [15:0] release_differ;
  logic [15:0] release_valid;
  logic [15:0] repair;
  logic [15:0] waiting_hit;
  logic [15:0] floor_hit;
  logic [15:0] undo_now;
  logic [15:0] decrement_now;
  logic [15:0] move_now;
  logic [47:0] move_class_now;
  logic [15:0] decrement_floor;
  logic [47:0] decrement_class_now;
  logic [47:0] decrement_class;
  logic [47:0] move_class;
  logic [63:0] move_input;
  logic        mark_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_differ <= '0;
      release_valid <= '0;
      move_input <= '0;
    end else if (release_start) begin
      release_differ <= differ;
      release_valid <= effective_valid;
      move_input <= effective_input;
    end
  end

  // An undelayed query goes out in the cycle that loads the copy.
  assign vote_query_input = release_start ? effective_input : move_input;

  assign held_valid = entry_valid[held_entry];
  assign held_class = entry_class[held_entry];
  assign held_first = entry_first[held_entry];
  assign held_input = entry_input[held_entry];
  assign next_valid = entry_valid[!held_entry];
  assign next_input = entry_input[!held_entry];
  assign next_class = entry_class[!held_entry];

  // Undos need no class, so they leave at the start of the release.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      undo_now[j] = differ[j] && entry_valid[!vote_ptr][j] && !mark[j];
    end
  end

  // A mark from the previous release names an own decrement that a repair
  // has already used. That entry was undone at the next loc_done, and it takes
  // a floor decrement even where the entries agree. Where the next slot names
  // the same pair again, its decrement has already taken that class from the
  // status bits, so the marked entry takes the waiting decrement and passes
  // the mark on instead.
  assign repair = release_differ | mark;

  // Voted inputs that the own first iteration gave to another replaced output
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      input_taken[j] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (k != j && release_differ[k] && held_valid[k] && held_first[k]
            && held_input[4*k +: 4] == move_input[4*j +: 4]) begin
          input_taken[j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      waiting_hit[j] = repair[j] && release_valid[j] && next_valid[j] && next_input[4*j +: 4] == move_input[4*j +: 4];
      floor_hit[j] = repair[j] && release_valid[j] && !waiting_hit[j] && vote_class_valid[j];
      decrement_now[j] = waiting_hit[j] || floor_hit[j];
      decrement_class_now[3*j +: 3] = waiting_hit[j] ? next_class[3*j +: 3] : vote_class[3*j +: 3];

      // A confirmed entry moves its own pointers, marked or not. A replaced
      // entry moves them to the voted match where the own entry was a
      // first-iteration accept, because a copy with the right counts and
      // pointers makes the majority's first-iteration accepts, or where the
      // voted input went to another replaced output in the own first
      // iteration, since it was then free in the majority's.
      move_now[j] = release_differ[j] ? decrement_now[j] && (held_first[j] || input_taken[j])
                                      : held_valid[j] && held_first[j];
      move_class_now[3*j +: 3] = release_differ[j] ? decrement_class_now[3*j +: 3] : held_class[3*j +: 3];
    end
  end

  // The next vote can come while these operations still drain under op_full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
      mark_entry <= 1'b0;
      decrement_floor <= '0;
      decrement_class <= '0;
      move_class <= '0;
      vote_move <= '0;
      vote_move_valid <= 1'b0;
    end else begin
      if (release_now) begin
        mark <= waiting_hit;
        mark_entry <= !held_entry;
        decrement_floor <= floor_hit;
        decrement_class <= decrement_class_now;
        move_class <= move_class_now;
        vote_move <= move_now;
      end
      vote_move_valid <= release_now;
    end
  end

  assign vote_move_input = move_input;
  assign vote_move_class = move_class;

  // Undo loads in short form

  // The phase selects fan out to every pending and pair input register, so
  // they test the two undo loads from registers that hold |mark and
  // |undo_now. Each is loaded from the next state of its inputs and so always
  // equals the reduction of the current ones. The vote's compares feed
  // undo_now_next, so its reduction is split at the register, four bits to a
  // flop, and the last OR joins the OR of undo_pending after it (C23: -0.39 ns
  // into a single flop after the tree).
  logic [15:0]      mark_next;
  logic [15:0]      differ_next;
  logic             vote_ptr_next;
  logic [1:0][15:0] entry_valid_next;
  logic [15:0]      undo_now_next;
  logic [3:0]       undo_now_quarter;
  logic             undo_now_any;

  assign mark_next = release_now ? waiting_hit : mark;
  assign differ_next = vote ? differ_now : differ;
  assign vote_ptr_next = take_entry ? !vote_ptr : vote_ptr;

  always_comb begin
    entry_valid_next = entry_valid;
    if (loc_done) begin
      entry_valid_next[write_ptr] = loc_valid;
    end
  end

  assign undo_now_next = differ_next & entry_valid_next[!vote_ptr_next] & ~mark_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_any <= 1'b0;
      undo_now_quarter <= '0;
    end else begin
      mark_any <= |mark_next;
      for (int q = 0; q < 4; q++) begin
        undo_now_quarter[q] <= |undo_now_next[4*q +: 4];
      end
    end
  end

  assign undo_now_any = |undo_now_quarter;

  // Operation phases

  // Undos go first, then local decrements, then voted decrements, so that an
  // undo always reaches its bank before a floor decrement of the same pair.
  // The phase is chosen from the masks before this cycle's takes, to keep the
  // bank ports out of its path, so a phase ends with one idle cycle.
  // Marked entries are undone early, at the loc_done that follows their
  // marking and ahead of its local decrements, because the class query of a
  // marked release waits for them. The snapshot of that slot is already
  // taken, and nothing reads the counts before the class query.
  logic [15:0] local_pending;
  logic [15:0] undo_pending;
  logic [15:0] decrement_pending;
  logic [15:0] local_next;
  logic [15:0] undo_next;
  logic [15:0] decrement_next;
  logic [15:0] local_held;
  logic        early_undo;
  logic [15:0] undo_load;
  logic [15:0] early_taken;
  logic [7:0]  marked_wait;
  logic [7:0]  marked_wait_next;
  logic [7:0]  marked_open_local;
  logic [63:0] local_input_next;
  logic [15:0] local_blocked_next;
  logic [15:0] pending_keep;
  logic [15:0] pending_add;
  logic        pending_strip;
  logic        phase_local;
  logic        phase_undo;
  logic        phase_decrement;
  logic [15:0] taken;
  logic [7:0][15:0] bank_taken;
  logic        local_entry;
  logic        undo_entry;
  logic        use_local;
  logic        use_undo;
  logic [1:0]  source_from;
  logic [1:0]  source_next;
  logic [63:0] source_input;
  logic [63:0] source_input_next;
  logic [47:0] source_class;
  logic [15:0] source_pending;
  logic [15:0] source_floor;

  always_comb begin
    taken = '0;
    for (int b = 0; b < 8; b++) begin
      taken = taken | bank_taken[b];
    end
  end

  assign early_undo = loc_done && mark_any;
  assign local_held = loc_done ? loc_valid : local_pending;
  assign undo_load = (early_undo ? mark : 16'd0) | (release_start ? undo_now : 16'd0);
  assign local_next = loc_done ? loc_valid : local_pending & ~(phase_local ? taken : 16'd0);
  assign undo_next = (undo_pending & ~(phase_undo ? taken : 16'd0)) | undo_load;
  assign decrement_next = release_now ? decrement_now : decrement_pending & ~(phase_decrement ? taken : 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_pending <= '0;
      undo_pending <= '0;
      decrement_pending <= '0;
      phase_local <= 1'b0;
      phase_undo <= 1'b0;
      phase_decrement <= 1'b0;
    end else begin
      local_pending <= local_next;
      undo_pending <= undo_next;
      decrement_pending <= decrement_next;
      phase_local <= use_local;
      phase_undo <= use_undo;
      phase_decrement <= !use_local && !use_undo;
    end
  end

  // The source of each phase is selected one-hot from registers.
  assign local_entry = loc_done ? write_ptr : !write_ptr;
  assign undo_entry = early_undo ? mark_entry : release_start ? !vote_ptr : held_entry;
  assign use_undo = |undo_pending || early_undo || (release_start && undo_now_any);
  assign use_local = !use_undo && |local_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_entry <= 1'b0;
    end else if (early_undo || release_start) begin
      held_entry <= undo_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_from <= 2'd0;
    end else begin
      source_from <= source_next;
    end
  end

  assign source_next[0] = (use_local && !local_entry) || (use_undo && !undo_entry);
  assign source_next[1] = (use_local && local_entry) || (use_undo && undo_entry);

  // The pair inputs are registered from the next state of the selects and of
  // the entries they select, so the ports' bank compare starts at a flop. The
  // register holds in every cycle what the selects would give in that cycle.
  logic [1:0][63:0] entry_input_next;

  always_comb begin
    entry_input_next = entry_input;
    if (loc_done) begin
      entry_input_next[write_ptr] = loc_input_masked;
    end
  end

  assign source_input_next = ({64{source_next[0]}} & entry_input_next[0])
                           | ({64{source_next[1]}} & entry_input_next[1])
                           | ({64{!use_local && !use_undo}} & (release_start ? effective_input : move_input));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_input <= '0;
    end else begin
      source_input <= source_input_next;
    end
  end

  assign source_class = ({48{source_from[0]}} & entry_class[0]) | ({48{source_from[1]}} & entry_class[1]) | ({48{phase_decrement}} & decrement_class);

  assign source_floor = phase_decrement ? decrement_floor : 16'd0;

  // The pending mask of the next phase is registered in the same way. It is
  // split into the bits kept from the current phase, which lose this cycle's
  // takes, and the bits loaded afresh, so that the takes come in at the last
  // gate before the register.
  always_comb begin
    if (use_undo) begin
      pending_keep = undo_pending;
      pending_add = undo_load;
      pending_strip = phase_undo;
    end else if (use_local) begin
      pending_keep = loc_done ? 16'd0 : local_pending & ~local_blocked_next;
      pending_add = loc_done ? loc_valid & ~local_blocked_next : 16'd0;
      pending_strip = phase_local && !loc_done;
    end else begin
      pending_keep = release_now ? 16'd0 : decrement_pending;
      pending_add = release_now ? decrement_now : 16'd0;
      pending_strip = phase_decrement && !release_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_pending <= '0;
    end else begin
      source_pending <= pending_add | (pending_keep & ~(pending_strip ? taken : 16'd0));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_port
    voter_op_port #(
      .BANK (3'(b))
    ) u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .pending    (source_pending),
      .pair_input (source_input),
      .pair_class (source_class),
      .floor      (source_floor),
      .undo       (phase_undo),
      .op_full    (op_full[b]),
      .taken      (bank_taken[b]),
      .op_valid   (op_valid[b]),
      .op_addr    (op_addr[8*b +: 8]),
      .op_kind    (op_kind[3*b +: 3])
    );
  end

  // Settling of the marked undos

  // A bank serves requests ahead of its queued operations, so a burst of
  // requests can hold a marked undo for many cycles. The query therefore waits
  // until every bank that took a marked undo reports no operation queued or
  // in flight. Local decrements for those banks are held back until then, so
  // that the query waits for the undos alone. A query presented in the cycle
  // of the last undo's status update sees it.
  assign early_taken = phase_undo ? taken & mark : 16'd0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      marked_wait_next[b] = marked_wait[b];
      if (phase_undo && (bank_taken[b] & mark) != 16'd0) begin
        marked_wait_next[b] = 1'b1;
      end else if (ops_idle[b]) begin
        marked_wait_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_wait <= '0;
    end else begin
      marked_wait <= marked_wait_next;
    end
  end

  // Banks closed to local decrements, for the registered pending mask of a
  // local phase. A local phase is chosen only when no undo is pending or
  // loaded, so no marked undo is left to close a bank, and where it follows an
  // undo phase the mask of that phase is empty and nothing is taken. The banks
  // still closed are then those of marked_wait that do not report ops_idle,
  // and mark, the takes and the phase selects stay out of this path. The early
  // undos that a loc_done would add in the next cycle are left out, because
  // loc_start waits for busy to fall, so no loc_done comes in a local phase.
  assign marked_open_local = marked_wait & ~ops_idle;
  assign local_input_next = loc_done ? loc_input_masked : entry_input[!write_ptr];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      local_blocked_next[j] = marked_open_local[local_input_next[4*j+1 +: 3]];
    end
  end

  assign ops_settled = !loc_done && (undo_pending & mark) == 16'd0 && early_taken == 16'd0 && marked_wait == 8'd0;

  // A loc_done holds off the next loc_start for a cycle, so a release that
  // starts with it is covered by busy before any later schedule can arrive.
  // The ports' op_valid are left out: an operation on a port goes on into
  // the queue in front of its bank, and the snapshot waits for no bank.
  // Through busy they reached loc_start across the die from beside the banks
  // (-0.613 ns from port 0 on C28s).
  assign busy = loc_done || query_due || |local_pending || |undo_pending || |decrement_pending || vote_move_valid || vote_query || query_wait || release_now;

endmodule
