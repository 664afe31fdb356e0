// Scan flush of the stitched chip netlist, through the matcher
module scan_chip_tb;

  logic       clk;
  logic       rst_n;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;

  scan_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // spi_csn high holds the SPI shifter in reset, in test mode too
  katun_chip u_chip (
    .clk(clk),
    .req_clk(1'b0),
    .req_data('0),
    .req_valid(1'b0),
    .req_mark(1'b0),
    .pa_clk(1'b0),
    .pa_data(scan_in),
    .pa_frame(1'b0),
    .spi_sck(1'b0),
    .spi_csn(1'b0),
    .spi_mosi(1'b0),
    .spi_miso(),
    .rst_n(rst_n),
    .alarm(),
    .pb_clk(1'b0),
    .pb_data('0),
    .pb_frame(1'b0),
    .gnt_clk(),
    .gnt_data(scan_out),
    .gnt_frame(),
    .cfg_clk(),
    .cfg_data(),
    .cfg_frame(),
    .test_mode(1'b1),
    .scan_en(1'b1)
  );

endmodule
