// Voter against an earlier version of itself, every output in every cycle, busy without the ports' op_valid
module voter_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loc_done,
  input  logic [15:0] loc_valid,
  input  logic [63:0] loc_input,
  input  logic [47:0] loc_class,
  input  logic [15:0] loc_first,
  input  logic        vote,
  input  logic        counting,
  input  logic        pa_rst_n,
  input  logic        pb_rst_n,
  input  logic        pa_done,
  input  logic        pa_ok,
  input  logic [81:0] pa_word,
  input  logic        pb_done,
  input  logic        pb_ok,
  input  logic [81:0] pb_word,
  input  logic [15:0] vote_class_valid,
  input  logic [47:0] vote_class,
  input  logic [7:0]  op_full,
  input  logic [7:0]  ops_idle
);

  localparam int WIDTH = 1 + 1 + 1 + 1 + 64 + 1 + 16 + 64 + 48 + 8 + 64 + 24 + 1 + 82 + 1 + 1 + 5 + 5 + 5 + 1 + 1 + 1 + 1;

  logic [WIDTH-1:0] outputs_new;
  logic [WIDTH-1:0] outputs_ref;

  voter u_new (
    .clk, .rst_n, .loc_done, .loc_valid, .loc_input, .loc_class, .loc_first,
    .vote, .counting, .pa_rst_n, .pb_rst_n, .pa_done, .pa_ok, .pa_word,
    .pb_done, .pb_ok, .pb_word, .vote_class_valid, .vote_class, .op_full,
    .ops_idle,
    .all_ready         (outputs_new[0]),
    .busy              (outputs_new[1]),
    .gone_flag         (outputs_new[2]),
    .vote_query        (outputs_new[3]),
    .vote_query_input  (outputs_new[4 +: 64]),
    .vote_move_valid   (outputs_new[68]),
    .vote_move         (outputs_new[69 +: 16]),
    .vote_move_input   (outputs_new[85 +: 64]),
    .vote_move_class   (outputs_new[149 +: 48]),
    .op_valid          (outputs_new[197 +: 8]),
    .op_addr           (outputs_new[205 +: 64]),
    .op_kind           (outputs_new[269 +: 24]),
    .cfg_load          (outputs_new[293]),
    .cfg_word          (outputs_new[294 +: 82]),
    .peer_a_valid      (outputs_new[376]),
    .peer_b_valid      (outputs_new[377]),
    .ev_mismatch       (outputs_new[378 +: 5]),
    .ev_no_majority    (outputs_new[383 +: 5]),
    .ev_repairs        (outputs_new[388 +: 5]),
    .ev_no_peer        (outputs_new[393]),
    .ev_peer_a_missing (outputs_new[394]),
    .ev_peer_b_missing (outputs_new[395]),
    .ev_slots          (outputs_new[396])
  );

  voter_ref u_ref (
    .clk, .rst_n, .loc_done, .loc_valid, .loc_input, .loc_class, .loc_first,
    .vote, .counting, .pa_rst_n, .pb_rst_n, .pa_done, .pa_ok, .pa_word,
    .pb_done, .pb_ok, .pb_word, .vote_class_valid, .vote_class, .op_full,
    .ops_idle,
    .all_ready         (outputs_ref[0]),
    .busy              (outputs_ref[1]),
    .gone_flag         (outputs_ref[2]),
    .vote_query        (outputs_ref[3]),
    .vote_query_input  (outputs_ref[4 +: 64]),
    .vote_move_valid   (outputs_ref[68]),
    .vote_move         (outputs_ref[69 +: 16]),
    .vote_move_input   (outputs_ref[85 +: 64]),
    .vote_move_class   (outputs_ref[149 +: 48]),
    .op_valid          (outputs_ref[197 +: 8]),
    .op_addr           (outputs_ref[205 +: 64]),
    .op_kind           (outputs_ref[269 +: 24]),
    .cfg_load          (outputs_ref[293]),
    .cfg_word          (outputs_ref[294 +: 82]),
    .peer_a_valid      (outputs_ref[376]),
    .peer_b_valid      (outputs_ref[377]),
    .ev_mismatch       (outputs_ref[378 +: 5]),
    .ev_no_majority    (outputs_ref[383 +: 5]),
    .ev_repairs        (outputs_ref[388 +: 5]),
    .ev_no_peer        (outputs_ref[393]),
    .ev_peer_a_missing (outputs_ref[394]),
    .ev_peer_b_missing (outputs_ref[395]),
    .ev_slots          (outputs_ref[396])
  );

  // All three resets are asserted in the first cycle, since the peer windows
  // are cleared by their receivers' resets alone. Every input is free after.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !pa_rst_n && !pb_rst_n);
    end
    assert (outputs_new[WIDTH-1:2] == outputs_ref[WIDTH-1:2]);
    assert (outputs_new[0] == outputs_ref[0]);

    // busy leaves out the ports' op_valid, which the banks' idle flags cover
    assert (outputs_ref[1] == (outputs_new[1] || outputs_new[197 +: 8] != 8'd0));
  end

  // Registers of both versions, and the reductions that the new one keeps in
  // registers. With these the property is inductive.
  always_comb begin
    assert (u_new.all_ready == u_ref.all_ready);
    assert (u_new.await_next == u_ref.await_next);
    assert (u_new.cfg_load == u_ref.cfg_load);
    assert (u_new.cfg_word == u_ref.cfg_word);
    assert (u_new.decrement_class == u_ref.decrement_class);
    assert (u_new.decrement_floor == u_ref.decrement_floor);
    assert (u_new.decrement_pending == u_ref.decrement_pending);
    assert (u_new.differ == u_ref.differ);
    assert (u_new.effective_input == u_ref.effective_input);
    assert (u_new.effective_valid == u_ref.effective_valid);
    assert (u_new.entry_class == u_ref.entry_class);
    assert (u_new.entry_first == u_ref.entry_first);
    assert (u_new.entry_gone == u_ref.entry_gone);
    assert (u_new.entry_input == u_ref.entry_input);
    assert (u_new.entry_valid == u_ref.entry_valid);
    assert (u_new.ev_mismatch == u_ref.ev_mismatch);
    assert (u_new.ev_no_majority == u_ref.ev_no_majority);
    assert (u_new.ev_no_peer == u_ref.ev_no_peer);
    assert (u_new.ev_peer_a_missing == u_ref.ev_peer_a_missing);
    assert (u_new.ev_peer_b_missing == u_ref.ev_peer_b_missing);
    assert (u_new.ev_repairs == u_ref.ev_repairs);
    assert (u_new.ev_slots == u_ref.ev_slots);
    assert (u_new.gone_before == u_ref.gone_before);
    assert (u_new.held_entry == u_ref.held_entry);
    assert (u_new.local_pending == u_ref.local_pending);
    assert (u_new.mark == u_ref.mark);
    assert (u_new.mark_entry == u_ref.mark_entry);
    assert (u_new.marked_wait == u_ref.marked_wait);
    assert (u_new.mismatch_seen == u_ref.mismatch_seen);
    assert (u_new.move_class == u_ref.move_class);
    assert (u_new.move_input == u_ref.move_input);
    assert (u_new.no_majority_seen == u_ref.no_majority_seen);
    assert (u_new.op_addr == u_ref.op_addr);
    assert (u_new.op_kind == u_ref.op_kind);
    assert (u_new.op_valid == u_ref.op_valid);
    assert (u_new.pa_absent == u_ref.pa_absent);
    assert (u_new.pa_preferred == u_ref.pa_preferred);
    assert (u_new.pa_window == u_ref.pa_window);
    assert (u_new.pb_absent == u_ref.pb_absent);
    assert (u_new.pb_preferred == u_ref.pb_preferred);
    assert (u_new.pb_window == u_ref.pb_window);
    assert (u_new.peer_a_valid == u_ref.peer_a_valid);
    assert (u_new.peer_b_valid == u_ref.peer_b_valid);
    assert (u_new.phase_decrement == u_ref.phase_decrement);
    assert (u_new.phase_local == u_ref.phase_local);
    assert (u_new.phase_undo == u_ref.phase_undo);
    assert (u_new.query_due == u_ref.query_due);
    assert (u_new.query_wait == u_ref.query_wait);
    assert (u_new.release_differ == u_ref.release_differ);
    assert (u_new.release_now == u_ref.release_now);
    assert (u_new.release_start == u_ref.release_start);
    assert (u_new.release_valid == u_ref.release_valid);
    assert (u_new.source_from == u_ref.source_from);
    assert (u_new.source_input == u_ref.source_input);
    assert (u_new.source_pending == u_ref.source_pending);
    assert (u_new.undo_pending == u_ref.undo_pending);
    assert (u_new.unvoted == u_ref.unvoted);
    assert (u_new.vote_move == u_ref.vote_move);
    assert (u_new.vote_move_valid == u_ref.vote_move_valid);
    assert (u_new.vote_ptr == u_ref.vote_ptr);
    assert (u_new.vote_query == u_ref.vote_query);
    assert (u_new.write_ptr == u_ref.write_ptr);
    assert (u_new.mark_any == (u_new.mark != 16'd0));
    assert (u_new.undo_now_any == (u_new.undo_now != 16'd0));
    for (int q = 0; q < 4; q++) begin
      assert (u_new.undo_now_quarter[q] == (u_new.undo_now[4*q +: 4] != 4'd0));
    end
    assert (!u_ref.phase_undo || u_ref.source_pending == u_ref.undo_pending);
  end

endmodule
