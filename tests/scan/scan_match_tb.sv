// Scan flush of the stitched matcher netlist
module scan_match_tb;

  logic       clk;
  logic       rst_n;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  scan_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  katun_match u_match (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_valid('0),
    .st_addr('0),
    .st_set('0),
    .loc_start(1'b0),
    .loc_done(),
    .loc_valid(),
    .loc_input(),
    .loc_class(),
    .loc_first(),
    .vote_query(1'b0),
    .vote_query_input('0),
    .vote_class_valid(),
    .vote_class(),
    .vote_move_valid(1'b0),
    .vote_move('0),
    .vote_move_input('0),
    .vote_move_class('0)
  );

endmodule
