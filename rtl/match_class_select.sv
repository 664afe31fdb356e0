// Highest class among up to 16 requests
module match_class_select (
  input  logic [15:0]      request,
  input  logic [15:0][2:0] request_class,
  output logic [2:0]       top_class
);

  logic       found_2;
  logic [1:0] found_1;
  logic [3:0] found_0;

  // Each bit is searched for every value of the bits above it at once, and
  // the upper bits then select, which keeps the three bits off one chain.
  always_comb begin
    found_2 = 1'b0;
    found_1 = '0;
    found_0 = '0;
    for (int i = 0; i < 16; i++) begin
      found_2 = found_2 | (request[i] & request_class[i][2]);
      for (int p = 0; p < 2; p++) begin
        found_1[p] = found_1[p] | (request[i] & request_class[i][1] & (request_class[i][2] == p[0]));
      end
      for (int p = 0; p < 4; p++) begin
        found_0[p] = found_0[p] | (request[i] & request_class[i][0] & (request_class[i][2:1] == p[1:0]));
      end
    end
    top_class[2] = found_2;
    top_class[1] = found_1[top_class[2]];
    top_class[0] = found_0[top_class[2:1]];
  end

endmodule
