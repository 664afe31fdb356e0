// Slot controller against an earlier version of itself with every bank idle, and its bank copies of counting
module slot_ctrl_equiv (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rd_rst_n,
  input  logic       rx_valid,
  input  logic       rx_request,
  input  logic [3:0] rx_input,
  input  logic [3:0] rx_output,
  input  logic [2:0] rx_class,
  input  logic       rx_parity_error,
  input  logic       rx_class_error,
  input  logic       rx_mark,
  input  logic       rx_overrun,
  input  logic [7:0] bank_ready,
  input  logic       voter_busy,
  input  logic       all_ready
);

  logic [8:0] outputs_new;
  logic [8:0] outputs_ref;
  logic [7:0] counting_bank;

  slot_ctrl u_new (
    .clk, .rst_n, .rd_rst_n, .rx_valid, .rx_request, .rx_input, .rx_output,
    .rx_class, .rx_parity_error, .rx_class_error, .rx_mark, .rx_overrun,
    .bank_ready, .voter_busy, .all_ready,
    .rx_hold       (outputs_new[0]),
    .loc_start     (outputs_new[1]),
    .vote          (outputs_new[2]),
    .running       (outputs_new[3]),
    .counting      (outputs_new[4]),
    .counting_bank (counting_bank),
    .ev_parity     (outputs_new[5]),
    .ev_class      (outputs_new[6]),
    .ev_dropped    (outputs_new[7]),
    .ev_overrun    (outputs_new[8])
  );

  slot_ctrl_ref u_ref (
    .clk, .rst_n, .rd_rst_n, .rx_valid, .rx_request, .rx_input, .rx_output,
    .rx_class, .rx_parity_error, .rx_class_error, .rx_mark, .rx_overrun,
    .bank_ready, .voter_busy, .all_ready,
    .bank_idle     (8'hFF),
    .rx_hold       (outputs_ref[0]),
    .loc_start     (outputs_ref[1]),
    .vote          (outputs_ref[2]),
    .running       (outputs_ref[3]),
    .counting      (outputs_ref[4]),
    .ev_parity     (outputs_ref[5]),
    .ev_class      (outputs_ref[6]),
    .ev_dropped    (outputs_ref[7]),
    .ev_overrun    (outputs_ref[8])
  );

  // Both resets are asserted in the first cycle. Every input is free after.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !rd_rst_n);
    end
    assert (outputs_new == outputs_ref);
    assert (counting_bank == {8{outputs_ref[4]}});
  end

  // Registers of both versions, so that the property is inductive
  always_comb begin
    assert (u_new.running == u_ref.running);
    assert (u_new.hold == u_ref.hold);
    assert (u_new.settle == u_ref.settle);
    assert (u_new.timer[0] == u_ref.timer[0]);
    assert (u_new.timer[1] == u_ref.timer[1]);
    assert (u_new.timer_active == u_ref.timer_active);
    assert (u_new.vote == u_ref.vote);
    assert (u_new.fixed == u_ref.fixed);
    assert (u_new.marks_to_go == u_ref.marks_to_go);
    assert (u_new.counting == u_ref.counting);
  end

endmodule
