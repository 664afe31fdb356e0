// SEC-DED correction of a 25-bit count with its six check bits
module secded_dec (
  input  logic [30:0] word,
  output logic [24:0] count,
  output logic        single_error,
  output logic        double_error
);

  localparam logic [124:0] POSITION = {
    5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22,
    5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12,
    5'd11, 5'd10, 5'd9,  5'd7,  5'd6,  5'd5,  5'd3
  };

  logic [5:0] expected;
  logic [4:0] syndrome;
  logic       parity;

  secded_enc u_expected (
    .count(word[24:0]),
    .check(expected)
  );

  assign syndrome = word[29:25] ^ expected[4:0];

  // Parity over the whole received word, rebuilt from the fresh check bits
  assign parity = word[30] ^ expected[5] ^ (^syndrome);

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      count[i] = word[i] ^ (parity && (syndrome == POSITION[5*i +: 5]));
    end
  end

  // Syndrome 31 names no bit of the 30-bit code and counts as a double error
  assign single_error = parity && (syndrome != 5'd31);
  assign double_error = (!parity && (syndrome != 5'd0)) || (parity && (syndrome == 5'd31));

endmodule
