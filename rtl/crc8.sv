// CRC-8 (x^8 + x^2 + x + 1) over WIDTH bits, bits[0] entering first
module crc8 #(
  parameter int WIDTH = 6
) (
  input  logic [7:0]       seed,
  input  logic [WIDTH-1:0] bits,
  output logic [7:0]       crc
);

  always_comb begin
    crc = seed;
    for (int i = 0; i < WIDTH; i++) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
  end

endmodule
