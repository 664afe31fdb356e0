// Four-state power-up of katun_chip: no output pin may be unknown after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_NS = 7.2727;
  localparam real REQ_NS = 10.0;
  localparam real PEER_NS = 14.5454;
  localparam real SCK_NS = 50.0;
  localparam real RESET_NS = 100.0;
  localparam int SLOTS = 4;

  // Every input is left unknown until the reset starts, as at power-up
  logic       clk;
  logic       req_clk;
  logic [11:0] req_data;
  logic       req_valid;
  logic       req_mark;
  logic       pa_clk;
  logic [5:0] pa_data;
  logic       pa_frame;
  logic       pb_clk;
  logic [5:0] pb_data;
  logic       pb_frame;
  logic       spi_sck;
  logic       spi_csn;
  logic       spi_mosi;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  wire        spi_miso;
  wire        alarm;
  wire        gnt_clk;
  wire  [5:0] gnt_data;
  wire        gnt_frame;
  wire        cfg_clk;
  wire  [5:0] cfg_data;
  wire        cfg_frame;

  katun_chip dut (
    .clk(clk),
    .req_clk(req_clk),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_mark(req_mark),
    .pa_clk(pa_clk),
    .pa_data(pa_data),
    .pa_frame(pa_frame),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .alarm(alarm),
    .pb_clk(pb_clk),
    .pb_data(pb_data),
    .pb_frame(pb_frame),
    .gnt_clk(gnt_clk),
    .gnt_data(gnt_data),
    .gnt_frame(gnt_frame),
    .cfg_clk(cfg_clk),
    .cfg_data(cfg_data),
    .cfg_frame(cfg_frame),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  int  errors = 0;
  bit  judging = 1'b0;
  int  checks = 0;
  int  gnt_frames = 0;
  int  cfg_frames = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("XPROP ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Icarus 13 reports a concatenation of known wires as unknown in $isunknown,
  // so the pins are judged through their XOR, which is X on any X or Z bit.
  task automatic judge(input string when);
    checks++;
    if ((^{gnt_clk, gnt_frame, cfg_clk, cfg_frame, alarm, spi_miso}) === 1'bx)
      fail($sformatf("%s: gnt_clk %b gnt_frame %b cfg_clk %b cfg_frame %b alarm %b spi_miso %b",
                     when, gnt_clk, gnt_frame, cfg_clk, cfg_frame, alarm, spi_miso));
    if ((^{gnt_data, cfg_data}) === 1'bx)
      fail($sformatf("%s: gnt_data %b cfg_data %b", when, gnt_data, cfg_data));
  endtask

  // Clocks, each with its own phase
  initial begin
    #3.1;
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      #(CLK_NS / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      req_clk = 1'b1;
      #(REQ_NS / 2.0);
      req_clk = 1'b0;
      #(REQ_NS / 2.0);
    end
  end

  initial begin
    #2.3;
    forever begin
      pa_clk = 1'b1;
      #(PEER_NS / 2.0);
      pa_clk = 1'b0;
      #(PEER_NS / 2.0);
    end
  end

  initial begin
    #9.4;
    forever begin
      pb_clk = 1'b1;
      #(PEER_NS / 2.0);
      pb_clk = 1'b0;
      #(PEER_NS / 2.0);
    end
  end

  // Reset and static pins
  initial begin
    #1.0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    req_data = '0;
    req_valid = 1'b0;
    req_mark = 1'b0;
    pa_data = '0;
    pa_frame = 1'b0;
    pb_data = '0;
    pb_frame = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(RESET_NS);
    judge("end of reset");
    rst_n = 1'b1;
  end

  // The pins are sampled a quarter period after every clk edge, once each
  // domain has had its three edges to leave reset
  initial begin
    wait (rst_n === 1'b1);
    #(4 * PEER_NS);
    judging = 1'b1;
  end

  always @(clk) begin
    #(CLK_NS / 4.0);
    if (judging) judge("after reset");
  end

  always @(posedge gnt_clk) begin
    if (gnt_frame === 1'b1) gnt_frames++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_frame === 1'b1) cfg_frames++;
  end

  // Request bus: a few requests and a legal mark every 24 request cycles
  function automatic logic [11:0] request(input int source, input int output_port, input int class_index);
    logic [11:0] word;
    word = {source[3:0], output_port[3:0], class_index[2:0], 1'b0};
    word[0] = ^word[11:1];
    return word;
  endfunction

  task automatic request_slot(input int slot);
    for (int k = 0; k < 24; k++) begin
      @(posedge req_clk);
      #2.0;
      req_valid = (k % 5 == 1);
      req_data = req_valid ? request((slot + k) % 16, (3 * k + slot) % 16, k % 4) : '0;
      req_mark = (k == 23);
    end
    @(posedge req_clk);
    #2.0;
    req_valid = 1'b0;
    req_mark = 1'b0;
    req_data = '0;
  endtask

  // SPI read in mode 0, with spi_miso judged at every sample
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] command;
    command = {1'b0, address, 24'd0};
    value = '0;
    spi_csn = 1'b0;
    for (int k = 0; k < 32; k++) begin
      spi_mosi = command[31 - k];
      #(SCK_NS / 2.0);
      spi_sck = 1'b1;
      #(SCK_NS / 2.0);
      spi_sck = 1'b0;
      if ($isunknown(spi_miso)) fail($sformatf("spi_miso %b at bit %0d", spi_miso, 31 - k));
      if (k >= 15 && k <= 30) value[30 - k] = spi_miso;
    end
    #(SCK_NS / 2.0);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_NS);
  endtask

  initial begin
    #5ms;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [15:0] id;
    logic [15:0] status;

    // ID is read during the zero fill (256 cycles), and STATUS while the last
    // frames are on the buses
    wait (judging);
    fork
      spi_read(7'h00, id);
      #(300 * CLK_NS);
    join
    for (int slot = 0; slot < SLOTS; slot++) request_slot(slot);
    spi_read(7'h03, status);
    if (id !== 16'h4B53) fail($sformatf("ID reads %h", id));
    if ($isunknown(status)) fail($sformatf("STATUS reads %b", status));

    // A run with no frames would judge the data pins only while idle
    if (gnt_frames < SLOTS) fail($sformatf("%0d grant frames", gnt_frames));
    if (cfg_frames < SLOTS - 1) fail($sformatf("%0d configuration frames", cfg_frames));
    $display("XPROP %0d samples, %0d grant and %0d configuration frames, alarm %b, STATUS %h",
             checks, gnt_frames, cfg_frames, alarm, status);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
