// Frame transmitter for one forwarded bus, sending each word as 15 beats of
// 6 bits with its CRC-8. A load raises a request toggle on clk, and the tx_clk
// side starts the frame once the previous one has sent its last beat, so
// frames can follow back to back. The toggle only moves on clk edges between
// tx_clk edges, which gives every clk to tx_clk path a full clk period and
// makes RTL simulation, where a divided clock rises a delta late, send the
// same beats as the silicon.
module frame_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_clk,
  input  logic        load,
  input  logic [81:0] word,
  output logic [5:0]  data,
  output logic        frame,
  output logic        busy
);

  localparam logic [3:0] IDLE = 4'd15;

  logic        tx_phase;
  logic        phase_seen;
  logic        between_edges;
  logic        pending;
  logic        request;
  logic        taken;
  logic        outstanding;
  logic        wanted;
  logic        start;
  logic [3:0]  beat;
  logic [75:0] shift;
  logic [7:0]  crc;
  logic [7:0]  beat_crc;
  logic [7:0]  final_crc;

  // clk side. tx_phase flips on every tx_clk edge, so while it differs from
  // its copy on clk the next clk edge falls between two tx_clk edges.
  assign between_edges = tx_phase ^ phase_seen;
  assign outstanding = request ^ taken;
  assign wanted = pending | (load & ~outstanding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      phase_seen <= tx_phase;
      pending <= wanted & ~between_edges;
      request <= request ^ (wanted & between_edges);
    end
  end

  assign busy = pending | outstanding | (beat != IDLE);

  // tx_clk side. The CRC runs along the beats as they leave, and beat 13
  // carries its low two bits next to the last four word bits.
  assign start = outstanding & (beat[3:1] == 3'b111);

  crc8 #(
    .WIDTH(6)
  ) u_beat_crc (
    .seed(start ? 8'h00 : crc),
    .bits(start ? word[5:0] : shift[5:0]),
    .crc(beat_crc)
  );

  crc8 #(
    .WIDTH(4)
  ) u_final_crc (
    .seed(crc),
    .bits(shift[3:0]),
    .crc(final_crc)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase <= 1'b0;
      taken <= 1'b0;
      beat <= IDLE;
      shift <= '0;
      crc <= '0;
      data <= '0;
      frame <= 1'b0;
    end else begin
      tx_phase <= ~tx_phase;
      frame <= start;
      if (start) begin
        taken <= request;
        beat <= 4'd0;
        shift <= word[81:6];
        crc <= beat_crc;
        data <= word[5:0];
      end else begin
        if (beat != IDLE) begin
          beat <= (beat == 4'd14) ? IDLE : beat + 4'd1;
        end
        shift <= {6'd0, shift[75:6]};
        if (beat == 4'd12) begin
          crc <= final_crc;
          data <= {final_crc[1:0], shift[3:0]};
        end else if (beat == 4'd13) begin
          data <= crc[7:2];
        end else begin
          data <= shift[5:0];
        end
        if (beat < 4'd12) begin
          crc <= beat_crc;
        end
      end
    end
  end

endmodule
