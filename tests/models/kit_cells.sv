// Behavioural models of the kit cells that the RTL instantiates, for the
// project's own Verilator runs. The sign-off command brings its own models.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_buf_8 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule

module sg13g2_dfrbp_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q,
  output logic Q_N
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  inout  wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule

module sg13g2_IOPadIOVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);
endmodule
