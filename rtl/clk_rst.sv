// Test clock muxes, forwarded-clock gates and the reset synchronizers of
// every domain. Each forwarded clock is clk through a clock gate that a phase
// flop opens on alternate cycles, so the clk tree meets a gate, not a divider
// register. In test mode every clock is taken from clk and every reset from
// the rst_n pin, so scan controls both. Soft resets release on the domain's
// own clock, and the transmitters after the first divided-clock edge.
module clk_rst (
  input  logic clk,
  input  logic req_clk_pad,
  input  logic pa_clk_pad,
  input  logic pb_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic soft_core,
  input  logic soft_req,
  input  logic soft_pa,
  input  logic soft_pb,
  output logic req_clk,
  output logic pa_clk,
  output logic pb_clk,
  output logic spi_sck,
  output logic gnt_clk,
  output logic cfg_clk,
  output logic chip_rst_n,
  output logic core_rst_n,
  output logic req_rst_n,
  output logic req_rd_rst_n,
  output logic pa_rst_n,
  output logic pa_rd_rst_n,
  output logic pb_rst_n,
  output logic pb_rd_rst_n,
  output logic gnt_rst_n,
  output logic cfg_rst_n
);

  // Receive and SPI clocks
  clk_mux u_req_mux (
    .clk0(req_clk_pad),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(req_clk)
  );

  clk_mux u_pa_mux (
    .clk0(pa_clk_pad),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(pa_clk)
  );

  clk_mux u_pb_mux (
    .clk0(pb_clk_pad),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(pb_clk)
  );

  clk_mux u_sck_mux (
    .clk0(spi_sck_pad),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(spi_sck)
  );

  // Grant bus clock, clk/2
  // The phase flop toggles on every clk edge after the chip reset, and the
  // gate passes the edges at which the flop rises. The gate stays shut while
  // the chip reset is asserted, so the pin is low then. In test mode its test
  // enable passes every clk edge.
  logic gnt_phase;
  logic gnt_phase_n;
  logic gnt_enable;
  logic gnt_gclk;

  sg13g2_dfrbp_1 u_gnt_phase (
    .CLK(clk),
    .D(gnt_phase_n),
    .RESET_B(chip_rst_n),
    .Q(gnt_phase),
    .Q_N(gnt_phase_n)
  );

  assign gnt_enable = gnt_phase_n & chip_rst_n;

  clk_gate u_gnt_gate (
    .clk(clk),
    .en(gnt_enable),
    .test_en(test_mode),
    .gclk(gnt_gclk)
  );

  sg13g2_buf_8 u_gnt_buf (
    .A(gnt_gclk),
    .X(gnt_clk)
  );

  // Configuration bus clock, clk/2
  logic cfg_phase;
  logic cfg_phase_n;
  logic cfg_enable;
  logic cfg_gclk;

  sg13g2_dfrbp_1 u_cfg_phase (
    .CLK(clk),
    .D(cfg_phase_n),
    .RESET_B(chip_rst_n),
    .Q(cfg_phase),
    .Q_N(cfg_phase_n)
  );

  assign cfg_enable = cfg_phase_n & chip_rst_n;

  clk_gate u_cfg_gate (
    .clk(clk),
    .en(cfg_enable),
    .test_en(test_mode),
    .gclk(cfg_gclk)
  );

  sg13g2_buf_8 u_cfg_buf (
    .A(cfg_gclk),
    .X(cfg_clk)
  );

  // Reset sources
  // Soft bits come from scan flops, so they are masked in test mode to keep
  // every synchronizer reset under the control of the rst_n pin.
  logic core_arst_n;
  logic req_arst_n;
  logic pa_arst_n;
  logic pb_arst_n;

  assign core_arst_n = rst_n_pad & (test_mode | ~(soft_core | soft_req));
  assign req_arst_n = rst_n_pad & (test_mode | ~soft_req);
  assign pa_arst_n = rst_n_pad & (test_mode | ~soft_pa);
  assign pb_arst_n = rst_n_pad & (test_mode | ~soft_pb);

  // Synchronizers
  reset_sync u_chip_rst (
    .clk(clk),
    .arst_n(rst_n_pad),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(chip_rst_n)
  );

  reset_sync u_core_rst (
    .clk(clk),
    .arst_n(core_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(core_rst_n)
  );

  reset_sync u_req_rst (
    .clk(req_clk),
    .arst_n(req_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(req_rst_n)
  );

  reset_sync u_req_rd_rst (
    .clk(clk),
    .arst_n(req_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(req_rd_rst_n)
  );

  reset_sync u_pa_rst (
    .clk(pa_clk),
    .arst_n(pa_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(pa_rst_n)
  );

  reset_sync u_pa_rd_rst (
    .clk(clk),
    .arst_n(pa_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(pa_rd_rst_n)
  );

  reset_sync u_pb_rst (
    .clk(pb_clk),
    .arst_n(pb_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(pb_rst_n)
  );

  reset_sync u_pb_rd_rst (
    .clk(clk),
    .arst_n(pb_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n_pad),
    .rst_n(pb_rd_rst_n)
  );

  // Transmitter resets
  // The bus-side flops get no clock while rst_n holds the phase flops, so we
  // hold their reset until the divided clock has risen once and release it
  // on a clk edge where that clock does not rise. A high phase flop means the
  // gate passed the last clk edge. Simulation can then clear them at that
  // edge even when the reset was low from time 0, and the release always has
  // a full clk cycle before the next rising edge.
  logic gnt_hold_n;
  logic cfg_hold_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gnt_hold_n <= 1'b0;
      cfg_hold_n <= 1'b0;
    end else begin
      gnt_hold_n <= gnt_hold_n | gnt_phase;
      cfg_hold_n <= cfg_hold_n | cfg_phase;
    end
  end

  assign gnt_rst_n = test_mode ? rst_n_pad : gnt_hold_n;
  assign cfg_rst_n = test_mode ? rst_n_pad : cfg_hold_n;

endmodule
