// Receives the 15-beat frames of one forwarded bus and keeps them in order
`timescale 1ps/1ps

module frame_monitor
  import card_pkg::*;
#(
  parameter string NAME = "bus"
) (
  input logic bus_clk,
  input logic [5:0] bus_data,
  input logic bus_frame
);

  frame_t frames[$];
  int protocol_errors = 0;
  int crc_errors = 0;
  int beat = BEATS;
  logic [89:0] word;
  longint frame_rise;
  longint frame_start;
  bit show = 0;

  initial show = $test$plusargs("show_frames");

  // start time is the frame pin edge, one forwarded period ahead of its capture
  always @(posedge bus_frame) frame_rise = $time;

  always @(posedge bus_clk) begin
    if (bus_frame) begin
      if (beat != BEATS) protocol_errors++;
      beat = 0;
      word = '0;
      frame_start = frame_rise;
    end else if (beat == BEATS && bus_data != 6'd0) begin
      protocol_errors++;
    end

    if (beat < BEATS) begin
      word[6*beat +: 6] = bus_data;
      beat++;
      if (beat == BEATS) begin
        frame_t received;
        received.start = frame_start;
        received.word = word;
        received.crc_ok = (crc8(word[81:0]) == word[89:82]);
        if (!received.crc_ok) crc_errors++;
        frames.push_back(received);
        if (show) $display("  %0t %s %h crc %0d", frame_start, NAME, word, received.crc_ok);
      end
    end
  end

  function automatic void clear();
    frames.delete();
    protocol_errors = 0;
    crc_errors = 0;
  endfunction

endmodule
