// Grant and accept pointers per class, moved only by the voted schedule.
// Grant pointers take every move at once. Accept pointers take one move per
// input a cycle, from the highest output down, so the lowest output naming an
// input and class wins. An input named by more than three moves (a vote of
// well-formed schedules names it at most twice) can miss a start presented in
// the cycle after the vote.
module match_pointers #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            move_valid,
  input  logic [15:0]                     move,
  input  logic [15:0][3:0]                move_input,
  input  logic [15:0][2:0]                move_class,
  output logic [15:0][NCLASS-1:0][3:0]    grant_pointer,
  output logic [15:0][NCLASS-1:0][3:0]    accept_pointer
);

  logic                          pointer_clk;
  logic [15:0]                   pending;
  logic [15:0]                   waiting;
  logic [15:0]                   applied;
  logic [15:0][15:0]             highest;
  logic [15:0]                   input_write;
  logic [15:0][2:0]              input_class;
  logic [15:0][3:0]              input_output;
  logic [15:0][NCLASS-1:0][3:0]  grant_next;
  logic [15:0][NCLASS-1:0][3:0]  accept_next;

  // Moves still to be taken by the accept pointers
  assign waiting = move_valid ? move : pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= waiting & ~applied;
    end
  end

  // Grant pointers. The move registers hold until the next vote, so writing
  // them again in the following cycles changes nothing.
  always_comb begin
    grant_next = grant_pointer;
    for (int j = 0; j < 16; j++) begin
      for (int c = 0; c < NCLASS; c++) begin
        if (move[j] && move_class[j] == c[2:0]) begin
          grant_next[j][c] = move_input[j] + 4'd1;
        end
      end
    end
  end

  // Highest set bit, through a Sklansky prefix OR from the top
  function automatic logic [15:0] highest_one(logic [15:0] x);
    logic [15:0] span;
    logic [15:0] previous;
    span = x;
    for (int level = 0; level < 4; level++) begin
      previous = span;
      for (int i = 0; i < 16; i++) begin
        if (!i[level]) begin
          span[i] = previous[i] | previous[((i >> level) << level) + (1 << level)];
        end
      end
    end
    return x & ~{1'b0, span[15:1]};
  endfunction

  // Highest waiting output for each input
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [15:0] named;
      for (int j = 0; j < 16; j++) begin
        named[j] = waiting[j] && move_input[j] == i[3:0];
      end
      highest[i] = highest_one(named);
      input_write[i] = |named;
    end
  end

  always_comb begin
    applied = '0;
    for (int i = 0; i < 16; i++) begin
      input_class[i] = 3'd0;
      input_output[i] = 4'd0;
      for (int j = 0; j < 16; j++) begin
        if (highest[i][j]) begin
          input_class[i] = input_class[i] | move_class[j];
          input_output[i] = input_output[i] | (j[3:0] + 4'd1);
        end
      end
      applied = applied | highest[i];
    end
  end

  // Accept pointers
  always_comb begin
    accept_next = accept_pointer;
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < NCLASS; c++) begin
        if (input_write[i] && input_class[i] == c[2:0]) begin
          accept_next[i][c] = input_output[i];
        end
      end
    end
  end

  // Open in reset, as the status rows' gates are
  clk_gate u_gate (
    .clk(clk),
    .en(move_valid || |pending || !rst_n),
    .test_en(test_mode),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      grant_pointer <= grant_next;
      accept_pointer <= accept_next;
    end
  end

endmodule
