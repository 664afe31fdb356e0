// Smoke test of katun_chip with two peers that echo its own grant frames
`timescale 1ns / 1ps

module core_smoke_tb;

  localparam real CLK_PERIOD = 7.2727;
  localparam real REQ_PERIOD = 10.0;
  localparam int LATENCY_LIMIT = 64;

  logic        clk = 1'b0;
  logic        req_clk = 1'b0;
  logic [11:0] req_data = '0;
  logic        req_valid = 1'b0;
  logic        req_mark = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         spi_miso;
  wire         alarm;
  wire         gnt_clk;
  wire  [5:0]  gnt_data;
  wire         gnt_frame;
  wire         cfg_clk;
  wire  [5:0]  cfg_data;
  wire         cfg_frame;
  wire         pa_clk;
  wire  [5:0]  pa_data;
  wire         pa_frame;
  wire         pb_clk;
  wire  [5:0]  pb_data;
  wire         pb_frame;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The request clock starts at an odd phase to the core clock
  initial begin
    #3.1;
    forever #(REQ_PERIOD / 2.0) req_clk = ~req_clk;
  end

  // Peers echo the grant bus, data later than the clock as on the board
  assign #1.0 pa_clk = gnt_clk;
  assign #3.0 pa_data = gnt_data;
  assign #3.0 pa_frame = gnt_frame;
  assign #1.5 pb_clk = gnt_clk;
  assign #3.5 pb_data = gnt_data;
  assign #3.5 pb_frame = gnt_frame;

  katun_chip u_chip (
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

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic logic [7:0] crc8(input logic [81:0] word);
    logic [7:0] c;
    c = 8'h00;
    for (int i = 0; i < 82; i++) begin
      c = {c[6:0], 1'b0} ^ ((c[7] ^ word[i]) ? 8'h07 : 8'h00);
    end
    return c;
  endfunction

  // Frame receivers, one per bus
  logic [89:0] cfg_shift;
  int          cfg_beat = -1;
  int          cfg_frames = 0;
  int          cfg_bad_crc = 0;
  logic [81:0] cfg_words [$];
  realtime     cfg_starts [$];

  // The frame pin rises with the launching edge of beat 0
  always @(posedge cfg_frame) begin
    cfg_starts.push_back($realtime);
  end

  always @(posedge cfg_clk) begin
    if (cfg_frame) begin
      cfg_beat = 0;
    end
    if (cfg_beat >= 0) begin
      cfg_shift[6*cfg_beat+:6] = cfg_data;
      cfg_beat++;
      if (cfg_beat == 15) begin
        cfg_beat = -1;
        cfg_frames++;
        if (cfg_shift[89:82] != crc8(cfg_shift[81:0])) begin
          cfg_bad_crc++;
        end
        cfg_words.push_back(cfg_shift[81:0]);
      end
    end
  end

  logic [89:0] gnt_shift;
  int          gnt_beat = -1;
  int          gnt_frames = 0;
  int          gnt_bad_crc = 0;

  always @(posedge gnt_clk) begin
    if (gnt_frame) begin
      gnt_beat = 0;
    end
    if (gnt_beat >= 0) begin
      gnt_shift[6*gnt_beat+:6] = gnt_data;
      gnt_beat++;
      if (gnt_beat == 15) begin
        gnt_beat = -1;
        gnt_frames++;
        if (gnt_shift[89:82] != crc8(gnt_shift[81:0])) begin
          gnt_bad_crc++;
        end
      end
    end
  end

  // Request driver
  realtime mark_times [$];
  int      marks = 0;
  logic [11:0] pending_requests [$];

  function automatic logic [11:0] request_word(input int source, input int target, input int class_id);
    logic [10:0] fields;
    fields = {4'(source), 4'(target), 3'(class_id)};
    return {fields, ^fields};
  endfunction

  // A slot of queued requests, closed by a mark; the mark time kept is that
  // of the capturing edge
  task automatic run_slot(input int spacing);
    for (int cycle = 0; cycle < spacing; cycle++) begin
      @(posedge req_clk);
      #1.0;
      req_valid = 1'b0;
      req_mark = 1'b0;
      if (pending_requests.size() > 0 && cycle > 2) begin
        req_data = pending_requests.pop_front();
        req_valid = 1'b1;
      end
      if (cycle == spacing - 1) begin
        req_mark = 1'b1;
        marks++;
        mark_times.push_back($realtime - 1.0 + REQ_PERIOD);
      end
    end
  endtask

  task automatic idle_bus();
    @(posedge req_clk);
    #1.0;
    req_valid = 1'b0;
    req_mark = 1'b0;
  endtask

  function automatic bit connected(input logic [81:0] word, input int target, input int source);
    return word[5*target+4] && (word[5*target+:4] == 4'(source));
  endfunction

  function automatic int connections(input logic [81:0] word);
    int count;
    count = 0;
    for (int j = 0; j < 16; j++) begin
      count += int'(word[5*j+4]);
    end
    return count;
  endfunction

  // Main sequence
  int      first_frame_mark;
  int      index;
  int      frames_before;
  bit      seen;
  bit      served_again;
  bit      all_matched;
  bit      latency_ok;
  realtime latency;
  real     worst_cycles = 0.0;

  initial begin
    #200.0;
    rst_n = 1'b1;

    // Zero fill, then wait for counting
    for (int slot = 0; slot < 20 && !(cfg_words.size() > 0 && cfg_words[cfg_words.size()-1][80]); slot++) begin
      run_slot(23 + slot % 2);
    end
    check(cfg_frames > 0, "configuration frames after zero fill");
    check(cfg_words.size() > 0 && cfg_words[cfg_words.size()-1][80], "counting flag on the configuration bus");

    // The first frame belongs to the first mark at most 64 cycles before it
    first_frame_mark = -1;
    for (int m = 0; m < mark_times.size(); m++) begin
      if (first_frame_mark < 0 && cfg_starts.size() > 0 &&
          cfg_starts[0] - mark_times[m] <= LATENCY_LIMIT * CLK_PERIOD) begin
        first_frame_mark = m;
      end
    end
    check(first_frame_mark >= 0, "first configuration frame within the latency limit");

    // One request, then a few empty slots
    frames_before = cfg_frames;
    pending_requests.push_back(request_word(5, 9, 3));
    for (int slot = 0; slot < 6; slot++) begin
      run_slot(24);
    end
    seen = 0;
    served_again = 0;
    for (int f = frames_before; f < cfg_words.size(); f++) begin
      if (seen && connections(cfg_words[f]) != 0) begin
        served_again = 1;
      end
      if (connected(cfg_words[f], 9, 5) && connections(cfg_words[f]) == 1) begin
        seen = 1;
      end
    end
    check(seen, "request (5, 9) connects output 9 to input 5");
    check(seen && !served_again, "queue (5, 9) served once");

    // Eight requests to distinct outputs in one slot
    frames_before = cfg_frames;
    for (int i = 0; i < 8; i++) begin
      pending_requests.push_back(request_word(2 * i, (3 * i + 1) % 16, i % katun_pkg::NCLASS));
    end
    for (int slot = 0; slot < 4; slot++) begin
      run_slot(23 + slot % 2);
    end
    all_matched = 0;
    for (int f = frames_before; f < cfg_words.size(); f++) begin
      index = 0;
      for (int i = 0; i < 8; i++) begin
        index += int'(connected(cfg_words[f], (3 * i + 1) % 16, 2 * i));
      end
      if (index == 8 && connections(cfg_words[f]) == 8) begin
        all_matched = 1;
      end
    end
    check(all_matched, "eight disjoint requests matched in one slot");

    // Let the last slots finish
    for (int cycle = 0; cycle < 100; cycle++) begin
      idle_bus();
    end

    // Every mark from the first framed one has its frame, in order
    check(cfg_frames == marks - first_frame_mark, $sformatf("one frame per slot (%0d frames, %0d marks)", cfg_frames, marks - first_frame_mark));
    check(gnt_frames == cfg_frames, "one grant frame per configuration frame");
    check(cfg_bad_crc == 0 && gnt_bad_crc == 0, "frame CRC on both buses");

    latency_ok = 1;
    for (int f = 0; f < cfg_starts.size() && first_frame_mark + f < mark_times.size(); f++) begin
      latency = cfg_starts[f] - mark_times[first_frame_mark + f];
      if (latency / CLK_PERIOD > worst_cycles) begin
        worst_cycles = latency / CLK_PERIOD;
      end
      if (latency > LATENCY_LIMIT * CLK_PERIOD) begin
        latency_ok = 0;
      end
    end
    $display("latency: worst %0.2f core cycles from the mark edge to the first beat", worst_cycles);
    check(latency_ok, "mark to configuration latency");
    check(alarm === 1'b0, "no alarm");

    // A mark ten request cycles after the previous one is an overrun, with
    // only one slot in flight so that the receiver's tag alone must stop it
    frames_before = cfg_frames;
    run_slot(24);
    run_slot(10);
    for (int cycle = 0; cycle < 100; cycle++) begin
      idle_bus();
    end
    check(cfg_frames == frames_before + 1, $sformatf("overrun mark starts no slot (%0d frames)", cfg_frames - frames_before));
    check(alarm === 1'b1, "overrun alarm");

    $display("core smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #100000.0;
    $display("FAIL watchdog");
    $display("core smoke: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
