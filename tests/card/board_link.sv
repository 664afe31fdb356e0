// One forwarded bus across the card, with its trace delay and a CRC fault injector
`timescale 1ps/1ps

module board_link #(
  parameter longint DELAY = 1000
) (
  input logic src_clk,
  input logic [5:0] src_data,
  input logic src_frame,
  output logic dst_clk,
  output logic [5:0] dst_data,
  output logic dst_frame
);

  // set by the testbench: the next frame that starts gets one data bit flipped
  bit corrupt_next = 0;
  bit cut = 0;
  bit corrupt_active = 0;
  int beat = 0;
  logic [5:0] flip;

  initial begin
    dst_clk = 1'b0;
    dst_data = '0;
    dst_frame = 1'b0;
  end

  // The counter runs one beat behind the wire, so 2 here flips a bit of beat 3.
  always @(posedge src_clk) begin
    if (src_frame) begin
      beat = 0;
      corrupt_active = corrupt_next;
      corrupt_next = 0;
    end else begin
      beat++;
    end
  end

  always_comb flip = (corrupt_active && beat == 2) ? 6'b000001 : 6'b000000;

  always @(src_clk or cut) dst_clk <= #(DELAY) src_clk & !cut;
  always @(src_data or flip or cut) dst_data <= #(DELAY) (src_data ^ flip) & {6{!cut}};
  always @(src_frame or cut) dst_frame <= #(DELAY) src_frame & !cut;

endmodule
