// SEC-DED check bits for a 25-bit count
module secded_enc (
  input  logic [24:0] count,
  output logic [5:0]  check
);

  // Hamming positions of the count bits, skipping the powers of two
  localparam logic [124:0] POSITION = {
    5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22,
    5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12,
    5'd11, 5'd10, 5'd9,  5'd7,  5'd6,  5'd5,  5'd3
  };

  logic [4:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < 25; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (POSITION[5*i+k]) begin
          hamming[k] = hamming[k] ^ count[i];
        end
      end
    end
  end

  // Even overall parity keeps the all-zero word a clean zero count
  assign check = {^{count, hamming}, hamming};

endmodule
