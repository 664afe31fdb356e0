// Status matrix: one nonempty bit per input, output and class, written by the banks
module match_status #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic [7:0]                        update_valid,
  input  logic [7:0][7:0]                   update_addr,
  input  logic [7:0]                        update_set,
  output logic [15:0][15:0][NCLASS-1:0]     status_next
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic                          bank_clk;
    logic [1:0][15:0][NCLASS-1:0]  rows;
    logic [1:0][15:0][NCLASS-1:0]  rows_next;

    // Open while in reset, so that the rows see clock edges then. A reset that
    // is already low when simulation starts otherwise never clears them.
    clk_gate u_gate (
      .clk(clk),
      .en(update_valid[b] || !rst_n),
      .test_en(test_mode),
      .gclk(bank_clk)
    );

    // The gate is open every cycle in test mode, so the write still needs the valid
    always_comb begin
      rows_next = rows;
      for (int c = 0; c < NCLASS; c++) begin
        if (update_valid[b] && update_addr[b][2:0] == c[2:0]) begin
          rows_next[update_addr[b][7]][update_addr[b][6:3]][c] = update_set[b];
        end
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        rows <= '0;
      end else begin
        rows <= rows_next;
      end
    end

    assign status_next[2*b] = rows_next[0];
    assign status_next[2*b+1] = rows_next[1];
  end

endmodule
