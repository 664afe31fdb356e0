// Eight copies of one register, one for each bank's region
module bank_copies (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       d,
  output logic [7:0] q
);

  // Synthesis merges copies that share a process (one vector in one process
  // lost seven of its eight bits), so each has a process of its own with the
  // keep
  for (genvar b = 0; b < 8; b++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        q[b] <= 1'b0;
      end else begin
        q[b] <= d;
      end
    end
  end

endmodule
