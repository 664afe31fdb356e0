// Clock chain, logic chain and hold buffers for the timing checks' failure cases
module tiny (clk, d, q);
  input clk;
  input d;
  output q;

  wire one;
  wire first_q;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  wire logic_1;
  wire logic_2;
  wire logic_3;
  wire logic_4;
  wire logic_5;
  wire logic_6;
  wire logic_7;
  wire logic_8;
  wire logic_9;
  wire logic_10;
  wire logic_11;
  wire logic_12;
  wire logic_13;
  wire logic_14;
  wire logic_15;
  wire logic_16;
  wire logic_17;
  wire logic_18;
  wire logic_19;
  wire logic_20;
  wire logic_21;
  wire logic_22;
  wire logic_23;
  wire logic_24;
  wire held_1;
  wire held_2;
  wire held_3;
  wire held_4;

  sg13g2_tiehi tie (.L_HI(one));

  sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clk), .X(clock_1));
  sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_1), .X(clock_2));
  sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clock_2), .X(clock_3));
  sg13g2_dlygate4sd3_1 clock_delay_4 (.A(clock_3), .X(clock_4));
  sg13g2_dlygate4sd3_1 clock_delay_5 (.A(clock_4), .X(clock_5));
  sg13g2_dlygate4sd3_1 clock_delay_6 (.A(clock_5), .X(clock_6));
  sg13g2_dlygate4sd3_1 clock_delay_7 (.A(clock_6), .X(clock_7));
  sg13g2_dlygate4sd3_1 clock_delay_8 (.A(clock_7), .X(clock_8));
  sg13g2_dlygate4sd3_1 clock_delay_9 (.A(clock_8), .X(clock_9));
  sg13g2_dlygate4sd3_1 clock_delay_10 (.A(clock_9), .X(clock_10));
  sg13g2_dlygate4sd3_1 clock_delay_11 (.A(clock_10), .X(clock_11));
  sg13g2_dlygate4sd3_1 clock_delay_12 (.A(clock_11), .X(clock_12));

  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(one), .Q(first_q));

  sg13g2_inv_1 logic_inv_1 (.A(first_q), .Y(logic_1));
  sg13g2_inv_1 logic_inv_2 (.A(logic_1), .Y(logic_2));
  sg13g2_inv_1 logic_inv_3 (.A(logic_2), .Y(logic_3));
  sg13g2_inv_1 logic_inv_4 (.A(logic_3), .Y(logic_4));
  sg13g2_inv_1 logic_inv_5 (.A(logic_4), .Y(logic_5));
  sg13g2_inv_1 logic_inv_6 (.A(logic_5), .Y(logic_6));
  sg13g2_inv_1 logic_inv_7 (.A(logic_6), .Y(logic_7));
  sg13g2_inv_1 logic_inv_8 (.A(logic_7), .Y(logic_8));
  sg13g2_inv_1 logic_inv_9 (.A(logic_8), .Y(logic_9));
  sg13g2_inv_1 logic_inv_10 (.A(logic_9), .Y(logic_10));
  sg13g2_inv_1 logic_inv_11 (.A(logic_10), .Y(logic_11));
  sg13g2_inv_1 logic_inv_12 (.A(logic_11), .Y(logic_12));
  sg13g2_inv_1 logic_inv_13 (.A(logic_12), .Y(logic_13));
  sg13g2_inv_1 logic_inv_14 (.A(logic_13), .Y(logic_14));
  sg13g2_inv_1 logic_inv_15 (.A(logic_14), .Y(logic_15));
  sg13g2_inv_1 logic_inv_16 (.A(logic_15), .Y(logic_16));
  sg13g2_inv_1 logic_inv_17 (.A(logic_16), .Y(logic_17));
  sg13g2_inv_1 logic_inv_18 (.A(logic_17), .Y(logic_18));
  sg13g2_inv_1 logic_inv_19 (.A(logic_18), .Y(logic_19));
  sg13g2_inv_1 logic_inv_20 (.A(logic_19), .Y(logic_20));
  sg13g2_inv_1 logic_inv_21 (.A(logic_20), .Y(logic_21));
  sg13g2_inv_1 logic_inv_22 (.A(logic_21), .Y(logic_22));
  sg13g2_inv_1 logic_inv_23 (.A(logic_22), .Y(logic_23));
  sg13g2_inv_1 logic_inv_24 (.A(logic_23), .Y(logic_24));

  sg13g2_dlygate4sd3_1 hold1 (.A(logic_24), .X(held_1));
  sg13g2_dlygate4sd3_1 hold2 (.A(held_1), .X(held_2));
  sg13g2_dlygate4sd3_1 hold3 (.A(held_2), .X(held_3));
  sg13g2_dlygate4sd3_1 hold4 (.A(held_3), .X(held_4));

  sg13g2_dfrbpq_1 last (.CLK(clock_12), .D(held_4), .RESET_B(one), .Q(q));
endmodule
