// Configuration bus transmitter, the voted schedule to the crossbar slices
module cfg_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_clk,
  input  logic        load,
  input  logic [81:0] word,
  output logic [5:0]  data,
  output logic        frame,
  output logic        busy
);

  frame_tx u_frame_tx (
    .clk(clk),
    .rst_n(rst_n),
    .tx_clk(tx_clk),
    .load(load),
    .word(word),
    .data(data),
    .frame(frame),
    .busy(busy)
  );

endmodule
