// Small block of kit cells for the hand-off read-back cases
module tiny_block (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input [1:0] b;
  output y;

  wire a_buffered;
  wire d;

  sg13g2_buf_1 u_buffer (.A(a), .X(a_buffered));
  sg13g2_and3_1 u_and (.A(a_buffered), .B(b[0]), .C(b[1]), .X(d));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(y));
endmodule
