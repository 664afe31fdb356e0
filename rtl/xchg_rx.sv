// Peer frame receiver: captures 15-beat frames on the forwarded clock, checks
// the CRC-8 and hands each complete frame into clk. Beats 0 to 13 pass through
// the capture flops, while the last beat goes from the pins straight into the
// holding register, so the handoff toggle moves on the edge that captures
// it. The clk side loads the word on the synchronized toggle edge and reports
// done with the CRC result.
module xchg_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [5:0]  data,
  input  logic        frame,
  input  logic        clk,
  input  logic        rst_n,
  output logic        done,
  output logic        ok,
  output logic [81:0] word,
  output logic        crc_err
);

  logic [5:0]  capture_data;
  logic        capture_frame;
  logic        active;
  logic [3:0]  beat;
  logic [77:0] assembly;
  logic [7:0]  running_crc;
  logic [7:0]  beat_crc;
  logic [7:0]  final_crc;
  logic        last;
  logic [89:0] hold_word;
  logic [7:0]  hold_crc;
  logic        hold_valid;
  logic        hold_toggle;
  logic        toggle_sync;
  logic        toggle_seen;
  logic [1:0]  settle;
  logic        take;

  // Capture and assembly
  crc8 #(
    .WIDTH(6)
  ) u_beat_crc (
    .seed(capture_frame ? 8'h00 : running_crc),
    .bits(capture_data),
    .crc(beat_crc)
  );

  crc8 #(
    .WIDTH(4)
  ) u_final_crc (
    .seed(running_crc),
    .bits(capture_data[3:0]),
    .crc(final_crc)
  );

  assign last = active & ~capture_frame & (beat == 4'd13);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_data <= '0;
      capture_frame <= 1'b0;
      active <= 1'b0;
      beat <= '0;
      assembly <= '0;
      running_crc <= '0;
    end else begin
      capture_data <= data;
      capture_frame <= frame;
      if (capture_frame | (active & (beat != 4'd13))) begin
        assembly <= {capture_data, assembly[77:6]};
        running_crc <= beat_crc;
      end
      if (capture_frame) begin
        active <= 1'b1;
        beat <= 4'd1;
      end else if (active) begin
        active <= (beat != 4'd13);
        beat <= beat + 4'd1;
      end
    end
  end

  // A frame pin high on the last beat starts a new frame, so that holding
  // register is marked invalid instead of being handed over.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      hold_word <= '0;
      hold_crc <= '0;
      hold_valid <= 1'b0;
      hold_toggle <= 1'b0;
    end else if (last) begin
      hold_word <= {data, capture_data, assembly};
      hold_crc <= final_crc;
      hold_valid <= ~frame;
      hold_toggle <= ~hold_toggle;
    end
  end

  // Handoff into clk
  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hold_toggle),
    .q(toggle_sync)
  );

  // After a reset of this side alone the far toggle can sit at either value,
  // so edges are ignored until the synchronizer has settled.
  assign take = (settle == 2'd3) & (toggle_sync ^ toggle_seen) & hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      toggle_seen <= 1'b0;
      done <= 1'b0;
      ok <= 1'b0;
      crc_err <= 1'b0;
      word <= '0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      toggle_seen <= toggle_sync;
      done <= take;
      crc_err <= take & (hold_crc != hold_word[89:82]);
      if (take) begin
        ok <= (hold_crc == hold_word[89:82]);
        word <= hold_word[81:0];
      end
    end
  end

endmodule
