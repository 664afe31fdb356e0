// Frame, request and register definitions shared by the card testbench
package card_pkg;

  localparam int COPIES = 3;
  localparam int OUTPUTS = 16;
  localparam int CLASSES = katun_pkg::NCLASS;
  localparam int BEATS = 15;

  // core clock 137.5 MHz, request clock 100 MHz, SPI 20 MHz, all in ps
  localparam longint CLK_PERIOD = 7272;
  localparam longint CLK_HALF = 3636;
  localparam longint REQ_PERIOD = 10000;
  localparam longint SPI_PERIOD = 50000;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONFIG = 7'h01;
  localparam logic [6:0] REG_ALARM = 7'h04;
  localparam logic [6:0] REG_QADDR = 7'h07;
  localparam logic [6:0] REG_QDATA_LO = 7'h08;
  localparam logic [6:0] REG_QDATA_HI = 7'h09;
  localparam logic [6:0] REG_QCMD = 7'h0A;
  localparam logic [6:0] REG_OVERRUNS = 7'h12;
  localparam logic [6:0] REG_DROPPED = 7'h13;
  localparam logic [6:0] REG_SATURATED = 7'h14;
  localparam logic [6:0] REG_MISMATCHES = 7'h15;
  localparam logic [6:0] REG_NO_MAJORITY = 7'h16;
  localparam logic [6:0] REG_PEER_A_CRC = 7'h17;
  localparam logic [6:0] REG_PEER_B_CRC = 7'h18;
  localparam logic [6:0] REG_PEER_A_MISSING = 7'h19;
  localparam logic [6:0] REG_PEER_B_MISSING = 7'h1A;
  localparam logic [6:0] REG_REPAIRS = 7'h1E;

  typedef struct packed {
    logic [3:0] input_port;
    logic [3:0] output_port;
    logic [2:0] class_id;
  } request_t;

  typedef struct {
    longint start;
    logic [89:0] word;
    bit crc_ok;
  } frame_t;

  function automatic logic [11:0] request_message(request_t request);
    logic [10:0] body;
    body = {request.input_port, request.output_port, request.class_id};
    return {body, ^body};
  endfunction

  function automatic logic [7:0] crc8(logic [81:0] bits);
    logic [7:0] c;
    c = 8'h00;
    for (int i = 0; i < 82; i++) begin
      logic feedback;
      feedback = c[7] ^ bits[i];
      c = {c[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return c;
  endfunction

  function automatic int active_outputs(logic [89:0] word);
    int n;
    n = 0;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (word[5*j+4]) n++;
    end
    return n;
  endfunction

  // an input connected to two outputs breaks the crossbar
  function automatic bit is_matching(logic [89:0] word);
    logic [15:0] used;
    used = '0;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (word[5*j+4]) begin
        if (used[word[5*j +: 4]]) return 0;
        used[word[5*j +: 4]] = 1'b1;
      end else if (word[5*j +: 4] != 4'd0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic logic [10:0] queue_address(int input_port, int output_port, int class_id);
    logic [3:0] i;
    logic [3:0] j;
    logic [2:0] c;
    i = input_port[3:0];
    j = output_port[3:0];
    c = class_id[2:0];
    return {i[3:1], i[0], j, c};
  endfunction

endpackage
