// Scan flush of the stitched chip netlist, through the matcher
module scan_chip_tb;

  logic       clk;
  logic       rst_n;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;

  // Pins that the tester holds still through the shift, which the shift
  // constraints cut
  logic        req_clk, req_valid, req_mark, pa_clk, pa_frame, pb_clk, pb_frame;
  logic        spi_sck, spi_csn, spi_mosi;
  logic [11:0] req_data;
  logic [5:0]  pb_data;
  wire  [27:0] held = {req_clk, req_data, req_valid, req_mark, pa_clk, pa_frame,
                       spi_sck, spi_csn, spi_mosi, pb_clk, pb_data, pb_frame};

  initial begin
    {req_clk, req_data, req_valid, req_mark, pa_clk, pa_frame} = '0;
    {spi_sck, spi_csn, spi_mosi, pb_clk, pb_data, pb_frame} = '0;
  end

  // A tester that moves a held pin, for the check's own bad case
  initial begin
    if ($test$plusargs("move_held")) begin
      wait (rst_n);
      repeat (10) @(negedge clk);
      pb_data[0] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !$stable(held)) begin
      $display("SCAN FAIL: a held pin changed during shift");
      $finish;
    end
    if ($fell(rst_n)) begin
      $display("SCAN FAIL: rst_n fell during shift");
      $finish;
    end
  end

  scan_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // spi_csn high holds the SPI shifter in reset, in test mode too
  katun_chip u_chip (
    .clk(clk),
    .req_clk(req_clk),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_mark(req_mark),
    .pa_clk(pa_clk),
    .pa_data(scan_in),
    .pa_frame(pa_frame),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(),
    .rst_n(rst_n),
    .alarm(),
    .pb_clk(pb_clk),
    .pb_data(pb_data),
    .pb_frame(pb_frame),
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
