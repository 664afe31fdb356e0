// Clock gate, latch-based, with a test enable that forces the clock on
module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .CLK(clk),
    .GATE(en),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule
