// Number of set bits in a 16-bit vector
module voter_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pair_sum;
  logic [3:0][2:0] quad_sum;
  logic [1:0][3:0] octet_sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_sum[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quad_sum[k] = {1'b0, pair_sum[2*k]} + {1'b0, pair_sum[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octet_sum[k] = {1'b0, quad_sum[2*k]} + {1'b0, quad_sum[2*k+1]};
    end
  end

  assign count = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]};

endmodule
