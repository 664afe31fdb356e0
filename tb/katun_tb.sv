// Chip testbench: plays a generated scenario and checks both buses and the registers
`timescale 1ns / 1ps

module katun_tb;

  localparam int MAX_REQ = 262144;
  localparam int MAX_MARK = 4096;
  localparam int MAX_OP = 2048;
  localparam int MAX_ERRORS = 10;

  localparam real REQ_NS = 10.0;
  localparam real REQ_PHASE_NS = 3.0;
  localparam real PA_NS = 14.5483;
  localparam real PA_PHASE_NS = 2.1;
  localparam real PB_NS = 14.5432;
  localparam real PB_PHASE_NS = 9.3;
  localparam real SCK_NS = 50.0;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESET = 3;
  localparam int OP_ABORT = 4;
  localparam int OP_ALARM = 5;
  localparam int OP_WATCH = 6;
  localparam int OP_END = 7;

  localparam int PEER_NONE = 0;
  localparam int PEER_OK = 1;
  localparam int PEER_LATE = 2;
  localparam int PEER_BAD_CRC = 3;
  localparam real EARLY_CYCLES = 11.0;

  // Pins
  logic       clk = 1'b0;
  logic       req_clk = 1'b0;
  logic [11:0] req_data = '0;
  logic       req_valid = 1'b0;
  logic       req_mark = 1'b0;
  logic       pa_clk = 1'b0;
  logic [5:0] pa_data = '0;
  logic       pa_frame = 1'b0;
  logic       pb_clk = 1'b0;
  logic [5:0] pb_data = '0;
  logic       pb_frame = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       rst_n = 1'b1;
  wire        alarm;
  wire        gnt_clk;
  wire  [5:0] gnt_data;
  wire        gnt_frame;
  wire        cfg_clk;
  wire  [5:0] cfg_data;
  wire        cfg_frame;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  // The flow bounds the scan enable and test mode trees at two cycles, which
  // holds only while these pins stay static in mission mode.
  always @(test_mode or scan_en) begin
    if ($time > 0) $error("test_mode or scan_en moved in mission mode");
  end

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

  // Scenario tables
  logic [15:0]  req_mem  [0:MAX_REQ-1];
  logic [383:0] slot_mem [0:MAX_MARK-1];
  logic [127:0] ctrl_mem [0:MAX_OP-1];

  string test_name;
  string then_name;
  real   period_ns;
  int    errors = 0;
  int    mark_count = 0;
  bit    stream_done = 1'b0;
  bit    watch_alarm = 1'b0;
  bit    verbose = 1'b0;

  bit    driven_run = 1'b0;

  // Runs that the bench drives itself, without vectors
  function automatic bit bench_driven(input string name);
    return name == "reset_edges" || name == "reset_cross" || name == "reset_random";
  endfunction

  real   mark_time [0:MAX_MARK-1];
  bit    mark_seen [0:MAX_MARK-1];
  bit    trig_set [0:MAX_MARK-1];
  real   trig_time [0:MAX_MARK-1];
  bit    gnt_seen [0:MAX_MARK-1];
  bit    cfg_seen [0:MAX_MARK-1];

  int    cfg_checked = 0;
  real   cfg_first_time = 0.0;
  real   cfg_last_time = 0.0;
  real   latency_max = 0.0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [7:0] crc8(input logic [81:0] body);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int k = 0; k < 82; k++) begin
      feedback = crc[7] ^ body[k];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Slot table fields
  function automatic logic [81:0] gnt_word(input int m);
    return slot_mem[m][81:0];
  endfunction

  function automatic logic [1:0] gnt_mask(input int m);
    return slot_mem[m][83:82];
  endfunction

  function automatic logic [1:0] gnt_mode(input int m);
    return slot_mem[m][85:84];
  endfunction

  function automatic bit mark_legal(input int m);
    return slot_mem[m][95];
  endfunction

  function automatic logic [81:0] cfg_word(input int m);
    return slot_mem[m][177:96];
  endfunction

  function automatic logic [1:0] cfg_mask(input int m);
    return slot_mem[m][179:178];
  endfunction

  function automatic logic [1:0] cfg_mode(input int m);
    return slot_mem[m][181:180];
  endfunction

  function automatic logic [81:0] peer_word(input int m, input bit peer_b);
    return peer_b ? slot_mem[m][369:288] : slot_mem[m][273:192];
  endfunction

  function automatic int peer_action(input int m, input bit peer_b);
    return peer_b ? int'(slot_mem[m][373:372]) : int'(slot_mem[m][277:276]);
  endfunction

  function automatic bit peer_early(input int m, input bit peer_b);
    return peer_b ? slot_mem[m][370] : slot_mem[m][274];
  endfunction

  // Clocks
  // A reset that holds the clock stops clk in its low phase, so that no
  // rising edge comes between the fall of rst_n and its rise.
  bit clk_held = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    #(period_ns / 4.0);
    forever begin
      if (clk_held) begin
        #(period_ns);
        continue;
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(REQ_PHASE_NS);
    forever begin
      req_clk = 1'b1;
      #(REQ_NS / 2.0);
      req_clk = 1'b0;
      #(REQ_NS / 2.0);
    end
  end

  initial begin
    #(PA_PHASE_NS);
    forever begin
      pa_clk = 1'b1;
      #(PA_NS / 2.0);
      pa_clk = 1'b0;
      #(PA_NS / 2.0);
    end
  end

  real pb_half_ns = PB_NS / 2.0;

  initial begin
    #(PB_PHASE_NS);
    forever begin
      pb_clk = 1'b1;
      #(pb_half_ns);
      pb_clk = 1'b0;
      #(pb_half_ns);
    end
  end

  function automatic real cycles(input real count);
    return count * period_ns;
  endfunction

  // Load the scenario
  // The bench-driven runs have no scenario. Each can also follow a scenario's
  // run, for example with +then=reset_edges.
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = (test_name == "test_mode");
    if (!$value$plusargs("vectors=%s", folder)) folder = "tb/vectors";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    verbose = $test$plusargs("verbose");
    driven_run = bench_driven(test_name);
    for (int k = 0; k < MAX_MARK; k++) begin
      mark_seen[k] = 1'b0;
      trig_set[k] = 1'b0;
      gnt_seen[k] = 1'b0;
      cfg_seen[k] = 1'b0;
      mark_time[k] = 0.0;
      trig_time[k] = 0.0;
    end
    if (!driven_run) begin
      $readmemh({folder, "/", test_name, ".req"}, req_mem);
      $readmemh({folder, "/", test_name, ".slot"}, slot_mem);
      $readmemh({folder, "/", test_name, ".ctrl"}, ctrl_mem);
    end
    if (then_name != "" && !bench_driven(then_name)) begin
      $display("BENCH FAIL: no bench-driven run named %s", then_name);
      $finish;
    end
    #1;
    $display("BENCH test %s, clk period %0.4f ns", test_name, period_ns);
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Request bus, driven 0.8 to 4.5 ns after each req_clk edge
  task automatic slot_deadlines(input int m);
    #(cycles(70.0));
    if (gnt_mode(m) == 2'd1 && !gnt_seen[m])
      fail($sformatf("mark %0d: no grant frame", m));
    #(cycles(36.0));
    if (cfg_mode(m) == 2'd1 && !cfg_seen[m])
      fail($sformatf("mark %0d: no configuration frame", m));
  endtask

  task automatic peer_fallback(input int m);
    #(cycles(24.0));
    if (!trig_set[m]) begin
      trig_time[m] = $realtime;
      trig_set[m] = 1'b1;
    end
  endtask

  initial begin : request_player
    int   index;
    real  edge_time;
    logic [15:0] entry;
    index = 0;
    #1;
    if (driven_run) disable request_player;
    forever begin
      // In test mode the request bus is taken on clk, one entry a cycle
      if (test_mode) begin
        @(posedge clk);
        edge_time = $realtime;
        #1.0;
      end else begin
        @(posedge req_clk);
        edge_time = $realtime;
        #($urandom_range(4500, 800) / 1000.0);
      end
      entry = req_mem[index];
      if (entry[15]) begin
        req_valid = 1'b0;
        req_mark = 1'b0;
        req_data = '0;
        stream_done = 1'b1;
        break;
      end
      req_data = entry[11:0];
      req_valid = entry[12];
      req_mark = entry[13];
      if (entry[13]) begin
        automatic int m = mark_count;
        mark_time[m] = edge_time + REQ_NS;
        mark_seen[m] = 1'b1;
        if (verbose) $display("BENCH %0.3f ns: mark %0d taken", edge_time + REQ_NS, m);
        mark_count++;
        fork
          begin
            #(REQ_NS);
            fork
              slot_deadlines(m);
              peer_fallback(m);
            join
          end
        join_none
      end
      index++;
    end
  end

  // Frame association: the legal mark taken between lo and hi core cycles before a launch
  function automatic int slot_of(input real launch, input real lo, input real hi);
    for (int m = mark_count - 1; m >= 0; m--) begin
      if (mark_seen[m] && mark_legal(m)) begin
        if (launch - mark_time[m] >= cycles(lo) && launch - mark_time[m] <= cycles(hi))
          return m;
        if (launch - mark_time[m] > cycles(hi)) return -1;
      end
    end
    return -1;
  endfunction

  // From a random start the transmitters' flops take their reset only at
  // the first divided-clock edge, and the pin latches show their start
  // values until that clock falls, so neither bus is judged at its first
  // rising edge of the run. The reset holds them in silicon.
  bit gnt_judged = 1'b0;
  bit cfg_judged = 1'b0;

  // Grant bus receiver
  logic [89:0] gnt_shift;
  int          gnt_beat = 0;
  real         gnt_launch;
  int          gnt_slot = -1;

  task automatic gnt_done();
    logic [81:0] expected;
    logic [81:0] mask;
    real         offset;
    if (driven_run) begin
      driven_frame_done("grant", gnt_shift);
      return;
    end
    if (gnt_slot < 0) begin
      fail("grant frame that belongs to no slot");
      return;
    end
    if (gnt_seen[gnt_slot]) fail($sformatf("mark %0d: second grant frame", gnt_slot));
    gnt_seen[gnt_slot] = 1'b1;
    if (gnt_mode(gnt_slot) == 2'd0) begin
      fail($sformatf("mark %0d: grant frame where none is expected", gnt_slot));
      return;
    end
    if (gnt_mode(gnt_slot) != 2'd1) return;

    // The pop comes 3 to 4 cycles after the mark is taken (two synchronizer
    // flops, one more stage, the registered pop), the first beat 16 or 17
    // cycles after the pop.
    offset = (gnt_launch - mark_time[gnt_slot]) / period_ns;
    if (offset < 18.9 || offset > 21.1)
      fail($sformatf("mark %0d: grant frame %0.2f cycles after the mark", gnt_slot, offset));
    if (gnt_shift[89:82] != crc8(gnt_shift[81:0]))
      fail($sformatf("mark %0d: grant frame CRC %02h, expected %02h", gnt_slot,
                     gnt_shift[89:82], crc8(gnt_shift[81:0])));
    expected = gnt_word(gnt_slot);
    mask = {gnt_mask(gnt_slot), {80{1'b1}}};
    if (((gnt_shift[81:0] ^ expected) & mask) != '0)
      fail($sformatf("mark %0d: grant frame %021h, expected %021h (mask %021h)", gnt_slot,
                     gnt_shift[81:0], expected, mask));
  endtask

  // Forwarded bus pins change on the falling edge of their clock, so a beat is
  // sampled at the rising edge after the one that launched it. A change must
  // come inside the receivers' window after the launching edge, except where
  // a reset of the transmitter clears both pins at once.
  localparam real GNT_WINDOW_MIN = 1.0;
  localparam real GNT_WINDOW_MAX = 5.8;
  localparam real CFG_WINDOW_MIN = 0.1;
  localparam real CFG_WINDOW_MAX = 7.3;

  real gnt_edge = -1.0;
  real cfg_edge = -1.0;

  task automatic pin_window(input string bus, input real launch, input real low, input real high,
                            input logic [5:0] data, input logic frame);
    real after;
    if (!rst_n || test_mode || launch < 0.0) return;
    if (data == '0 && !frame) return;
    after = $realtime - launch;
    if (after < low || after > high)
      fail($sformatf("%s pins changed %0.3f ns after the clock edge, outside %0.1f to %0.1f ns",
                     bus, after, low, high));
  endtask

  always @(gnt_data or gnt_frame) pin_window("grant", gnt_edge, GNT_WINDOW_MIN, GNT_WINDOW_MAX, gnt_data, gnt_frame);
  always @(cfg_data or cfg_frame) pin_window("configuration", cfg_edge, CFG_WINDOW_MIN, CFG_WINDOW_MAX, cfg_data, cfg_frame);

  // The peers leave on their first clock edge after our grant frame's
  // launching edge, which they can tell only once the frame pin has risen.
  always @(posedge gnt_frame) begin
    automatic int m = slot_of(gnt_edge, 12.0, 28.0);
    if (rst_n && !test_mode && m >= 0 && !trig_set[m]) begin
      trig_time[m] = gnt_edge;
      trig_set[m] = 1'b1;
    end
  end

  always @(posedge gnt_clk) begin
    real edge_time;
    real launch;
    launch = gnt_edge;
    edge_time = $realtime;
    gnt_edge = edge_time;
    #0.05;
    if (gnt_judged) begin
      if (gnt_frame) begin
        if (gnt_beat != 0 && (driven_run || (gnt_slot >= 0 && gnt_mode(gnt_slot) == 2'd1)))
          fail($sformatf("mark %0d: grant frame pin high at beat %0d", gnt_slot, gnt_beat));
        gnt_beat = 0;
        gnt_launch = launch;
        gnt_slot = slot_of(launch, 12.0, 28.0);
        if (verbose) $display("BENCH %0.3f ns: grant frame of mark %0d", launch, gnt_slot);
      end
      if (gnt_frame || gnt_beat != 0) begin
        gnt_shift[gnt_beat*6 +: 6] = gnt_data;
        gnt_beat++;
        if (gnt_beat == 15) begin
          gnt_beat = 0;
          gnt_done();
        end
      end else if (gnt_data != '0 && rst_n && !test_mode) begin
        fail($sformatf("grant data %02h between frames", gnt_data));
      end
    end
    gnt_judged = 1'b1;
  end

  // Configuration bus receiver
  logic [89:0] cfg_shift;
  int          cfg_beat = 0;
  real         cfg_launch;
  int          cfg_slot = -1;
  real         cfg_pin_time;
  real         cfg_frame_rise;

  always @(posedge cfg_frame) cfg_frame_rise = $realtime;

  task automatic cfg_done();
    logic [81:0] expected;
    logic [81:0] mask;
    real         latency;
    if (driven_run) begin
      driven_frame_done("configuration", cfg_shift);
      return;
    end
    if (cfg_slot < 0) begin
      fail("configuration frame that belongs to no slot");
      return;
    end
    if (cfg_seen[cfg_slot]) fail($sformatf("mark %0d: second configuration frame", cfg_slot));
    cfg_seen[cfg_slot] = 1'b1;
    if (cfg_mode(cfg_slot) == 2'd0) begin
      fail($sformatf("mark %0d: configuration frame where none is expected", cfg_slot));
      return;
    end
    if (cfg_mode(cfg_slot) != 2'd1) return;
    if (cfg_shift[89:82] != crc8(cfg_shift[81:0]))
      fail($sformatf("mark %0d: configuration frame CRC %02h, expected %02h", cfg_slot,
                     cfg_shift[89:82], crc8(cfg_shift[81:0])));
    expected = cfg_word(cfg_slot);
    mask = {cfg_mask(cfg_slot), {80{1'b1}}};
    if (((cfg_shift[81:0] ^ expected) & mask) != '0)
      fail($sformatf("mark %0d: configuration frame %021h, expected %021h (mask %021h)",
                     cfg_slot, cfg_shift[81:0], expected, mask));
    // The vote comes at pop + 54, the first beat's edge 3 or 4 cycles later,
    // and the beat is at the pins half a cycle after its edge
    latency = (cfg_pin_time - mark_time[cfg_slot]) / period_ns;
    if (latency > latency_max) latency_max = latency;
    if (latency > 64.0 || latency < 60.4 || latency > 62.6)
      fail($sformatf("mark %0d: latency %0.2f cycles", cfg_slot, latency));
    if (cfg_checked == 0) cfg_first_time = cfg_launch;
    cfg_last_time = cfg_launch;
    cfg_checked++;
  endtask

  always @(posedge cfg_clk) begin
    real edge_time;
    real launch;
    launch = cfg_edge;
    edge_time = $realtime;
    cfg_edge = edge_time;
    #0.05;
    if (cfg_judged) begin
      if (cfg_frame) begin
        if (cfg_beat != 0 && (driven_run || (cfg_slot >= 0 && cfg_mode(cfg_slot) == 2'd1)))
          fail($sformatf("mark %0d: configuration frame pin high at beat %0d", cfg_slot, cfg_beat));
        cfg_beat = 0;
        cfg_launch = launch;
        cfg_pin_time = cfg_frame_rise;
        cfg_slot = slot_of(launch, 50.0, 66.0);
        if (verbose) $display("BENCH %0.3f ns: configuration frame of mark %0d", launch, cfg_slot);
      end
      if (cfg_frame || cfg_beat != 0) begin
        cfg_shift[cfg_beat*6 +: 6] = cfg_data;
        cfg_beat++;
        if (cfg_beat == 15) begin
          cfg_beat = 0;
          cfg_done();
        end
      end else if (cfg_data != '0 && rst_n) begin
        fail($sformatf("configuration data %02h between frames", cfg_data));
      end
    end
    cfg_judged = 1'b1;
  end

  // Leaving the chip reset: the forwarded clocks rise first with the third
  // clk edge after rst_n rises. A rise of rst_n at a clk edge is not judged.
  int  release_edges = -1;
  int  release_checks = 0;
  real clk_rise = -1.0;
  bit  gnt_started = 1'b0;
  bit  cfg_started = 1'b0;

  real clk_period_seen = 0.0;

  always @(posedge clk) begin
    if (clk_rise >= 0.0) clk_period_seen = $realtime - clk_rise;
    clk_rise = $realtime;
    if (release_edges >= 0) release_edges++;
  end

  always @(posedge rst_n) begin
    release_edges = ($realtime == clk_rise) ? -1 : 0;
    if (verbose) $display("BENCH %0.3f ns: rst_n rises, last clk edge %0.3f ns", $realtime, clk_rise);
    gnt_started = 1'b0;
    cfg_started = 1'b0;
  end

  task automatic first_edge(input string name);
    release_checks++;
    if (verbose) $display("BENCH %0.3f ns: %s rises, %0d clk edges after rst_n", $realtime, name, release_edges);
    if (release_edges != 3)
      fail($sformatf("%s rose first with clk edge %0d after rst_n rose, expected 3", name, release_edges));
  endtask

  always @(posedge gnt_clk) begin
    #0.01;
    if (!gnt_started && release_edges >= 0 && !test_mode) first_edge("gnt_clk");
    gnt_started = 1'b1;
  end

  always @(posedge cfg_clk) begin
    #0.01;
    if (!cfg_started && release_edges >= 0 && !test_mode) first_edge("cfg_clk");
    cfg_started = 1'b1;
  end

  always @(negedge rst_n) begin
    gnt_beat = 0;
    cfg_beat = 0;
    gnt_edge = -1.0;
    cfg_edge = -1.0;
  end

  // Peers: each frame leaves on the first edge of the peer clock after the chip's own grant frame
  int          pa_next = 0;
  int          pa_beat = 0;
  logic [89:0] pa_word;
  int          pb_next = 0;
  int          pb_beat = 0;
  logic [89:0] pb_word;

  task automatic peer_edge(input bit peer_b, input real edge_time, inout int next, inout int beat,
                           inout logic [89:0] word, output logic [5:0] data, output logic frame);
    int  action;
    bit  early;
    real due;
    data = '0;
    frame = 1'b0;
    if (beat != 0) begin
      data = word[beat*6 +: 6];
      beat = (beat == 14) ? 0 : beat + 1;
      return;
    end
    while (next < mark_count) begin
      // An early frame leaves 11 cycles after its mark, about 8 cycles ahead
      // of the chip's own, so that its handoff comes near the start of the
      // vote window.
      early = mark_legal(next) && peer_early(next, peer_b);
      due = early ? mark_time[next] + cycles(EARLY_CYCLES) : trig_time[next];
      if (!(early || trig_set[next]) || due > edge_time) return;
      action = peer_action(next, peer_b);
      if (action == PEER_NONE || !mark_legal(next)) begin
        next++;
        continue;
      end
      if (action == PEER_LATE && edge_time < trig_time[next] + cycles(10.0)) return;
      // A frame that follows the previous one back to back can leave up to
      // one peer clock period after its trigger.
      if (action != PEER_LATE && edge_time - due > (peer_b ? PB_NS : PA_NS) + 0.1)
        fail($sformatf("mark %0d: peer %s frame could not leave on time", next,
                       peer_b ? "B" : "A"));
      word[81:0] = peer_word(next, peer_b);
      word[89:82] = crc8(word[81:0]);
      if (action == PEER_BAD_CRC) word[82] = ~word[82];
      data = word[5:0];
      frame = 1'b1;
      beat = 1;
      next++;
      return;
    end
  endtask

  // A peer decides on its beat 3.7 ns after its edge, when a grant frame
  // launched before that edge shows at our pins, and drives it within the
  // 1.0 to 5.8 ns window of the specification.
  localparam real PEER_DECIDE_NS = 3.7;

  always @(posedge pa_clk) begin
    real edge_time;
    logic [5:0] data;
    logic frame;
    edge_time = $realtime;
    if (driven_run) begin
      driven_peer_edge(0, edge_time, data, frame);
      #($urandom_range(5800, 3800) / 1000.0);
    end else begin
      #(PEER_DECIDE_NS);
      peer_edge(1'b0, edge_time, pa_next, pa_beat, pa_word, data, frame);
      #($urandom_range(5800, 3800) / 1000.0 - PEER_DECIDE_NS);
    end
    pa_data = data;
    pa_frame = frame;
  end

  always @(posedge pb_clk) begin
    real edge_time;
    logic [5:0] data;
    logic frame;
    edge_time = $realtime;
    if (driven_run) begin
      driven_peer_edge(1, edge_time, data, frame);
      #($urandom_range(5800, 3800) / 1000.0);
    end else begin
      #(PEER_DECIDE_NS);
      peer_edge(1'b1, edge_time, pb_next, pb_beat, pb_word, data, frame);
      #($urandom_range(5800, 3800) / 1000.0 - PEER_DECIDE_NS);
    end
    pb_data = data;
    pb_frame = frame;
  end

  // Two spi_sck pulses with spi_csn high while rst_n is low at the start. The
  // shifter's count is cleared while spi_csn is high, but a simulator applies
  // that clear only on an event, so from a random start a transfer right after
  // a reset pulse, which has no leading clocks, began from a random count.
  initial begin : sck_prime
    #2.0;
    repeat (2) begin
      spi_sck = 1'b1;
      #5.0;
      spi_sck = 1'b0;
      #5.0;
    end
  end

  // In test mode the shifter runs on clk, so the master drives spi_mosi and
  // samples spi_miso around clk edges.
  task automatic spi_transfer_test(input logic [31:0] command, input int bits,
                                   output logic [15:0] read);
    read = '0;
    @(negedge clk);
    spi_csn = 1'b1;
    repeat (2) @(negedge clk);
    spi_csn = 1'b0;
    for (int k = 0; k < bits; k++) begin
      spi_mosi = (k < 32) ? command[31-k] : 1'b0;
      @(posedge clk);
      @(negedge clk);
      if ((k < 15 || k > 30) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high outside the data bits (clock %0d)", k + 1));
      if (k >= 15 && k <= 30) read[30-k] = spi_miso;
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
  endtask

  event spi_address_rise;
  event spi_last_rise;

  // SPI master, mode 0, with two clocks of spi_csn high before each transfer.
  // A transfer that follows a reset pulse at once instead starts at the
  // fourth clk edge after rst_n rises, the earliest that the specification
  // allows, since spi_csn has been high through the pulse. With quiet_lead the
  // caller has held spi_csn high with spi_sck low, and the transfer starts at
  // once.
  task automatic spi_transfer(input logic [31:0] command, input int bits, output logic [15:0] read,
                              input bit at_release = 1'b0, input bit abandon = 1'b0,
                              input bit quiet_lead = 1'b0);
    if (test_mode) begin
      spi_transfer_test(command, bits, read);
      return;
    end
    read = '0;
    if (at_release) begin
      wait (rst_n === 1'b1);
      repeat (4) @(posedge clk);
      spi_releases++;
    end else if (!quiet_lead) begin
      for (int p = 0; p < 2; p++) begin
        spi_sck = 1'b0;
        #(SCK_NS / 2.0);
        spi_sck = 1'b1;
        #(SCK_NS / 2.0);
      end
    end
    spi_sck = 1'b0;
    spi_csn = 1'b0;
    for (int k = 0; k < bits; k++) begin
      #5.0;
      if (abandon && !rst_n) break;
      spi_mosi = (k < 32) ? command[31-k] : 1'b0;
      #(SCK_NS / 2.0 - 5.0);
      spi_sck = 1'b1;
      if (k == 7) -> spi_address_rise;
      if (k == 31) -> spi_last_rise;
      #(SCK_NS / 2.0);
      spi_sck = 1'b0;
      if ((k < 15 || k > 30) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high outside the data bits (clock %0d)", k + 1));
      if (k >= 15 && k <= 30) read[30-k] = spi_miso;
    end
    #(SCK_NS / 2.0);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // Forwarded clocks: every second clk edge while rst_n is high, soft resets
  // included
  real gnt_last_rise = -1.0;
  real cfg_last_rise = -1.0;

  task automatic forwarded_period(input string name, input real last);
    real gap;
    gap = $realtime - last;
    if (!test_mode && rst_n && last >= 0.0 && (gap < 2.0 * period_ns - 0.01 || gap > 2.0 * period_ns + 0.01))
      fail($sformatf("%s rose %0.3f ns after its previous edge, expected %0.3f ns", name, gap,
                     2.0 * period_ns));
  endtask

  always @(posedge gnt_clk) begin
    forwarded_period("gnt_clk", gnt_last_rise);
    gnt_last_rise = $realtime;
  end

  always @(posedge cfg_clk) begin
    forwarded_period("cfg_clk", cfg_last_rise);
    cfg_last_rise = $realtime;
  end

  always @(negedge rst_n) begin
    gnt_last_rise = -1.0;
    cfg_last_rise = -1.0;
  end

  // Bench-driven run reset_edges
  // Each trial resets one or more domains in the middle of traffic. Across
  // the release the bench switches that domain's traffic to a stream that the
  // error counters see: requests with bad parity, two marks five request
  // cycles apart, and peer frames with a bad CRC, placed on edges counted
  // from the reset source's release (edge 1 is the first after it). The
  // counters then show which edge was the first that the domain acted on.
  localparam int  CLASSES = 4;
  localparam real DRIVE_NS = 2.0;
  localparam int  STREAM_EDGES = 12;
  localparam int  CLOSE_MARKS = 5;
  localparam int  BAD_FRAMES = 2;
  localparam int  BACKGROUND_MARKS = 24;
  localparam real BACKGROUND_NS = 2000.0;
  localparam real REQUEST_PHASES [4] = '{0.5, 1.5, 2.5, 6.0};

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_PARITY_ERRORS = 7'h10;
  localparam logic [6:0] REG_OVERRUNS = 7'h12;
  localparam logic [6:0] REG_DROPPED = 7'h13;
  localparam logic [6:0] REG_PEER_A_CRC = 7'h17;
  localparam logic [6:0] REG_PEER_B_CRC = 7'h18;

  localparam logic [15:0] CTRL_CORE = 16'h0001;
  localparam logic [15:0] CTRL_RECEIVER = 16'h0002;
  localparam logic [15:0] CTRL_PEER_A = 16'h0004;
  localparam logic [15:0] CTRL_PEER_B = 16'h0008;
  localparam logic [15:0] CTRL_SCRUB = 16'h0010;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_BACKGROUND = 1;
  localparam int TRAFFIC_COUNTED = 2;
  localparam int TRAFFIC_GOOD = 3;
  localparam int TRAFFIC_PARITY = 4;
  localparam int TRAFFIC_BAD_FRAMES = 5;

  int trials = 0;
  int checks_made = 0;
  int frames_seen = 0;

  // Counter values that the trials since the last rst_n add up to
  int expect_parity = 0;
  int expect_overruns = 0;
  int expect_dropped = 0;
  int expect_crc [0:1];

  function automatic logic [11:0] request(input int source, input int destination, input int class_code);
    logic [11:0] word;
    word = {4'(source), 4'(destination), 3'(class_code), 1'b0};
    word[0] = ^word[11:1];
    return word;
  endfunction

  // Request traffic, driven 2 ns after each req_clk edge for the next one
  int  req_traffic = TRAFFIC_IDLE;
  real req_origin = -1.0;
  int  req_edge = 0;
  int  req_first_mark = 0;
  int  background_count = 0;
  int  good_sent = 0;
  int  parity_sent = 0;
  bit  stream_marks = 1'b0;
  real last_mark_taken = -1.0;

  initial begin : driven_requests
    int next;
    wait (driven_run);
    forever begin
      @(posedge req_clk);
      if (req_origin >= 0.0 && $realtime > req_origin) req_edge++;
      #(DRIVE_NS);
      next = req_edge + 1;
      req_valid = 1'b0;
      req_mark = 1'b0;
      req_data = '0;
      case (req_traffic)
        TRAFFIC_BACKGROUND: begin
          background_count++;
          req_valid = 1'b1;
          req_data = request($urandom_range(15), $urandom_range(15), $urandom_range(7, CLASSES));
          if (background_count >= BACKGROUND_MARKS) begin
            req_mark = 1'b1;
            background_count = 0;
            last_mark_taken = $realtime - DRIVE_NS + REQ_NS;
          end
        end
        TRAFFIC_COUNTED: begin
          if (req_origin < 0.0 || next <= STREAM_EDGES) begin
            req_valid = 1'b1;
            req_data = request($urandom_range(15), $urandom_range(15), $urandom_range(CLASSES - 1)) ^ 12'h001;
          end
          if (req_origin >= 0.0 && req_first_mark > 0)
            req_mark = (next == req_first_mark) || (next == req_first_mark + CLOSE_MARKS);
        end
        TRAFFIC_GOOD: begin
          req_valid = 1'b1;
          req_data = request($urandom_range(15), $urandom_range(15), $urandom_range(CLASSES - 1));
          good_sent++;
        end
        TRAFFIC_PARITY: begin
          req_valid = 1'b1;
          req_data = request($urandom_range(15), $urandom_range(15), $urandom_range(CLASSES - 1)) ^ 12'h001;
          parity_sent++;
        end
        default: ;
      endcase

      // Legal marks in the counted streams, so that slots and frames go on
      if (stream_marks && (req_traffic == TRAFFIC_GOOD || req_traffic == TRAFFIC_PARITY)) begin
        background_count++;
        if (background_count >= BACKGROUND_MARKS) begin
          req_mark = 1'b1;
          background_count = 0;
        end
      end
    end
  end

  // Peer traffic: idle frames with a good CRC in the background, frames
  // with a bad CRC from a given edge after the release
  int          peer_traffic [0:1];
  real         peer_origin [0:1];
  int          peer_edges [0:1];
  int          peer_first [0:1];
  int          peer_sent [0:1];
  int          peer_beat [0:1];
  logic [89:0] peer_frame [0:1];
  int          bad_sent [0:1];
  real         peer_capture [0:1];
  event        peer_a_last;
  event        peer_b_last;

  initial begin
    for (int p = 0; p < 2; p++) begin
      peer_traffic[p] = TRAFFIC_IDLE;
      peer_origin[p] = -1.0;
      peer_edges[p] = 0;
      peer_first[p] = 0;
      peer_sent[p] = 0;
      peer_beat[p] = 0;
      expect_crc[p] = 0;
      bad_sent[p] = 0;
      peer_capture[p] = -1.0;
    end
  end

  function automatic real peer_period(input int p);
    return (p == 0) ? PA_NS : 2.0 * pb_half_ns;
  endfunction

  task automatic wait_last_beat(input int p);
    if (p == 0) @(peer_a_last);
    else @(peer_b_last);
  endtask

  task automatic driven_peer_edge(input int p, input real edge_time, output logic [5:0] data,
                                  output logic frame);
    int next;
    logic [81:0] body;
    if (peer_origin[p] >= 0.0 && edge_time > peer_origin[p]) peer_edges[p]++;
    next = peer_edges[p] + 1;
    data = '0;
    frame = 1'b0;
    if (peer_beat[p] != 0) begin
      data = peer_frame[p][peer_beat[p]*6 +: 6];
      if (peer_beat[p] == 14) begin
        peer_capture[p] = edge_time + peer_period(p);
        if (p == 0) ->peer_a_last;
        else ->peer_b_last;
      end
      peer_beat[p] = (peer_beat[p] == 14) ? 0 : peer_beat[p] + 1;
      return;
    end
    if (peer_traffic[p] == TRAFFIC_BACKGROUND) begin
      peer_frame[p] = '0;
    end else if (peer_traffic[p] == TRAFFIC_BAD_FRAMES) begin
      body = {$urandom, $urandom, $urandom};
      peer_frame[p] = {crc8(body) ^ 8'h01, body};
      bad_sent[p]++;
    end else if (peer_traffic[p] == TRAFFIC_COUNTED && peer_origin[p] >= 0.0 && next >= peer_first[p]
                 && peer_sent[p] < BAD_FRAMES) begin
      if (peer_sent[p] == 0 && next != peer_first[p])
        fail($sformatf("trial %0d: peer frame placed on edge %0d, not %0d", trials, next, peer_first[p]));
      body = {$urandom, $urandom, $urandom};
      peer_frame[p] = {crc8(body) ^ 8'h01, body};
      peer_sent[p]++;
    end else begin
      return;
    end
    data = peer_frame[p][5:0];
    frame = 1'b1;
    peer_beat[p] = 1;
  endtask

  int gnt_frames_seen = 0;
  int cfg_frames_seen = 0;

  task automatic driven_frame_done(input string bus, input logic [89:0] word);
    frames_seen++;
    if (bus == "grant") gnt_frames_seen++;
    else cfg_frames_seen++;
    if (word[89:82] != crc8(word[81:0]))
      fail($sformatf("%s frame CRC %02h, expected %02h", bus, word[89:82], crc8(word[81:0])));
  endtask

  // Transmitter pins: a reset clears them at once while the forwarded clocks
  // are low, and otherwise when they fall half a clk cycle later, since the
  // pin latches are closed while the clock is high. They then stay low while
  // the scheduler core is in reset and in its zero fill.
  real quiet_from = -1.0;
  real quiet_to = -1.0;

  function automatic bit transmitters_low();
    return gnt_data == '0 && !gnt_frame && cfg_data == '0 && !cfg_frame;
  endfunction

  task automatic transmitters_reset(input real at);
    quiet_from = at + period_ns / 2.0;
    quiet_to = 1.0e12;
    fork
      begin
        #0.01;
        if (verbose && !transmitters_low())
          $display("BENCH %0.3f ns: transmitter pins held until the forwarded clock falls", $realtime);
        #(period_ns / 2.0);
        checks_made++;
        if (!transmitters_low())
          fail("transmitter pins high half a clk cycle after a reset of the scheduler core");
      end
    join_none
  endtask

  always @(posedge clk) begin
    #0.2;
    if (driven_run && quiet_from >= 0.0 && $realtime > quiet_from && $realtime < quiet_to
        && (gnt_data != '0 || gnt_frame || cfg_data != '0 || cfg_frame))
      fail("transmitter pins high while the scheduler core is in reset or in its zero fill");
  end

  // Where a release falls in each clock's cycle, for the record
  real req_rise = 0.0;
  real pa_rise = 0.0;
  real pb_rise = 0.0;

  always @(posedge req_clk) req_rise = $realtime;
  always @(posedge pa_clk) pa_rise = $realtime;
  always @(posedge pb_clk) pb_rise = $realtime;

  task automatic show_release(input string source, input real after_clk);
    $display("BENCH %0.3f ns: trial %0d, %s released %0.3f ns after clk, %0.3f after req_clk, %0.3f after pa_clk, %0.3f after pb_clk",
             $realtime, trials, source, after_clk, $realtime - req_rise, $realtime - pa_rise,
             $realtime - pb_rise);
  endtask

  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns) #(time_ns - $realtime);
  endtask

  task automatic background();
    req_traffic = TRAFFIC_BACKGROUND;
    req_origin = -1.0;
    req_first_mark = 0;
    background_count = 0;
    for (int p = 0; p < 2; p++) begin
      peer_traffic[p] = TRAFFIC_BACKGROUND;
      peer_origin[p] = -1.0;
    end
  endtask

  task automatic count_requests(input int first_mark);
    req_traffic = TRAFFIC_COUNTED;
    req_origin = -1.0;
    req_edge = 0;
    req_first_mark = first_mark;
  endtask

  task automatic count_frames(input int p, input int first);
    peer_traffic[p] = TRAFFIC_COUNTED;
    peer_origin[p] = -1.0;
    peer_edges[p] = 0;
    peer_first[p] = first;
    peer_sent[p] = 0;
    peer_beat[p] = 0;
  endtask

  // Counted streams: requests on edges 3 to 12, a mark on edge 3 with the
  // overrun five cycles later or on edge 2 with a legal mark, and frames
  // that begin on edge 2 or 3
  task automatic expect_streams(input bit requests, input int first_mark, input bit peer_a,
                                input bit peer_b);
    if (requests) begin
      expect_parity += STREAM_EDGES - 2;
      expect_overruns += (first_mark >= 3) ? 1 : 0;
    end
    for (int p = 0; p < 2; p++) begin
      if ((p == 0) ? peer_a : peer_b)
        expect_crc[p] += BAD_FRAMES - ((peer_first[p] < 3) ? 1 : 0);
    end
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected,
                                input logic [15:0] mask, input string what);
    logic [15:0] value;
    spi_transfer({1'b0, address, 8'h00, 16'h0000}, 32, value);
    checks_made++;
    if (verbose) $display("BENCH %0.3f ns: %s reads %04h", $realtime, what, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("trial %0d: %s (register %02h) reads %04h, expected %04h (mask %04h)", trials,
                     what, address, value, expected, mask));
  endtask

  task automatic check_counters(input bit requests, input bit peer_a, input bit peer_b);
    if (requests) begin
      check_register(REG_PARITY_ERRORS, 16'(expect_parity), 16'hFFFF, "PARITY_ERRORS");
      check_register(REG_OVERRUNS, 16'(expect_overruns), 16'hFFFF, "OVERRUNS");
    end
    if (peer_a) check_register(REG_PEER_A_CRC, 16'(expect_crc[0]), 16'hFFFF, "PEER_A_CRC");
    if (peer_b) check_register(REG_PEER_B_CRC, 16'(expect_crc[1]), 16'hFFFF, "PEER_B_CRC");
  endtask

  // CTRL write; effect is the clk edge at which the register takes the value,
  // the fourth after the write's last rising spi_sck edge. The domains in
  // released count their edges from there.
  task automatic write_ctrl(input logic [15:0] value, input logic [15:0] released, output real effect);
    logic [15:0] unused;
    real last;
    fork
      spi_transfer({1'b1, REG_CTRL, 8'h00, value}, 32, unused);
      begin
        @(spi_last_rise);
        last = $realtime;
        #0.001;
        if (clk_rise == last) fail("spi_sck rose on a clk edge, so the trial has no defined release");
        repeat (4) @(posedge clk);
        effect = $realtime;
        if (verbose && released != '0) show_release($sformatf("CTRL %04h", released), 0.0);

        // A core reset cuts a frame in flight short, after the receivers
        // have taken the beat that the closed pin latches still hold
        if (value & (CTRL_CORE | CTRL_RECEIVER)) begin
          transmitters_reset(effect);
          #0.1;
          gnt_beat = 0;
          cfg_beat = 0;
        end
        if (released & CTRL_RECEIVER) begin
          req_origin = effect;
          req_edge = 0;
        end
        if (released & CTRL_PEER_A) peer_origin[0] = effect;
        if (released & CTRL_PEER_B) peer_origin[1] = effect;
      end
    join
  endtask

  // rst_n low for its minimum of 100 ns, rising phase ns after a pa_clk
  // edge, or a req_clk edge with on_request. With held bits, those soft
  // resets hold their domains for 8 clk cycles before rst_n falls and ends
  // them.
  task automatic pin_trial(input real phase, input int first, input logic [15:0] held,
                           input bit on_request = 1'b0);
    real effect;
    trials++;
    if (held != '0) begin
      write_ctrl(CTRL_SCRUB | held, '0, effect);
      wait_until(effect + cycles(8.0));
    end
    if (on_request) begin
      @(posedge req_clk);
      #(phase);
    end else begin
      @(posedge pa_clk);
      #(7.0 * PA_NS - 100.0 + phase);
    end
    pin_pulse(first);
  endtask

  // rst_n low for 100 ns from now, with the counted streams from the release
  task automatic pin_pulse(input int first);
    logic [15:0] value;
    rst_n = 1'b0;
    transmitters_reset($realtime);
    count_requests(first);
    count_frames(0, first);
    count_frames(1, 5 - first);
    #(100.0);
    rst_n = 1'b1;
    req_origin = $realtime;
    peer_origin[0] = $realtime;
    peer_origin[1] = $realtime;
    quiet_to = $realtime + cycles(259.0);
    if (verbose) show_release("rst_n", $realtime - clk_rise);
    expect_parity = 0;
    expect_overruns = 0;
    expect_dropped = 0;
    expect_crc[0] = 0;
    expect_crc[1] = 0;
    expect_streams(1'b1, first, 1'b1, 1'b1);

    // The first transfer starts at the fourth clk edge
    spi_transfer({1'b0, REG_CTRL, 8'h00, 16'h0000}, 32, value, 1'b1);
    checks_made++;
    if (value != CTRL_SCRUB)
      fail($sformatf("trial %0d: CTRL reads %04h at the first transfer after rst_n", trials, value));
    check_counters(1'b1, 1'b1, 1'b1);
    background();
  endtask

  // Soft resets set and cleared by two writes at the shortest SPI spacing
  task automatic soft_trial(input logic [15:0] bits, input int first, input real skew);
    real set_effect;
    real clear_effect;
    bit  requests;
    trials++;
    requests = (bits & CTRL_RECEIVER) != '0;
    #(skew);
    write_ctrl(CTRL_SCRUB | bits, '0, set_effect);
    fork
      begin
        wait_until(set_effect + 50.0);
        if (requests) count_requests(first);
        if (bits & CTRL_PEER_A) count_frames(0, first);
        if (bits & CTRL_PEER_B) count_frames(1, (bits & CTRL_PEER_A) ? 5 - first : first);
      end
    join_none
    write_ctrl(CTRL_SCRUB, bits, clear_effect);
    if (bits & (CTRL_CORE | CTRL_RECEIVER)) quiet_to = clear_effect + cycles(259.0);
    if (verbose) $display("BENCH %0.3f ns: trial %0d, CTRL %04h from %0.3f to %0.3f ns", $realtime,
                          trials, bits, set_effect, clear_effect);
    expect_streams(requests, first, (bits & CTRL_PEER_A) != '0, (bits & CTRL_PEER_B) != '0);
    #(600.0);
    check_counters(requests, (bits & CTRL_PEER_A) != '0, (bits & CTRL_PEER_B) != '0);
    background();
  endtask

  // Scheduler core: good requests from inside the reset until after it are
  // all dropped and counted, the transmitters stay low through the zero
  // fill, and STATUS[0] shows the fill's end
  task automatic core_trial(input real skew);
    real set_effect;
    real clear_effect;
    trials++;
    #(skew);
    write_ctrl(CTRL_SCRUB | CTRL_CORE, '0, set_effect);
    fork
      begin
        wait_until(set_effect + 50.0);
        good_sent = 0;
        req_traffic = TRAFFIC_GOOD;
      end
    join_none
    write_ctrl(CTRL_SCRUB, '0, clear_effect);
    quiet_to = clear_effect + cycles(259.0);
    fork
      begin
        wait_until(clear_effect + cycles(100.0));
        req_traffic = TRAFFIC_IDLE;
      end
    join_none
    check_register(REG_STATUS, 16'h0000, 16'h0001, "STATUS in the zero fill");
    wait_until(clear_effect + cycles(270.0));
    expect_dropped += good_sent;
    check_register(REG_STATUS, 16'h0001, 16'h0001, "STATUS after the zero fill");
    check_register(REG_DROPPED, 16'(expect_dropped), 16'hFFFF, "DROPPED");
    background();
  endtask

  // rst_n falling in a given clk cycle after the spi_sck edge that takes a
  // read's last address bit, so while the read crosses into clk and its
  // data comes back. The master abandons the read, and the first transfer
  // after the release must read right.
  task automatic read_cut_trial(input int step);
    logic [15:0] value;
    trials++;
    fork
      spi_transfer({1'b0, REG_ID, 8'h00, 16'h0000}, 32, value, 1'b0, 1'b1);
      begin
        @(spi_address_rise);
        repeat (step) @(posedge clk);
        #(1.0);
        rst_n = 1'b0;
        transmitters_reset($realtime);
        #(100.0);
        rst_n = 1'b1;
        quiet_to = $realtime + cycles(259.0);
      end
    join
    expect_parity = 0;
    expect_overruns = 0;
    expect_dropped = 0;
    expect_crc[0] = 0;
    expect_crc[1] = 0;
    spi_transfer({1'b0, REG_CTRL, 8'h00, 16'h0000}, 32, value, 1'b1);
    checks_made++;
    if (value != CTRL_SCRUB)
      fail($sformatf("trial %0d: CTRL reads %04h after a read cut by rst_n", trials, value));
  endtask

  // Power-up at the minimum length, then traffic
  task automatic power_up();
    logic [15:0] value;
    driven_run = 1'b1;
    watch_alarm = 1'b0;

    // At 1 ps resolution PB_NS makes pb_clk exactly clk/2, so every release on
    // a clk edge would come 0.21 ns before a pb_clk edge. Here peer B drifts
    // against clk as peer A does.
    pb_half_ns = 7.2735;

    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    background();
    spi_transfer({1'b0, REG_ID, 8'h00, 16'h0000}, 32, value);
    if (value != 16'h4B53) fail($sformatf("ID reads %04h", value));
    #(BACKGROUND_NS);
  endtask

  task automatic driven_end(input string name);
    req_traffic = TRAFFIC_IDLE;
    peer_traffic[0] = TRAFFIC_IDLE;
    peer_traffic[1] = TRAFFIC_IDLE;
    #(cycles(100.0));
    $display("BENCH %s: %0d reset trials, %0d checks, %0d frames seen", name, trials, checks_made,
             frames_seen);
  endtask

  task automatic reset_edges();
    power_up();

    // rst_n alone, released in steps of 1.6 ns across a peer A clock cycle,
    // then at four phases of a request cycle that those leave out
    for (int k = 0; k < 9; k++) begin
      pin_trial(0.7 + 1.6 * k, (k % 2 == 0) ? 3 : 2, '0);
      #(BACKGROUND_NS);
    end
    foreach (REQUEST_PHASES[k]) begin
      pin_trial(REQUEST_PHASES[k], (k % 2 == 0) ? 2 : 3, '0, 1'b1);
      #(BACKGROUND_NS);
    end

    // rst_n in each clk cycle of a register read's handoff
    for (int k = 0; k < 8; k++) read_cut_trial(k);
    #(BACKGROUND_NS);

    // Request receiver alone
    soft_trial(CTRL_RECEIVER, 3, 0.0);
    #(BACKGROUND_NS);
    soft_trial(CTRL_RECEIVER, 2, 3.3);
    #(BACKGROUND_NS);
    soft_trial(CTRL_RECEIVER, 3, 6.1);
    #(BACKGROUND_NS);

    // Each peer receiver alone
    soft_trial(CTRL_PEER_A, 3, 1.1);
    soft_trial(CTRL_PEER_A, 2, 4.7);
    soft_trial(CTRL_PEER_B, 2, 2.9);
    soft_trial(CTRL_PEER_B, 3, 8.3);
    #(BACKGROUND_NS);

    // Scheduler core alone
    core_trial(1.7);
    #(BACKGROUND_NS);

    // Every soft reset together, then every soft reset ended by rst_n
    soft_trial(CTRL_CORE | CTRL_RECEIVER | CTRL_PEER_A | CTRL_PEER_B, 3, 5.3);
    #(BACKGROUND_NS);
    pin_trial(4.1, 3, CTRL_CORE | CTRL_RECEIVER | CTRL_PEER_A | CTRL_PEER_B);
    #(BACKGROUND_NS);
    driven_end("reset_edges");
  endtask

  // Bench-driven run reset_cross
  // Each reset falls or ends in each clk cycle of a transfer between clocks.
  // The domains that a reset leaves alone keep a counted stream running, and
  // their counters must come out exact.
  localparam int  CROSS_STEPS = 8;
  localparam int  FRAME_STEPS = 10;
  localparam int  FRAME_BEATS = 15;
  localparam int  FRAMES_AFTER_FILL = 3;
  localparam real WRITE_NS = 2.0 * SCK_NS + 32.0 * SCK_NS + SCK_NS / 2.0;
  localparam real SET_LEAD_NS = WRITE_NS - SCK_NS;
  localparam real CLEAR_LEAD_NS = WRITE_NS + SET_LEAD_NS;

  // The first time origin + k * period at or after a given time
  function automatic real next_of(input real origin, input real period, input real after);
    return origin + period * $ceil((after - origin) / period);
  endfunction

  // The time of clk edge n, counted from the first edge after origin
  function automatic real clk_edge(input real origin, input int n);
    real first;
    first = clk_rise + clk_period_seen * ($floor((origin - clk_rise) / clk_period_seen + 1.0e-6) + 1.0);
    return first + clk_period_seen * real'(n - 1);
  endfunction

  function automatic logic [6:0] crc_register(input int p);
    return (p == 0) ? REG_PEER_A_CRC : REG_PEER_B_CRC;
  endfunction

  // rst_n falls in a given clk cycle of a frame's handoff from peer p, one
  // cycle before the edge that captures its last beat to six after it. The
  // frame has a bad CRC, and it must not reach PEER_x_CRC after the release.
  task automatic pin_handoff_trial(input int p, input int step, input int first);
    real capture;
    trials++;
    peer_traffic[p] = TRAFFIC_BAD_FRAMES;
    wait_last_beat(p);
    wait_last_beat(p);
    capture = peer_capture[p];
    wait_until(capture + cycles(real'(step) - 1.0));
    @(posedge clk);
    #(1.0);
    if (verbose) $display("BENCH %0.3f ns: trial %0d, rst_n falls %0.3f ns after peer %0d's last capture",
                          $realtime, trials, $realtime - capture, p);
    pin_pulse(first);
  endtask

  // A soft reset set, or cleared, in a given clk cycle of a bad frame's
  // handoff from peer p, a domain that the reset leaves alone. Every bad
  // frame of peer p is counted. So are the requests with bad parity under a
  // peer reset, and the good requests under CTRL[0], which are dropped.
  // Those go without marks, and none are sent between the trials, so that no
  // vote can start the counting.
  task automatic soft_handoff_trial(input logic [15:0] bits, input int p, input int step,
                                    input bit at_clear);
    real capture;
    real lead;
    real target;
    real set_effect;
    real clear_effect;
    int  frames_from;
    int  good_from;
    int  parity_from;
    trials++;
    good_from = good_sent;
    parity_from = parity_sent;
    frames_from = bad_sent[p];
    stream_marks = (bits != CTRL_CORE);
    if (bits == CTRL_CORE) req_traffic = TRAFFIC_GOOD;
    if (bits & (CTRL_PEER_A | CTRL_PEER_B)) req_traffic = TRAFFIC_PARITY;
    peer_traffic[p] = TRAFFIC_BAD_FRAMES;
    wait_last_beat(p);
    wait_last_beat(p);
    capture = peer_capture[p];

    // The write's effect comes on the fourth clk edge after its last
    // spi_sck edge, so it is started 3.5 cycles ahead of that
    lead = (at_clear ? CLEAR_LEAD_NS : SET_LEAD_NS) + cycles(3.5);
    target = next_of(capture, real'(FRAME_BEATS) * peer_period(p), $realtime + lead + 10.0)
             + cycles(real'(step) - 1.0);
    wait_until(target - lead);
    write_ctrl(CTRL_SCRUB | bits, '0, set_effect);
    write_ctrl(CTRL_SCRUB, '0, clear_effect);
    if (bits & (CTRL_CORE | CTRL_RECEIVER)) quiet_to = clear_effect + cycles(259.0);
    if (verbose) $display("BENCH %0.3f ns: trial %0d, CTRL %04h from %0.3f to %0.3f ns, peer %0d capture target %0.3f ns",
                          $realtime, trials, bits, set_effect, clear_effect, p, target);
    #(1000.0);
    stream_marks = 1'b0;
    background();
    if (bits == CTRL_CORE) req_traffic = TRAFFIC_IDLE;
    #(600.0);

    if (bits == CTRL_CORE) begin
      expect_dropped += good_sent - good_from;
      check_register(REG_DROPPED, 16'(expect_dropped), 16'hFFFF, "DROPPED");
    end
    if (bits & (CTRL_PEER_A | CTRL_PEER_B)) begin
      expect_parity += parity_sent - parity_from;
      check_register(REG_PARITY_ERRORS, 16'(expect_parity), 16'hFFFF, "PARITY_ERRORS");
    end
    expect_crc[p] += bad_sent[p] - frames_from;
    check_register(crc_register(p), 16'(expect_crc[p]), 16'hFFFF, (p == 0) ? "PEER_A_CRC" : "PEER_B_CRC");
  endtask

  // rst_n (bits 0) or a soft reset of the scheduler core in a given clk cycle
  // around the first beat of a grant frame (from mark + 16) or of a
  // configuration frame (from mark + 56). The pins clear and stay low through
  // the zero fill, and frames follow it. One read brackets the edge from which
  // STATUS[0] reads 1: it takes the register after the spi_sck edge that
  // samples the last address bit and before the one that samples bit 16.
  task automatic frame_trial(input logic [15:0] bits, input bit configuration, input int step);
    real entry;
    real lead;
    real target;
    real effect;
    real origin;
    real fill_edge;
    int  grant_from;
    int  configuration_from;
    logic [15:0] value;
    trials++;
    entry = $realtime;
    stream_marks = 1'b0;
    background();
    wait_until(entry + 2.0 * real'(BACKGROUND_MARKS) * REQ_NS + 20.0);
    lead = (bits == '0) ? 0.0 : SET_LEAD_NS + cycles(3.5);
    target = next_of(last_mark_taken, real'(BACKGROUND_MARKS) * REQ_NS, $realtime + lead + 10.0)
             + cycles((configuration ? 56.0 : 16.0) + real'(step));
    wait_until(target - lead);
    if (bits == '0) begin
      @(posedge clk);
      #(1.0);
      rst_n = 1'b0;
      transmitters_reset($realtime);
      #(100.0);
      rst_n = 1'b1;
      origin = $realtime;
      expect_parity = 0;
      expect_overruns = 0;
      expect_dropped = 0;
      expect_crc[0] = 0;
      expect_crc[1] = 0;
    end else begin
      write_ctrl(CTRL_SCRUB | bits, '0, effect);
      write_ctrl(CTRL_SCRUB, '0, origin);
    end
    quiet_to = origin + cycles(259.0);
    grant_from = gnt_frames_seen;
    configuration_from = cfg_frames_seen;
    if (verbose) $display("BENCH %0.3f ns: trial %0d, reset %04h at mark + %0d, released %0.3f ns",
                          $realtime, trials, bits, (configuration ? 56 : 16) + step, origin);

    fill_edge = clk_edge(origin, 260);
    checks_made++;
    if (step % 2 == 0) begin
      wait_until(fill_edge + 2.0 - (2.0 * SCK_NS + 15.0 * SCK_NS + SCK_NS / 2.0));
      spi_transfer({1'b0, REG_STATUS, 8'h00, 16'h0000}, 32, value);
      if (value[0] !== 1'b0)
        fail($sformatf("trial %0d: STATUS %04h, read with bit 16 sampled just after edge 260", trials, value));
    end else begin
      wait_until(fill_edge + 2.0 - (2.0 * SCK_NS + 7.0 * SCK_NS + SCK_NS / 2.0));
      spi_transfer({1'b0, REG_STATUS, 8'h00, 16'h0000}, 32, value);
      if (value[0] !== 1'b1)
        fail($sformatf("trial %0d: STATUS %04h, read with its address sampled just after edge 260", trials, value));
    end

    wait_until(fill_edge + 2000.0);
    checks_made++;
    if (gnt_frames_seen - grant_from < FRAMES_AFTER_FILL || cfg_frames_seen - configuration_from < FRAMES_AFTER_FILL)
      fail($sformatf("trial %0d: %0d grant and %0d configuration frames in the 2 us after the zero fill",
                     trials, gnt_frames_seen - grant_from, cfg_frames_seen - configuration_from));
  endtask

  // spi_csn rises delay clk cycles (and 1 ns) after the spi_sck edge that
  // takes the given number of bits, and then stays high for two spi_sck
  // periods with spi_sck low, the shortest reset of the shifter. The
  // transfer itself starts after the same gap.
  task automatic spi_cut(input logic [31:0] command, input int bits, input int delay);
    real raised;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    #(2.0 * SCK_NS);
    spi_csn = 1'b0;
    for (int k = 0; k < bits; k++) begin
      #5.0;
      spi_mosi = command[31-k];
      #(SCK_NS / 2.0 - 5.0);
      spi_sck = 1'b1;
      if (k < bits - 1) begin
        #(SCK_NS / 2.0);
        spi_sck = 1'b0;
      end
    end
    fork
      begin
        #(SCK_NS / 2.0);
        spi_sck = 1'b0;
      end
      begin
        repeat (delay) @(posedge clk);
        #(1.0);
        spi_csn = 1'b1;
        raised = $realtime;
      end
    join
    spi_mosi = 1'b0;
    wait_until(raised + 2.0 * SCK_NS);
  endtask

  // A transfer cut by spi_csn, then a read at once after the shortest gap
  task automatic spi_cut_trial(input logic [31:0] command, input int bits, input int delay,
                               input logic [6:0] address, input logic [15:0] expected,
                               input logic [15:0] mask);
    logic [15:0] value;
    trials++;
    spi_cut(command, bits, delay);
    spi_transfer({1'b0, address, 8'h00, 16'h0000}, 32, value, 1'b0, 1'b0, 1'b1);
    checks_made++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("trial %0d: register %02h reads %04h after a transfer %08h cut at %0d bits, %0d cycles, expected %04h (mask %04h)",
                     trials, address, value, command, bits, delay, expected, mask));
  endtask

  localparam logic [15:0] CROSS_BITS [4] = '{CTRL_CORE, CTRL_RECEIVER, CTRL_PEER_A, CTRL_PEER_B};
  localparam logic [6:0] REG_QADDR = 7'h07;

  task automatic reset_cross();
    int  p;
    real effect;
    power_up();

    // rst_n in each clk cycle of a frame's handoff from each peer
    for (int peer = 0; peer < 2; peer++) begin
      for (int step = 0; step < CROSS_STEPS; step++) begin
        pin_handoff_trial(peer, step, (step % 2 == 0) ? 3 : 2);
        #(BACKGROUND_NS);
      end
    end

    // Each soft reset set, then cleared, in each clk cycle of the handoff of
    // a peer that it leaves alone. A core reset with the request bus idle
    // first ends any counting that the background's votes have started.
    req_traffic = TRAFFIC_IDLE;
    write_ctrl(CTRL_SCRUB | CTRL_CORE, '0, effect);
    write_ctrl(CTRL_SCRUB, '0, effect);
    quiet_to = effect + cycles(259.0);
    wait_until(effect + cycles(300.0));
    foreach (CROSS_BITS[k]) begin
      for (int at_clear = 0; at_clear < 2; at_clear++) begin
        for (int step = 0; step < CROSS_STEPS; step++) begin
          p = (CROSS_BITS[k] == CTRL_PEER_A) ? 1 : (CROSS_BITS[k] == CTRL_PEER_B) ? 0 : step % 2;
          soft_handoff_trial(CROSS_BITS[k], p, step, at_clear != 0);
        end
      end
    end

    // rst_n, CTRL[0] and CTRL[1] around a grant frame's first beat, and rst_n
    // and CTRL[0] around a configuration frame's
    for (int step = 0; step < FRAME_STEPS; step++) begin
      frame_trial('0, 1'b0, step);
      frame_trial(CTRL_CORE, 1'b0, step);
      frame_trial(CTRL_RECEIVER, 1'b0, step);
      frame_trial('0, 1'b1, step);
      frame_trial(CTRL_CORE, 1'b1, step);
    end
    #(BACKGROUND_NS);

    // spi_csn in each clk cycle of a read's handoff after its address, then
    // in each spi_sck cycle up to its data, and after the last bit of a
    // write, which takes effect, or one bit before it, which does nothing
    for (int delay = 0; delay < 8; delay++)
      spi_cut_trial({1'b0, REG_ID, 24'h0}, 8, delay, REG_CTRL, CTRL_SCRUB, 16'hFFFF);
    for (int bits = 9; bits <= 17; bits++)
      spi_cut_trial({1'b0, REG_CTRL, 24'h0}, bits, 1, REG_ID, 16'h4B53, 16'hFFFF);
    spi_cut_trial({1'b0, REG_ID, 24'h0}, 24, 2, REG_CTRL, CTRL_SCRUB, 16'hFFFF);
    spi_cut_trial({1'b0, REG_ID, 24'h0}, 31, 2, REG_CTRL, CTRL_SCRUB, 16'hFFFF);
    for (int delay = 0; delay < 8; delay++)
      spi_cut_trial({1'b1, REG_QADDR, 8'h00, 16'h0100 | 16'(delay)}, 32, delay, REG_QADDR,
                    16'h0100 | 16'(delay), 16'hFFFF);
    for (int delay = 0; delay < 7; delay++)
      spi_cut_trial({1'b1, REG_QADDR, 8'h00, 16'h0200 | 16'(delay)}, 31, delay, REG_QADDR, 16'h0107,
                    16'hFFFF);

    // A write of CTRL[0] cut one bit short resets nothing: the read that
    // follows comes inside the zero fill that a reset would start
    spi_cut_trial({1'b1, REG_CTRL, 8'h00, CTRL_SCRUB | CTRL_CORE}, 31, 3, REG_STATUS, 16'h0001, 16'h0001);
    check_register(REG_CTRL, CTRL_SCRUB, 16'hFFFF, "CTRL after a cut write");
    driven_end("reset_cross");
  endtask

  // Bench-driven run reset_random
  // Trials of reset_edges drawn at random, with random phases, so that each
  // reset meets the chip in a random state. The draw follows the simulator's
  // seed and is printed, so a failing trial can be repeated.
  localparam int RANDOM_TRIALS = 24;

  task automatic reset_random();
    int          pick;
    int          first;
    real         phase;
    logic [15:0] bits;
    int          step;
    int          delay;
    power_up();
    for (int t = 0; t < RANDOM_TRIALS; t++) begin
      pick = $urandom_range(5);
      first = $urandom_range(3, 2);
      case (pick)
        0: begin
          phase = 0.2 + real'($urandom_range(14100)) / 1000.0;
          bits = ($urandom_range(2) == 0) ? 16'($urandom_range(15, 1)) : 16'h0000;
          $display("BENCH reset_random %0d: rst_n released %0.3f ns into a pa_clk cycle, CTRL %04h before it",
                   t, phase, bits);
          pin_trial(phase, first, bits);
        end
        1: begin
          phase = 0.2 + real'($urandom_range(9600)) / 1000.0;
          $display("BENCH reset_random %0d: rst_n released %0.3f ns into a req_clk cycle", t, phase);
          pin_trial(phase, first, '0, 1'b1);
        end
        2: begin
          bits = 16'($urandom_range(15, 1));
          phase = real'($urandom_range(10000)) / 1000.0;
          $display("BENCH reset_random %0d: CTRL %04h, first counted edge %0d, %0.3f ns later", t, bits,
                   first, phase);
          soft_trial(bits, first, phase);
        end
        3: begin
          phase = real'($urandom_range(10000)) / 1000.0;
          $display("BENCH reset_random %0d: CTRL[0], %0.3f ns later", t, phase);
          core_trial(phase);
        end
        4: begin
          step = $urandom_range(7);
          $display("BENCH reset_random %0d: rst_n %0d cycles into a read's handoff", t, step);
          read_cut_trial(step);
        end
        default: begin
          step = $urandom_range(31, 1);
          delay = $urandom_range(7, 0);
          $display("BENCH reset_random %0d: a read cut by spi_csn at %0d bits, %0d cycles", t, step, delay);
          spi_cut_trial({1'b0, REG_ID, 24'h0}, step, delay, REG_CTRL, CTRL_SCRUB, 16'hFFFF);
        end
      endcase
      #(BACKGROUND_NS);
    end
    driven_end("reset_random");
  endtask

  task automatic run_driven(input string name);
    if (name == "reset_cross") reset_cross();
    else if (name == "reset_random") reset_random();
    else reset_edges();
  endtask

  // Control operations in time order
  real reset_end = -1.0;
  int  spi_releases = 0;

  initial begin : control
    logic [127:0] op;
    real          start;
    int           kind;
    logic [6:0]   address;
    logic [15:0]  data;
    logic [15:0]  low;
    logic [15:0]  high;
    logic [15:0]  mask;
    logic [15:0]  aux;
    logic [15:0]  value;
    #0.5;
    if (driven_run) begin
      run_driven(test_name);
      verdict();
    end
    for (int k = 0; k < MAX_OP && !driven_run; k++) begin
      op = ctrl_mem[k];
      start = real'(op[31:0]) / 1000.0;
      kind = int'(op[39:32]);
      address = op[46:40];
      data = op[63:48];
      low = op[79:64];
      high = op[95:80];
      mask = op[111:96];
      aux = op[127:112];
      if ($realtime < start) #(start - $realtime);
      else if ($realtime > start + 1.0 && kind != OP_END)
        fail($sformatf("operation %0d started %0.1f ns late", k, $realtime - start));
      case (kind)
        OP_WRITE: spi_transfer({1'b1, address, 8'h00, data}, (aux > 32) ? int'(aux) : 32, value);
        OP_READ: begin
          spi_transfer({1'b0, address, 8'h00, 16'h0000}, 32, value,
                       reset_end >= 0.0 && start >= reset_end - 1.0 && start <= reset_end + 1.0 && spi_csn);
          if (verbose) $display("BENCH %0.3f ns: register %02h reads %04h", $realtime, address, value);
          if ((value & mask) < low || (value & mask) > high)
            fail($sformatf("register %02h reads %04h (mask %04h), expected %04h to %04h",
                           address, value, mask, low, high));
        end
        OP_ABORT: spi_transfer({1'b1, address, 8'h00, data}, int'(aux), value);
        OP_RESET: begin
          automatic real length = real'(aux);
          automatic real delay = real'({high, low}) / 1000.0;
          // The loop loads the next operation before the fork runs, so the
          // pulse length is taken here. A delayed pulse lets rst_n fall in
          // the middle of the SPI transfer that follows.
          automatic bit hold = data[0];
          reset_end = start + delay + length;
          if (delay == 0.0) begin
            rst_n = 1'b0;
            clk_held = hold;
          end
          fork
            begin
              if (delay > 0.0) begin
                #(delay);
                rst_n = 1'b0;
                clk_held = hold;
              end
              #(length);
              rst_n = 1'b1;
              clk_held = 1'b0;
            end
          join_none
        end
        OP_ALARM: begin
          if (alarm !== low[0])
            fail($sformatf("alarm pin %b, expected %b", alarm, low[0]));
        end
        OP_WATCH: begin
          watch_alarm = data[0];
          if (watch_alarm && alarm !== 1'b0) fail("alarm pin high");
        end
        OP_END: begin
          wait (stream_done);
          #(cycles(100.0));
          if (test_name == "workload") begin
            $display("FIGURE slot_cycles %0.1f",
                     (cfg_last_time - cfg_first_time) / period_ns / real'(cfg_checked - 1));
            $display("FIGURE latency_cycles %0d", int'($ceil(latency_max)));
          end
          $display("BENCH %s: %0d marks, %0d configuration frames checked, latency %0.2f cycles",
                   test_name, mark_count, cfg_checked, latency_max);
          if (then_name != "") begin
            driven_run = 1'b1;
            run_driven(then_name);
          end
          verdict();
          break;
        end
        default: begin
          fail($sformatf("operation %0d has kind %0d", k, kind));
          $finish;
        end
      endcase
    end
  end

  task automatic verdict();
    $display("BENCH %s: %0d forwarded clock starts after rst_n checked, %0d SPI transfers at release",
             test_name, release_checks, spi_releases);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(alarm) begin
    if (verbose) $display("BENCH %0.3f ns: alarm %b", $realtime, alarm);
    if (watch_alarm && alarm) fail("alarm pin high");
  end

endmodule
