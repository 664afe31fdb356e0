// Round-robin pick among the requests of one class, from that class's pointer
module match_round_robin #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic [15:0]            request,
  input  logic [15:0][2:0]       request_class,
  input  logic [2:0]             top_class,
  input  logic [NCLASS-1:0][3:0] pointer,
  output logic [15:0]            pick
);

  logic [15:0]     eligible;
  logic [7:0][3:0] class_pointer;
  logic [3:0]      start;
  logic [15:0]     at_or_after;
  logic [15:0]     upper;

  // Lowest set bit, with a Sklansky prefix OR to keep the depth at four
  function automatic logic [15:0] lowest_one(logic [15:0] x);
    logic [15:0] span;
    logic [15:0] previous;
    span = x;
    for (int level = 0; level < 4; level++) begin
      previous = span;
      for (int i = 0; i < 16; i++) begin
        if (i[level]) begin
          span[i] = previous[i] | previous[((i >> level) << level) - 1];
        end
      end
    end
    return x & ~{span[14:0], 1'b0};
  endfunction

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      eligible[i] = request[i] && request_class[i] == top_class;
    end
  end

  // The class is registered, so the pointer select and its thermometer
  // settle in parallel with the eligible set
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      class_pointer[c] = (c < NCLASS) ? pointer[c % NCLASS] : 4'd0;
    end
    start = class_pointer[top_class];
    for (int i = 0; i < 16; i++) begin
      at_or_after[i] = i[3:0] >= start;
    end
  end

  // First eligible request at or after the pointer, else the first one
  always_comb begin
    upper = eligible & at_or_after;
    pick = (|upper) ? lowest_one(upper) : lowest_one(eligible);
  end

endmodule
