// Katun-SCH pad ring around the scheduler core
// Lint misses the read of a bus bit through a pad's inout pin, so the
// input buses are exempt from its unused-signal check.
module katun_chip (
  input  wire        clk,
  input  wire        req_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        req_valid,
  input  wire        req_mark,
  input  wire        pa_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]  pa_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        pa_frame,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  output wire        alarm,
  input  wire        pb_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]  pb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        pb_frame,
  output wire        gnt_clk,
  output wire [5:0]  gnt_data,
  output wire        gnt_frame,
  output wire        cfg_clk,
  output wire [5:0]  cfg_data,
  output wire        cfg_frame,
  input  wire        test_mode,
  input  wire        scan_en
);

  wire        clk_core;
  wire        req_clk_core;
  wire [11:0] req_data_core;
  wire        req_valid_core;
  wire        req_mark_core;
  wire        pa_clk_core;
  wire [5:0]  pa_data_core;
  wire        pa_frame_core;
  wire        spi_sck_core;
  wire        spi_csn_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        rst_n_core;
  wire        alarm_core;
  wire        pb_clk_core;
  wire [5:0]  pb_data_core;
  wire        pb_frame_core;
  wire        gnt_clk_core;
  wire [5:0]  gnt_data_core;
  wire        gnt_frame_core;
  wire        cfg_clk_core;
  wire [5:0]  cfg_data_core;
  wire        cfg_frame_core;
  wire        test_mode_core;
  wire        scan_en_core;

  katun_core u_core (
    .clk(clk_core),
    .rst_n(rst_n_core),
    .req_clk(req_clk_core),
    .req_data(req_data_core),
    .req_valid(req_valid_core),
    .req_mark(req_mark_core),
    .pa_clk(pa_clk_core),
    .pa_data(pa_data_core),
    .pa_frame(pa_frame_core),
    .pb_clk(pb_clk_core),
    .pb_data(pb_data_core),
    .pb_frame(pb_frame_core),
    .spi_sck(spi_sck_core),
    .spi_csn(spi_csn_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .alarm(alarm_core),
    .gnt_clk(gnt_clk_core),
    .gnt_data(gnt_data_core),
    .gnt_frame(gnt_frame_core),
    .cfg_clk(cfg_clk_core),
    .cfg_data(cfg_data_core),
    .cfg_frame(cfg_frame_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(pa_data_core)
  );

  // Pad supply pins are left open here and joined by the flow
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // West: request bus and core clock
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );

  sg13g2_IOPadIn u_pad_req_clk (
    .pad(req_clk),
    .p2c(req_clk_core)
  );

  sg13g2_IOPadIn u_pad_req_valid (
    .pad(req_valid),
    .p2c(req_valid_core)
  );

  sg13g2_IOPadIn u_pad_req_mark (
    .pad(req_mark),
    .p2c(req_mark_core)
  );

  sg13g2_IOPadIn u_pad_req_data_0 (
    .pad(req_data[0]),
    .p2c(req_data_core[0])
  );

  sg13g2_IOPadIn u_pad_req_data_1 (
    .pad(req_data[1]),
    .p2c(req_data_core[1])
  );

  sg13g2_IOPadIn u_pad_req_data_2 (
    .pad(req_data[2]),
    .p2c(req_data_core[2])
  );

  sg13g2_IOPadIn u_pad_req_data_3 (
    .pad(req_data[3]),
    .p2c(req_data_core[3])
  );

  sg13g2_IOPadIn u_pad_req_data_4 (
    .pad(req_data[4]),
    .p2c(req_data_core[4])
  );

  sg13g2_IOPadIn u_pad_req_data_5 (
    .pad(req_data[5]),
    .p2c(req_data_core[5])
  );

  sg13g2_IOPadIn u_pad_req_data_6 (
    .pad(req_data[6]),
    .p2c(req_data_core[6])
  );

  sg13g2_IOPadIn u_pad_req_data_7 (
    .pad(req_data[7]),
    .p2c(req_data_core[7])
  );

  sg13g2_IOPadIn u_pad_req_data_8 (
    .pad(req_data[8]),
    .p2c(req_data_core[8])
  );

  sg13g2_IOPadIn u_pad_req_data_9 (
    .pad(req_data[9]),
    .p2c(req_data_core[9])
  );

  sg13g2_IOPadIn u_pad_req_data_10 (
    .pad(req_data[10]),
    .p2c(req_data_core[10])
  );

  sg13g2_IOPadIn u_pad_req_data_11 (
    .pad(req_data[11]),
    .p2c(req_data_core[11])
  );

  // North: peer A, SPI, reset and alarm
  sg13g2_IOPadIn u_pad_pa_clk (
    .pad(pa_clk),
    .p2c(pa_clk_core)
  );

  sg13g2_IOPadIn u_pad_pa_frame (
    .pad(pa_frame),
    .p2c(pa_frame_core)
  );

  sg13g2_IOPadIn u_pad_pa_data_0 (
    .pad(pa_data[0]),
    .p2c(pa_data_core[0])
  );

  sg13g2_IOPadIn u_pad_pa_data_1 (
    .pad(pa_data[1]),
    .p2c(pa_data_core[1])
  );

  sg13g2_IOPadIn u_pad_pa_data_2 (
    .pad(pa_data[2]),
    .p2c(pa_data_core[2])
  );

  sg13g2_IOPadIn u_pad_pa_data_3 (
    .pad(pa_data[3]),
    .p2c(pa_data_core[3])
  );

  sg13g2_IOPadIn u_pad_pa_data_4 (
    .pad(pa_data[4]),
    .p2c(pa_data_core[4])
  );

  sg13g2_IOPadIn u_pad_pa_data_5 (
    .pad(pa_data[5]),
    .p2c(pa_data_core[5])
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_csn (
    .pad(spi_csn),
    .p2c(spi_csn_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_alarm (
    .pad(alarm),
    .c2p(alarm_core)
  );

  // South: peer B and grant bus
  sg13g2_IOPadIn u_pad_pb_clk (
    .pad(pb_clk),
    .p2c(pb_clk_core)
  );

  sg13g2_IOPadIn u_pad_pb_frame (
    .pad(pb_frame),
    .p2c(pb_frame_core)
  );

  sg13g2_IOPadIn u_pad_pb_data_0 (
    .pad(pb_data[0]),
    .p2c(pb_data_core[0])
  );

  sg13g2_IOPadIn u_pad_pb_data_1 (
    .pad(pb_data[1]),
    .p2c(pb_data_core[1])
  );

  sg13g2_IOPadIn u_pad_pb_data_2 (
    .pad(pb_data[2]),
    .p2c(pb_data_core[2])
  );

  sg13g2_IOPadIn u_pad_pb_data_3 (
    .pad(pb_data[3]),
    .p2c(pb_data_core[3])
  );

  sg13g2_IOPadIn u_pad_pb_data_4 (
    .pad(pb_data[4]),
    .p2c(pb_data_core[4])
  );

  sg13g2_IOPadIn u_pad_pb_data_5 (
    .pad(pb_data[5]),
    .p2c(pb_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_clk (
    .pad(gnt_clk),
    .c2p(gnt_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_gnt_frame (
    .pad(gnt_frame),
    .c2p(gnt_frame_core)
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_0 (
    .pad(gnt_data[0]),
    .c2p(gnt_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_1 (
    .pad(gnt_data[1]),
    .c2p(gnt_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_2 (
    .pad(gnt_data[2]),
    .c2p(gnt_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_3 (
    .pad(gnt_data[3]),
    .c2p(gnt_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_4 (
    .pad(gnt_data[4]),
    .c2p(gnt_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_gnt_data_5 (
    .pad(gnt_data[5]),
    .c2p(gnt_data_core[5])
  );

  // East: configuration bus and test control
  sg13g2_IOPadOut30mA u_pad_cfg_clk (
    .pad(cfg_clk),
    .c2p(cfg_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_cfg_frame (
    .pad(cfg_frame),
    .c2p(cfg_frame_core)
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_0 (
    .pad(cfg_data[0]),
    .c2p(cfg_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_1 (
    .pad(cfg_data[1]),
    .c2p(cfg_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_2 (
    .pad(cfg_data[2]),
    .c2p(cfg_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_3 (
    .pad(cfg_data[3]),
    .c2p(cfg_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_4 (
    .pad(cfg_data[4]),
    .c2p(cfg_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_cfg_data_5 (
    .pad(cfg_data[5]),
    .c2p(cfg_data_core[5])
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  // Supply pads, placed by the floorplan and joined by the power grid
  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_w_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss2 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
