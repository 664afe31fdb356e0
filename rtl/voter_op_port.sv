// Operation port of one counter bank, lowest pending output first
module voter_op_port #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pending,
  input  logic [63:0] pair_input,
  input  logic [47:0] pair_class,
  input  logic [15:0] floor,
  input  logic        undo,
  input  logic        op_full,
  output logic [15:0] taken,
  output logic        op_valid,
  output logic [7:0]  op_addr,
  output logic [2:0]  op_kind
);

  logic [15:0] candidate;
  logic [15:0] lowest;
  logic        load;
  logic [7:0]  addr_next;
  logic        floor_next;
  logic [1:0]  kind_code;

  // Outputs whose input sits in this bank
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      candidate[j] = pending[j] && pair_input[4*j+1 +: 3] == BANK;
    end
  end

  // Lowest candidate in two levels of four, to keep the pick shallow.
  logic [2:0] group_any;
  logic [3:0] group_before;

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_any[g] = |candidate[4*g +: 4];
  end

  assign group_before[0] = 1'b0;
  assign group_before[1] = group_any[0];
  assign group_before[2] = group_any[0] || group_any[1];
  assign group_before[3] = group_any[0] || group_any[1] || group_any[2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      lowest[4*g] = candidate[4*g] && !group_before[g];
      lowest[4*g+1] = candidate[4*g+1] && !candidate[4*g] && !group_before[g];
      lowest[4*g+2] = candidate[4*g+2] && !(|candidate[4*g +: 2]) && !group_before[g];
      lowest[4*g+3] = candidate[4*g+3] && !(|candidate[4*g +: 3]) && !group_before[g];
    end
  end

  // One-hot select
  always_comb begin
    addr_next = 8'd0;
    floor_next = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (lowest[j]) begin
        addr_next = addr_next | {pair_input[4*j], 4'(j), pair_class[3*j +: 3]};
        floor_next = floor_next | floor[j];
      end
    end
  end

  // A held operation stays on the port while the bank queue is full.
  assign load = !op_valid || !op_full;
  assign taken = load ? lowest : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_addr <= 8'd0;
      kind_code <= 2'd0;
    end else if (load) begin
      op_valid <= |candidate;
      op_addr <= addr_next;
      kind_code <= {floor_next, undo};
    end
  end

  assign op_kind = {1'b0, kind_code};

endmodule
