// Operations of the voter waiting in front of one counter bank, eight
// entries. The bank takes the head only in a cycle in which it issues it, so
// an operation waits here, not in the bank, while the bank serves increments
// or holds for a snapshot. The queue refuses entries in reset and during the
// zero fill.
module op_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ready,
  input  logic       in_valid,
  input  logic [7:0] in_addr,
  input  logic [2:0] in_kind,
  output logic       in_full,
  output logic       out_valid,
  output logic [7:0] out_addr,
  output logic [2:0] out_kind,
  input  logic       out_take,
  output logic       empty
);

  logic [7:0] entry_addr [8];
  logic [2:0] entry_kind [8];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       push;
  logic       pop;

  assign in_full = !ready || count[3];
  assign push = in_valid && !in_full;
  assign empty = (count == 4'd0);
  assign out_valid = !empty;
  assign out_addr = entry_addr[head];
  assign out_kind = entry_kind[head];
  assign pop = out_take && !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_addr[i] <= 8'd0;
        entry_kind[i] <= 3'd0;
      end
    end else if (push) begin
      entry_addr[tail] <= in_addr;
      entry_kind[tail] <= in_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

endmodule
