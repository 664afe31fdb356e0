// Reset synchronizer: asynchronous assertion, release on the second clk edge
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic sync_rst_n;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(arst_n),
    .d(1'b1),
    .q(sync_rst_n)
  );

  // Scan takes the reset straight from the pin
  assign rst_n = test_mode ? test_rst_n : sync_rst_n;

endmodule
