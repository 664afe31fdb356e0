// Frame transmitter to peer receiver across a forwarded-clock board link
`timescale 1ns/1fs

module link_tb;

  // Clocks and board
  real tx_period = 7.2727;
  real rx_period;
  real board_delay;
  real data_skew;
  real ppm;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_a_n = 1'b0;
  logic rst_b_n = 1'b0;
  logic rx_rst_n = 1'b0;

  logic        load = 1'b0;
  logic [81:0] word = '0;
  logic [5:0]  tx_data;
  logic        tx_frame;
  logic        tx_busy;

  logic        drive_bus = 1'b0;
  logic [5:0]  drive_data = '0;
  logic        drive_frame = 1'b0;
  logic [5:0]  flip = '0;
  logic [5:0]  wire_data;
  logic        wire_frame;
  logic [5:0]  rx_data = '0;
  logic        rx_frame = 1'b0;

  logic        done;
  logic        ok;
  logic [81:0] rx_word;
  logic        crc_err;

  xchg_tx u_tx (
    .clk(clk_a),
    .rst_n(rst_a_n),
    .tx_clk(tx_clk),
    .load(load),
    .word(word),
    .data(tx_data),
    .frame(tx_frame),
    .busy(tx_busy)
  );

  xchg_rx dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .data(rx_data),
    .frame(rx_frame),
    .clk(clk_b),
    .rst_n(rst_b_n),
    .done(done),
    .ok(ok),
    .word(rx_word),
    .crc_err(crc_err)
  );

  // Random numbers, xorshift so that a seed repeats a run exactly
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real pick_real(real low, real high);
    return low + (high - low) * real'(next_random() % 100000) / 100000.0;
  endfunction

  function automatic logic [81:0] random_word();
    logic [81:0] value;
    for (int i = 0; i < 3; i++) begin
      value[32 * i +: 32] = 32'(next_random());
    end
    return value;
  endfunction

  // Reference CRC-8, bits entering from W[0]
  function automatic logic [7:0] crc_bits(logic [81:0] bits, int count);
    logic [7:0] c;
    c = 8'h00;
    for (int i = 0; i < count; i++) begin
      c = {c[6:0], 1'b0} ^ ((c[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return c;
  endfunction

  // Results
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int frames_checked = 0;
  int bad_frames_seen = 0;
  real worst_done_latency = 0.0;
  int first_beat_min = 99;
  int first_beat_max = 0;

  task automatic error(string text);
    errors++;
    $display("ERROR %t: %s", $realtime, text);
  endtask

  task automatic finish_test(string name, int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Clock generation. The transmit clock is divided by a flop, as on the chip.
  initial begin
    #(pick_real(0.1, 7.0));
    forever begin
      clk_a = 1'b1;
      #(tx_period / 2.0);
      clk_a = 1'b0;
      #(tx_period / 2.0);
    end
  end

  always @(posedge clk_a) tx_clk <= ~tx_clk;

  initial begin
    #(pick_real(0.1, 7.0));
    forever begin
      clk_b = 1'b1;
      #(rx_period / 2.0);
      clk_b = 1'b0;
      #(rx_period / 2.0);
    end
  end

  // Board: clock and beats delayed alike, beats later by the input delay
  assign wire_data = (drive_bus ? drive_data : tx_data) ^ flip;
  assign wire_frame = drive_bus ? drive_frame : tx_frame;

  always @(tx_clk) rx_clk <= #(board_delay) tx_clk;
  always @(wire_data) rx_data <= #(board_delay + data_skew) wire_data;
  always @(wire_frame) rx_frame <= #(board_delay + data_skew) wire_frame;

  // Transmit side check: every frame matches a loaded word
  typedef struct {
    logic [81:0] word;
    real         time_loaded;
    bit          idle;
  } load_t;

  load_t loads[$];
  logic [89:0] tx_assembly;
  int          tx_beat = -1;
  real         tx_start_time;
  int          tx_idle_cycles = 0;

  always @(posedge tx_clk) begin
    if (!rst_a_n) begin
      tx_beat = -1;
    end else if (!drive_bus) begin
      if (tx_frame) begin
        if (tx_beat >= 0) begin
          error("transmit frame restarted");
        end
        tx_beat = 0;
        tx_assembly[5:0] = tx_data;
      end else if (tx_beat >= 0) begin
        tx_beat++;
        tx_assembly[6 * tx_beat +: 6] = tx_data;
        if (tx_beat == 14) begin
          tx_beat = -1;
          if (loads.size() == 0) begin
            error("frame sent without a load");
          end else begin
            if (tx_assembly[81:0] !== loads[0].word) begin
              error($sformatf("sent word %h, loaded %h", tx_assembly[81:0], loads[0].word));
            end
            if (tx_assembly[89:82] !== crc_bits(loads[0].word, 82)) begin
              error($sformatf("sent CRC %h, expected %h", tx_assembly[89:82], crc_bits(loads[0].word, 82)));
            end
            void'(loads.pop_front());
          end
        end
      end else if (tx_data != 6'd0) begin
        error("data not low between frames");
      end
    end
  end

  // Load to first beat, for loads into an idle transmitter
  always @(posedge tx_frame) begin
    if (!drive_bus && loads.size() > 0 && loads[0].idle) begin
      int cycles;
      cycles = int'(($realtime - loads[0].time_loaded) / tx_period);
      if (cycles < first_beat_min) first_beat_min = cycles;
      if (cycles > first_beat_max) first_beat_max = cycles;
      if (cycles < 2 || cycles > 3) begin
        error($sformatf("first beat %0d cycles after load", cycles));
      end
    end
  end

  // busy covers the whole frame and falls once the bus is idle
  always @(negedge clk_a) begin
    if (rst_a_n) begin
      if (tx_beat >= 0 && !tx_busy && !drive_bus) begin
        error("busy low during a frame");
      end
      if (tx_beat < 0 && !tx_frame && loads.size() == 0) begin
        tx_idle_cycles++;
      end else begin
        tx_idle_cycles = 0;
      end
      if (tx_idle_cycles > 3 && tx_busy) begin
        error("busy high on an idle bus");
      end
    end
  end

  // Receive side: frames as seen at the receiver pins
  typedef struct {
    logic [89:0] word;
    bit          good;
    real         first_edge;
    real         last_edge;
  } expect_t;

  expect_t expected[$];
  logic [89:0] rx_assembly;
  int          rx_beat = -1;
  real         rx_first_edge;
  real         rx_released = -1.0;
  real         b_released = -1.0;

  always @(posedge rx_rst_n) rx_released = $realtime;
  always @(posedge rst_b_n) b_released = $realtime;

  event rx_beat_12;

  always @(posedge rx_clk) begin
    if (rx_frame) begin
      rx_beat = 0;
      rx_first_edge = $realtime;
      rx_assembly[5:0] = rx_data;
    end else if (rx_beat >= 0) begin
      rx_beat++;
      rx_assembly[6 * rx_beat +: 6] = rx_data;
      if (rx_beat == 12) begin
        -> rx_beat_12;
      end
      if (rx_beat == 14) begin
        expect_t entry;
        entry.word = rx_assembly;
        entry.good = (crc_bits(rx_assembly[81:0], 82) == rx_assembly[89:82]);
        entry.first_edge = rx_first_edge;
        entry.last_edge = $realtime;
        expected.push_back(entry);
        rx_beat = -1;
      end
    end
  end

  // A frame may be lost only if a reset of the receiver touched it
  function automatic bit exempt(expect_t entry);
    return !rx_rst_n || !rst_b_n || rx_released > entry.first_edge - 0.01 || b_released > entry.first_edge - 0.01;
  endfunction

  real  last_b_edge;
  logic [81:0] held_word = '0;

  always @(posedge clk_b) last_b_edge = $realtime;

  always @(negedge clk_b) begin
    if (crc_err !== (done && !ok)) begin
      error("crc_err is not done with a bad CRC");
    end
    if (!rst_b_n) begin
      held_word = '0;
    end
    if (!done && rx_word !== held_word) begin
      error("word changed without done");
    end
    if (done) begin
      bit found;
      found = 0;
      held_word = rx_word;
      while (!found && expected.size() > 0) begin
        if (expected[0].word[81:0] === rx_word && expected[0].good === ok) begin
          real latency;
          found = 1;
          latency = (last_b_edge - expected[0].last_edge) / rx_period;
          if (latency > worst_done_latency) worst_done_latency = latency;
          if (latency > 4.0) begin
            error($sformatf("done %.2f cycles after the last beat", latency));
          end
          if (ok) begin
            frames_checked++;
          end else begin
            bad_frames_seen++;
          end
        end else if (!exempt(expected[0])) begin
          error($sformatf("frame %h was not received", expected[0].word));
        end
        void'(expected.pop_front());
      end
      if (!found) begin
        error($sformatf("done with word %h ok %b that was never sent", rx_word, ok));
      end
    end
    while (expected.size() > 0 && $realtime > expected[0].last_edge + 5.0 * rx_period) begin
      if (!exempt(expected[0])) begin
        error($sformatf("frame %h got no done", expected[0].word));
      end
      void'(expected.pop_front());
    end
  end

  // Stimulus
  task automatic send(logic [81:0] value);
    load_t entry;
    @(posedge clk_a);
    entry.word = value;
    entry.time_loaded = $realtime;
    entry.idle = !tx_busy && tx_beat < 0 && !tx_frame;
    if (rst_a_n) begin
      loads.push_back(entry);
    end
    load <= 1'b1;
    word <= value;
    @(posedge clk_a);
    load <= 1'b0;
  endtask

  task automatic wait_a(int cycles);
    repeat (cycles) @(posedge clk_a);
  endtask

  task automatic wait_quiet();
    wait_a(40);
    while (tx_busy || expected.size() > 0) begin
      wait_a(1);
    end
    wait_a(8);
  endtask

  task automatic traffic(int frames, int low, int high);
    for (int n = 0; n < frames; n++) begin
      send(random_word());
      wait_a(pick(low, high) - 1);
    end
  endtask

  // One frame driven by the testbench, cut after 'beats' beats
  task automatic drive_frame_beats(logic [89:0] value, int beats);
    for (int k = 0; k < beats; k++) begin
      @(posedge tx_clk);
      drive_frame <= (k == 0);
      drive_data <= value[6 * k +: 6];
    end
  endtask

  task automatic drive_idle(int beats);
    repeat (beats) begin
      @(posedge tx_clk);
      drive_frame <= 1'b0;
      drive_data <= 6'd0;
    end
  endtask

  function automatic logic [89:0] framed(logic [81:0] value);
    return {crc_bits(value, 82), value};
  endfunction

  task automatic release_rx();
    @(posedge rx_clk);
    #0.1;
    rx_rst_n = 1'b1;
  endtask

  task automatic release_b();
    @(posedge clk_b);
    #0.1;
    rst_b_n = 1'b1;
  endtask

  task automatic release_a();
    @(posedge clk_a);
    #0.1;
    rst_a_n = 1'b1;
  endtask

  initial begin
    int seed;
    int errors_at_start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ 32'(seed);
    void'(next_random());
    ppm = pick_real(-500.0, 500.0);
    rx_period = tx_period * (1.0 + ppm * 1.0e-6);
    board_delay = pick_real(0.5, 4.0);
    data_skew = pick_real(1.0, 5.8);
    tx_clk = 1'(pick(0, 1));
    $timeformat(-9, 3, " ns", 12);
    $display("seed %0d: receiver clock %.1f ppm, board %.3f ns, input delay %.3f ns", seed, ppm, board_delay, data_skew);

    // Reset at its minimum length of 100 ns from a random state
    #100.0;
    fork
      release_a();
      release_b();
      release_rx();
    join
    wait_a(4);

    errors_at_start = errors;
    if (crc_bits(82'd1, 1) != 8'h07) begin
      error("CRC of W[0] alone is not 0x07");
    end
    send(82'd1);
    wait_quiet();
    finish_test("crc_example", errors_at_start);

    errors_at_start = errors;
    traffic(150, 30, 30);
    wait_quiet();
    traffic(150, 30, 45);
    wait_quiet();
    finish_test("traffic", errors_at_start);

    errors_at_start = errors;
    for (int n = 0; n < 40; n++) begin
      fork
        send(random_word());
        begin
          @(posedge tx_frame);
          repeat (pick(0, 14)) @(posedge tx_clk);
          #0.5;
          flip = 6'(1 << pick(0, 5));
          @(posedge tx_clk);
          #0.5;
          flip = 6'd0;
        end
      join
      wait_quiet();
    end
    if (bad_frames_seen < 40) begin
      error($sformatf("only %0d of 40 damaged frames reported", bad_frames_seen));
    end
    finish_test("crc_errors", errors_at_start);

    errors_at_start = errors;
    drive_bus = 1'b1;
    for (int beats = 1; beats <= 14; beats++) begin
      drive_frame_beats(framed(random_word()), beats);
      drive_frame_beats(framed(random_word()), 15);
      drive_idle(20);
    end
    drive_bus = 1'b0;
    wait_quiet();
    finish_test("restart", errors_at_start);

    // Two loads a cycle apart: the second word wins, at either divider phase
    errors_at_start = errors;
    for (int phase = 0; phase < 4; phase++) begin
      logic [81:0] second;
      load_t entry;
      wait_a(phase);
      second = random_word();
      entry.word = second;
      entry.idle = 0;
      loads.push_back(entry);
      @(posedge clk_a);
      load <= 1'b1;
      word <= random_word();
      @(posedge clk_a);
      word <= second;
      @(posedge clk_a);
      load <= 1'b0;
      wait_quiet();
    end
    finish_test("newer_word", errors_at_start);

    // Receiver capture reset alone, swept over the handoff
    errors_at_start = errors;
    for (int step = 0; step < 24; step++) begin
      fork
        traffic(3, 30, 34);
        begin
          @(rx_beat_12);
          #(step * rx_period / 3.0);
          rx_rst_n = 1'b0;
          repeat (4) @(posedge rx_clk);
          release_rx();
        end
      join
      wait_quiet();
    end
    fork
      traffic(4, 40, 40);
      begin
        @(posedge tx_frame);
        rx_rst_n = 1'b0;
        repeat (5) @(posedge rx_clk);
        @(posedge tx_frame);
        #(board_delay + 0.1);
        rx_rst_n = 1'b1;
      end
    join
    wait_quiet();
    if (frames_checked == 0) begin
      error("no frame received");
    end
    finish_test("rx_reset", errors_at_start);

    // Handoff side reset alone
    errors_at_start = errors;
    for (int step = 0; step < 24; step++) begin
      fork
        traffic(3, 30, 34);
        begin
          @(rx_beat_12);
          #(step * rx_period / 3.0);
          rst_b_n = 1'b0;
          repeat (8) @(posedge clk_b);
          release_b();
        end
      join
      wait_quiet();
    end
    finish_test("clk_reset", errors_at_start);

    // Both receiver resets, as a soft reset of the peer gives them
    errors_at_start = errors;
    for (int step = 0; step < 12; step++) begin
      fork
        traffic(3, 30, 34);
        begin
          wait_a(pick(5, 60));
          rx_rst_n = 1'b0;
          rst_b_n = 1'b0;
          #100.0;
          fork
            release_rx();
            release_b();
          join
        end
      join
      wait_quiet();
    end
    finish_test("both_resets", errors_at_start);

    // Transmitter reset alone, mid-frame, then a load in the first cycle
    errors_at_start = errors;
    for (int step = 0; step < 15; step++) begin
      send(random_word());
      @(posedge tx_frame);
      repeat (step) @(posedge tx_clk);
      #1.0;
      rst_a_n = 1'b0;
      loads.delete();
      wait_a(2);
      send(random_word());
      wait_a(6);
      release_a();
      send(random_word());
      wait_quiet();
    end
    finish_test("tx_reset", errors_at_start);

    $display("%0d good frames checked, %0d bad frames reported", frames_checked, bad_frames_seen);
    $display("load to first beat %0d to %0d clk cycles, last beat to done at most %.2f clk cycles",
             first_beat_min, first_beat_max, worst_done_latency);
    $display("link: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "link_tb failed");
    end
    $finish;
  end

  initial begin
    #1.0e6;
    $display("watchdog expired");
    $display("link: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_tb hung");
  end

endmodule
