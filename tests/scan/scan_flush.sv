// Shift-mode flush of the six scan chains
module scan_flush (
  output logic       clk,
  output logic       rst_n,
  output logic [5:0] scan_in,
  input  logic [5:0] scan_out
);

  `include "scan_lengths.svh"

  localparam int CHAINS = 6;
  localparam int EXTRA = 256;
  localparam time PERIOD = 50ns;

  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [31:0] pattern [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int failures;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_in = '0;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Reset, then shift only
    repeat (4) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    rst_n = 1'b1;

    // Each chain gets its own pseudo-random stream. The bit sent before edge t
    // leaves the chain after edge t + length - 1.
    for (int edge_count = 0; edge_count < longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      sent.push_back(scan_in);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[edge_count - CHAIN_LENGTH[chain] + 1][chain]) begin
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong%s", chain, CHAIN_LENGTH[chain],
               checked[chain], wrong[chain],
               wrong[chain] > 0 ? $sformatf(", first after edge %0d", first_wrong[chain]) : "");
      if (wrong[chain] > 0 || checked[chain] < EXTRA) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
