// Class snapshot: valid and highest nonempty class of every pair, loaded at the start of a match
module match_snapshot #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           load,
  input  logic [15:0][15:0][NCLASS-1:0]  status_next,
  output logic [15:0][15:0]              live_valid,
  output logic [15:0][15:0][2:0]         live_class,
  output logic [15:0][15:0]              snapshot_valid,
  output logic [15:0][15:0][2:0]         snapshot_class
);

  logic snapshot_clk;

  // Highest class per pair
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        live_valid[i][j] = |status_next[i][j];
        live_class[i][j] = 3'd0;
        for (int c = 0; c < NCLASS; c++) begin
          if (status_next[i][j][c]) begin
            live_class[i][j] = c[2:0];
          end
        end
      end
    end
  end

  // Open in reset, as the status rows' gates are
  clk_gate u_gate (
    .clk(clk),
    .en(load || !rst_n),
    .test_en(test_mode),
    .gclk(snapshot_clk)
  );

  // The gate is the only load enable, which saves a mux on each of these
  // flops. In test mode the snapshot therefore follows the matrix every cycle.
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= '0;
      snapshot_class <= '0;
    end else begin
      snapshot_valid <= live_valid;
      snapshot_class <= live_class;
    end
  end

endmodule
