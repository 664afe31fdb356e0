// BIST controller against an earlier version of itself, with its bank copies of the expected value
module mbist_equiv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         allow,
  input  logic [255:0] bist_rdata
);

  localparam int WIDTH = 1 + 1 + 8 + 32 + 1 + 8 + 1 + 1 + 1 + 8 + 1;

  logic [WIDTH-1:0] outputs_new;
  logic [WIDTH-1:0] outputs_ref;

  mbist u_new (
    .clk, .rst_n, .start, .allow, .bist_rdata,
    .bist_sel   (outputs_new[0]),
    .bist_wen   (outputs_new[1]),
    .bist_waddr (outputs_new[2 +: 8]),
    .bist_wdata (outputs_new[10 +: 32]),
    .bist_ren   (outputs_new[42]),
    .bist_raddr (outputs_new[43 +: 8]),
    .busy       (outputs_new[51]),
    .done       (outputs_new[52]),
    .fail       (outputs_new[53]),
    .fail_banks (outputs_new[54 +: 8]),
    .ev_fail    (outputs_new[62])
  );

  mbist_ref u_ref (
    .clk, .rst_n, .start, .allow, .bist_rdata,
    .bist_sel   (outputs_ref[0]),
    .bist_wen   (outputs_ref[1]),
    .bist_waddr (outputs_ref[2 +: 8]),
    .bist_wdata (outputs_ref[10 +: 32]),
    .bist_ren   (outputs_ref[42]),
    .bist_raddr (outputs_ref[43 +: 8]),
    .busy       (outputs_ref[51]),
    .done       (outputs_ref[52]),
    .fail       (outputs_ref[53]),
    .fail_banks (outputs_ref[54 +: 8]),
    .ev_fail    (outputs_ref[62])
  );

  // The reset is asserted in the first cycle. Every input is free after.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (outputs_new == outputs_ref);
  end

  // Registers of both versions, so that the property is inductive
  always_comb begin
    assert (u_new.state == u_ref.state);
    assert (u_new.element == u_ref.element);
    assert (u_new.address == u_ref.address);
    assert (u_new.write_phase == u_ref.write_phase);
    assert (u_new.check_sent == u_ref.check_sent);
    assert (u_new.expect_sent == u_ref.expect_sent);
    assert (u_new.check_pending == u_ref.check_pending);
    assert (u_new.expect_pending == u_ref.expect_pending);
    assert (u_new.check_now == u_ref.check_now);
    assert (u_new.expect_bank == {8{u_ref.expect_now}});
    assert (u_new.done == u_ref.done);
    assert (u_new.fail_banks == u_ref.fail_banks);
    assert (u_new.ev_fail == u_ref.ev_fail);
  end

endmodule
