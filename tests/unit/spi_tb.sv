// SPI register block against a 20 MHz SPI master model
`timescale 1ns/1ps

module spi_tb;

  real clk_period = 7.2727;
  real sck_half = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        soft_core;
  logic        soft_req;
  logic        soft_pa;
  logic        soft_pb;
  logic        scrub_en;
  logic        bist_start;
  logic [1:0]  inject;
  logic [2:0]  inject_bank;
  logic        q_req;
  logic        q_write;
  logic [2:0]  q_bank;
  logic [7:0]  q_addr;
  logic [24:0] q_wdata;
  logic        alarm;

  logic        inject_taken = 1'b0;
  logic        q_done = 1'b0;
  logic [24:0] q_rdata = '0;
  logic [7:0]  status_in = '0;
  logic [7:0]  bist_fail_banks = '0;
  logic [3:0]  alarm_events = '0;
  logic [14:0] single_events = '0;
  logic [3:0]  ev_ecc_single = '0;
  logic [3:0]  ev_ecc_double_count = '0;
  logic [4:0]  ev_mismatch = '0;
  logic [4:0]  ev_no_majority = '0;
  logic [4:0]  ev_repairs = '0;

  spi_regs dut (
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk),
    .rst_n(rst_n),
    .soft_core(soft_core),
    .soft_req(soft_req),
    .soft_pa(soft_pa),
    .soft_pb(soft_pb),
    .scrub_en(scrub_en),
    .bist_start(bist_start),
    .inject(inject),
    .inject_bank(inject_bank),
    .q_req(q_req),
    .q_write(q_write),
    .q_bank(q_bank),
    .q_addr(q_addr),
    .q_wdata(q_wdata),
    .inject_taken(inject_taken),
    .q_done(q_done),
    .q_rdata(q_rdata),
    .st_fill_done(status_in[0]),
    .st_counting(status_in[1]),
    .st_peer_a_valid(status_in[2]),
    .st_peer_b_valid(status_in[3]),
    .bist_busy(status_in[4]),
    .bist_done(status_in[5]),
    .bist_fail(status_in[6]),
    .bist_fail_banks(bist_fail_banks),
    .ev_overrun(alarm_events[0]),
    .ev_no_peer(alarm_events[1]),
    .ev_ecc_double(alarm_events[2]),
    .ev_bist_fail(alarm_events[3]),
    .ev_parity(single_events[0]),
    .ev_class(single_events[1]),
    .ev_dropped(single_events[3]),
    .ev_saturated(single_events[4]),
    .ev_peer_a_crc(single_events[7]),
    .ev_peer_b_crc(single_events[8]),
    .ev_peer_a_missing(single_events[9]),
    .ev_peer_b_missing(single_events[10]),
    .ev_slots(single_events[13]),
    .ev_ecc_single(ev_ecc_single),
    .ev_ecc_double_count(ev_ecc_double_count),
    .ev_mismatch(ev_mismatch),
    .ev_no_majority(ev_no_majority),
    .ev_repairs(ev_repairs),
    .alarm(alarm)
  );

  // Register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] CTRL = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] ALARM = 7'h04;
  localparam logic [6:0] BIST = 7'h05;
  localparam logic [6:0] INJECT = 7'h06;
  localparam logic [6:0] QADDR = 7'h07;
  localparam logic [6:0] QDATA_LO = 7'h08;
  localparam logic [6:0] QDATA_HI = 7'h09;
  localparam logic [6:0] QCMD = 7'h0A;
  localparam logic [6:0] COUNTER = 7'h10;
  localparam int COUNTERS = 15;

  // Random numbers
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

  // Results
  int errors = 0;
  int passed = 0;
  int failed = 0;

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

  // Clock and cycle count
  int cycle = 0;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cycle++;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // Pulse outputs are counted as the core would see them
  int bist_pulses = 0;
  int q_pulses = 0;

  always @(posedge clk) begin
    if (bist_start) bist_pulses++;
    if (q_req) q_pulses++;
  end

  // SPI master, mode as specified: the slave samples MOSI on the rising edge
  // and the master samples MISO on the next one. A transfer starts a fixed time
  // after a clk edge, so that its timing against clk repeats exactly.
  int start_cycle;
  int resets = 0;

  always @(negedge rst_n) resets++;

  task automatic transfer(input logic write, input logic [6:0] address, input logic [15:0] data,
                          output logic [15:0] read_data, input int edges = 32);
    logic [31:0] command;
    int resets_at_start;
    command = {write, address, 8'h00, data};
    resets_at_start = resets;
    read_data = '0;
    @(posedge clk);
    start_cycle = cycle;
    #1.0;
    spi_csn = 1'b0;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = (i < 32) ? command[31 - i] : 1'b1;
      #(sck_half);
      if (i <= 15 && spi_miso !== 1'b0 && resets == resets_at_start) begin
        error($sformatf("MISO high before the data bits, edge %0d", i));
      end
      spi_sck = 1'b1;
      if (i >= 16 && i < 32) begin
        read_data[31 - i] = spi_miso;
      end else if (i >= 32 && spi_miso !== 1'b0 && resets == resets_at_start) begin
        error("MISO high after the data bits");
      end
      #(sck_half);
      spi_sck = 1'b0;
    end
    #(sck_half);
    if (edges >= 32 && spi_miso !== 1'b0 && resets == resets_at_start) begin
      error("MISO high after the data bits");
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #1.0;
    if (spi_miso !== 1'b0) begin
      error("MISO high with spi_csn high");
    end
    #(4.0 * sck_half);
  endtask

  task automatic write_reg(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_reg(logic [6:0] address, output logic [15:0] data);
    transfer(1'b0, address, 16'h0000, data);
  endtask

  task automatic expect_reg(logic [6:0] address, logic [15:0] value, string what);
    logic [15:0] data;
    read_reg(address, data);
    if (data !== value) begin
      error($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_chip();
    #1.3;
    rst_n = 1'b0;
    #100.0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic check_reset_values(string what);
    expect_reg(ID, 16'h4B53, what);
    expect_reg(CONFIG, 16'(katun_pkg::NCLASS), what);
    expect_reg(CTRL, 16'h0010, what);
    expect_reg(ALARM, 16'h0000, what);
    expect_reg(BIST, 16'h0000, what);
    expect_reg(INJECT, 16'h0000, what);
    expect_reg(QADDR, 16'h0000, what);
    expect_reg(QDATA_LO, 16'h0000, what);
    expect_reg(QDATA_HI, 16'h0000, what);
    expect_reg(QCMD, 16'h0000, what);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_reg(COUNTER + 7'(i), 16'h0000, what);
    end
    if ({soft_core, soft_req, soft_pa, soft_pb, scrub_en} !== 5'b00001 || inject !== 2'b00 || alarm !== 1'b0) begin
      error($sformatf("%s: outputs not at reset values", what));
    end
  endtask

  // Event drive, applied right after a clk edge as a flop would
  task automatic pulse_counter(int index, int amount);
    @(posedge clk);
    case (index)
      5: ev_mismatch <= 5'(amount);
      6: ev_no_majority <= 5'(amount);
      11: ev_ecc_single <= 4'(amount);
      12: ev_ecc_double_count <= 4'(amount);
      14: ev_repairs <= 5'(amount);
      2: alarm_events[0] <= 1'b1;
      default: single_events[index] <= 1'b1;
    endcase
    @(posedge clk);
    ev_mismatch <= '0;
    ev_no_majority <= '0;
    ev_ecc_single <= '0;
    ev_ecc_double_count <= '0;
    ev_repairs <= '0;
    alarm_events <= '0;
    single_events <= '0;
  endtask

  function automatic int max_amount(int index);
    case (index)
      5, 6, 14: return 16;
      11, 12: return 8;
      default: return 1;
    endcase
  endfunction

  initial begin
    int seed;
    int errors_at_start;
    logic [15:0] data;
    int write_delay;
    int read_delay;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ 32'(seed);
    void'(next_random());
    $timeformat(-9, 3, " ns", 12);

    // Both asynchronous resets fall once, so that idle spi_sck flops see them
    #0.5;
    spi_csn = 1'b1;
    reset_chip();
    wait_clk(4);

    errors_at_start = errors;
    check_reset_values("after reset");
    for (int address = 7'h0B; address < 7'h80; address++) begin
      if (address < 7'h10 || address > 7'h1E) begin
        if (address == 7'h0B || address == 7'h1F || address == 7'h7F || pick(0, 7) == 0) begin
          write_reg(7'(address), 16'hFFFF);
          expect_reg(7'(address), 16'h0000, "unlisted address");
        end
      end
    end
    finish_test("reset_values", errors_at_start);

    // Read and write of every register
    errors_at_start = errors;
    for (int n = 0; n < 4; n++) begin
      logic [15:0] value;
      value = 16'(next_random());
      write_reg(CTRL, value);
      expect_reg(CTRL, {11'd0, value[4:0]}, "CTRL");
      if ({scrub_en, soft_pb, soft_pa, soft_req, soft_core} !== value[4:0]) begin
        error("CTRL outputs differ from the register");
      end
      write_reg(QADDR, value);
      expect_reg(QADDR, {5'd0, value[10:0]}, "QADDR");
      if ({q_bank, q_addr} !== value[10:0]) begin
        error("QADDR outputs differ from the register");
      end
      write_reg(QDATA_LO, ~value);
      write_reg(QDATA_HI, value);
      expect_reg(QDATA_LO, ~value, "QDATA_LO");
      expect_reg(QDATA_HI, {7'd0, value[8:0]}, "QDATA_HI");
      if (q_wdata !== {value[8:0], ~value}) begin
        error("q_wdata differs from QDATA");
      end
      write_reg(INJECT, value);
      expect_reg(INJECT, {9'd0, value[6:4], 2'd0, value[1:0]}, "INJECT");
      if ({inject_bank, inject} !== {value[6:4], value[1:0]}) begin
        error("INJECT outputs differ from the register");
      end
      write_reg(INJECT, 16'h0000);
      write_reg(ID, value);
      write_reg(CONFIG, value);
      write_reg(STATUS, value);
      expect_reg(ID, 16'h4B53, "ID after a write");
      expect_reg(CONFIG, 16'(katun_pkg::NCLASS), "CONFIG after a write");
    end
    write_reg(CTRL, 16'h0010);
    write_reg(QADDR, 16'h0000);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      status_in = 8'(1 << bit_index);
      bist_fail_banks = 8'(1 << bit_index);
      if (bit_index < 7) begin
        expect_reg(STATUS, {8'd0, status_in}, "STATUS");
      end
      expect_reg(BIST, {bist_fail_banks, 8'd0}, "BIST fail banks");
    end
    status_in = '0;
    bist_fail_banks = '0;
    finish_test("registers", errors_at_start);

    // BIST start is one pulse for a write of bit 0
    errors_at_start = errors;
    bist_pulses = 0;
    write_reg(BIST, 16'hFFFE);
    write_reg(BIST, 16'h0001);
    write_reg(BIST, 16'h0003);
    wait_clk(10);
    if (bist_pulses != 2) begin
      error($sformatf("%0d BIST start pulses for 2 starts", bist_pulses));
    end
    finish_test("bist_start", errors_at_start);

    // Alarms: set by events, cleared by writing 1, OR on the pin
    errors_at_start = errors;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      @(posedge clk);
      alarm_events <= 4'(1 << bit_index);
      @(posedge clk);
      alarm_events <= '0;
      wait_clk(3);
      if (!alarm) begin
        error("alarm pin low with an alarm bit set");
      end
    end
    expect_reg(ALARM, 16'h000F, "ALARM after events");
    status_in = 8'h00;
    expect_reg(STATUS, 16'h0080, "STATUS alarm bit");
    write_reg(ALARM, 16'h0005);
    expect_reg(ALARM, 16'h000A, "ALARM after clearing bits 0 and 2");
    write_reg(ALARM, 16'h0000);
    expect_reg(ALARM, 16'h000A, "ALARM after writing 0");
    if (!alarm) begin
      error("alarm pin low with two alarm bits set");
    end
    write_reg(ALARM, 16'h000A);
    wait_clk(3);
    if (alarm) begin
      error("alarm pin high after every bit was cleared");
    end
    expect_reg(ALARM, 16'h0000, "ALARM after clearing all");
    finish_test("alarm", errors_at_start);

    // Write timing: the cycle in which a write takes effect, from CTRL
    errors_at_start = errors;
    begin
      int changed_cycle;
      fork
        write_reg(CTRL, 16'h0011);
        begin
          @(posedge soft_core);
          changed_cycle = cycle;
        end
      join
      write_delay = changed_cycle - start_cycle;
      write_reg(CTRL, 16'h0010);
    end

    // An alarm event in the cycle of its clear keeps the bit set
    fork
      write_reg(ALARM, 16'h0002);
      begin
        wait (cycle == start_cycle + write_delay - 1);
        @(negedge clk);
        alarm_events[1] = 1'b1;
        @(posedge clk);
        #0.1;
        alarm_events[1] = 1'b0;
      end
    join
    expect_reg(ALARM, 16'h0002, "ALARM event in the cycle of its clear");
    write_reg(ALARM, 16'h0002);
    expect_reg(ALARM, 16'h0000, "ALARM cleared");
    finish_test("alarm_clear_race", errors_at_start);

    // INJECT clears when the injection is taken, QCMD stays busy until done
    errors_at_start = errors;
    write_reg(INJECT, 16'h0052);
    if (inject !== 2'b10 || inject_bank !== 3'd5) begin
      error("INJECT not armed");
    end
    wait_clk(pick(1, 20));
    @(posedge clk);
    inject_taken <= 1'b1;
    @(posedge clk);
    inject_taken <= 1'b0;
    @(posedge clk);
    if (inject !== 2'b00) begin
      error("INJECT not cleared by inject_taken");
    end
    expect_reg(INJECT, 16'h0050, "INJECT after it was taken");

    q_pulses = 0;
    write_reg(QADDR, 16'h0345);
    write_reg(QDATA_LO, 16'h1234);
    write_reg(QDATA_HI, 16'h01AB);
    write_reg(QCMD, 16'h0002);
    if (q_pulses != 1 || q_write !== 1'b1 || q_bank !== 3'd3 || q_addr !== 8'h45 || q_wdata !== 25'h1AB1234) begin
      error($sformatf("queue write request wrong: %0d pulses, write %b, bank %0d, address %h, data %h",
                      q_pulses, q_write, q_bank, q_addr, q_wdata));
    end
    expect_reg(QCMD, 16'h0001, "QCMD busy");
    write_reg(QCMD, 16'h0001);
    write_reg(QADDR, 16'h0000);
    write_reg(QDATA_LO, 16'h0000);
    expect_reg(QADDR, 16'h0345, "QADDR written while busy");
    expect_reg(QDATA_LO, 16'h1234, "QDATA_LO written while busy");
    if (q_pulses != 1) begin
      error("QCMD taken while busy");
    end
    @(posedge clk);
    q_done <= 1'b1;
    q_rdata <= 25'h0DEAD55;
    @(posedge clk);
    q_done <= 1'b0;
    q_rdata <= '0;
    expect_reg(QCMD, 16'h0000, "QCMD after done");
    expect_reg(QDATA_LO, 16'h1234, "QDATA after a queue write");

    write_reg(QADDR, 16'h06F0);
    write_reg(QCMD, 16'h0001);
    if (q_pulses != 2 || q_write !== 1'b0 || q_bank !== 3'd6 || q_addr !== 8'hF0) begin
      error("queue read request wrong");
    end
    expect_reg(QCMD, 16'h0001, "QCMD busy on a read");
    wait_clk(pick(1, 30));
    @(posedge clk);
    q_done <= 1'b1;
    q_rdata <= 25'h1C0FFEE;
    @(posedge clk);
    q_done <= 1'b0;
    q_rdata <= '0;
    expect_reg(QCMD, 16'h0000, "QCMD after a read");
    expect_reg(QDATA_LO, 16'hFFEE, "QDATA_LO after a read");
    expect_reg(QDATA_HI, 16'h01C0, "QDATA_HI after a read");
    write_reg(QCMD, 16'h0003);
    write_reg(QCMD, 16'h0000);
    if (q_pulses != 2) begin
      error("QCMD values 0 and 3 started an operation");
    end

    write_reg(CTRL, 16'h0011);
    write_reg(QCMD, 16'h0001);
    if (q_pulses != 2) begin
      error("QCMD taken while the core is held in reset");
    end
    write_reg(CTRL, 16'h0010);
    write_reg(QCMD, 16'h0001);
    write_reg(CTRL, 16'h0012);
    expect_reg(QCMD, 16'h0000, "QCMD dropped by a core soft reset");
    write_reg(CTRL, 16'h0010);
    finish_test("inject_qcmd", errors_at_start);

    // Counters count each event and its amount, and clear on any write
    errors_at_start = errors;
    for (int index = 0; index < COUNTERS; index++) begin
      write_reg(COUNTER + 7'(index), 16'h0000);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      int total;
      total = 0;
      for (int n = 0; n < 3; n++) begin
        int amount;
        amount = pick(1, max_amount(index));
        total += amount;
        pulse_counter(index, amount);
      end
      expect_reg(COUNTER + 7'(index), 16'(total), $sformatf("counter %0d", index));
      write_reg(COUNTER + 7'(index), 16'(next_random()));
      expect_reg(COUNTER + 7'(index), 16'h0000, $sformatf("counter %0d after a write", index));
    end
    write_reg(ALARM, 16'h000F);
    finish_test("counters", errors_at_start);

    // Saturation at 0xFFFF
    errors_at_start = errors;
    @(posedge clk);
    single_events <= '1;
    alarm_events[0] <= 1'b1;
    ev_mismatch <= 5'd16;
    ev_no_majority <= 5'd13;
    ev_repairs <= 5'd7;
    ev_ecc_single <= 4'd8;
    ev_ecc_double_count <= 4'd3;
    wait_clk(65536 + 8);
    single_events <= '0;
    alarm_events <= '0;
    ev_mismatch <= '0;
    ev_no_majority <= '0;
    ev_repairs <= '0;
    ev_ecc_single <= '0;
    ev_ecc_double_count <= '0;
    for (int index = 0; index < COUNTERS; index++) begin
      expect_reg(COUNTER + 7'(index), 16'hFFFF, $sformatf("counter %0d saturated", index));
    end
    write_reg(ALARM, 16'h000F);
    for (int index = 0; index < COUNTERS; index++) begin
      write_reg(COUNTER + 7'(index), 16'h0000);
    end
    finish_test("saturation", errors_at_start);

    // A clear and an event of the same cycle read 1, an event a cycle earlier 0
    errors_at_start = errors;
    for (int offset = -1; offset <= 1; offset++) begin
      int index;
      index = pick(0, COUNTERS - 1);
      fork
        write_reg(COUNTER + 7'(index), 16'h5555);
        begin
          wait (cycle == start_cycle + write_delay - 1 + offset);
          @(negedge clk);
          pulse_now(index);
        end
      join
      expect_reg(COUNTER + 7'(index), (offset >= 0) ? 16'(max_amount(index)) : 16'd0,
                 $sformatf("counter %0d with an event %0d cycles from its clear", index, offset));
      write_reg(COUNTER + 7'(index), 16'h0000);
      write_reg(ALARM, 16'h000F);
    end
    finish_test("clear_race", errors_at_start);

    // Read timing from STATUS, then a counter read while it counts
    errors_at_start = errors;
    read_delay = -1;
    for (int k = 40; k < 90 && read_delay < 0; k++) begin
      fork
        read_reg(STATUS, data);
        begin
          wait (cycle == start_cycle + k);
          #0.1;
          status_in = 8'h01;
        end
      join
      status_in = 8'h00;
      if (data[0] == 1'b0) begin
        read_delay = k;
      end
    end
    if (read_delay < 0) begin
      error("read sample cycle not found");
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        int first;
        first = pick(2, 20);
        fork
          read_reg(COUNTER + 7'(index), data);
          begin
            wait (cycle == start_cycle + first);
            #0.1;
            drive_counter(index, 1);
            wait_clk(read_delay + 10 - first);
            #0.1;
            drive_counter(index, 0);
          end
        join
        if (data !== 16'(read_delay - first - 1) * 16'(max_amount(index))) begin
          error($sformatf("counter %0d read %0d while counting, expected %0d", index, data,
                          (read_delay - first - 1) * max_amount(index)));
        end
        write_reg(COUNTER + 7'(index), 16'h0000);
      end
      write_reg(ALARM, 16'h000F);
    end
    finish_test("read_while_counting", errors_at_start);

    // Transfers cut short by spi_csn do nothing, the next one works
    errors_at_start = errors;
    for (int edges = 1; edges < 32; edges++) begin
      logic [15:0] unused;
      transfer(1'b1, CTRL, 16'h000F, unused, edges);
      if (edges % 5 == 0) begin
        expect_reg(CTRL, 16'h0010, $sformatf("CTRL after a write cut at %0d bits", edges));
      end
      if (edges % 7 == 0) begin
        transfer(1'b0, ID, 16'h0000, unused, edges);
        expect_reg(ID, 16'h4B53, $sformatf("ID after a read cut at %0d bits", edges));
      end
    end
    expect_reg(CTRL, 16'h0010, "CTRL after cut writes");
    write_reg(CTRL, 16'h0013);
    expect_reg(CTRL, 16'h0013, "CTRL after a full write");
    write_reg(CTRL, 16'h0010);
    begin
      logic [15:0] old_value;
      transfer(1'b1, CTRL, 16'h0014, old_value, 40);
      if (old_value !== 16'h0010) begin
        error("a write does not return the old value on MISO");
      end
      expect_reg(CTRL, 16'h0014, "CTRL after a write with extra clocks");
    end
    write_reg(CTRL, 16'h0010);
    finish_test("abort", errors_at_start);

    // Chip reset during a transfer and in each cycle of the write handoff
    errors_at_start = errors;
    for (int step = 0; step < 10; step++) begin
      fork
        write_reg(CTRL, 16'h000B);
        begin
          wait (cycle == start_cycle + write_delay - 6 + step);
          #0.7;
          rst_n = 1'b0;
        end
      join
      #100.0;
      @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      expect_reg(CTRL, 16'h0010, $sformatf("CTRL after a reset at handoff cycle %0d", step));
    end
    fork
      begin
        logic [15:0] unused;
        transfer(1'b1, INJECT, 16'h0011, unused);
      end
      begin
        #(pick(100, 1500) * 1.0);
        rst_n = 1'b0;
        #100.0;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
    check_reset_values("after a reset in mid-transfer");
    finish_test("chip_reset", errors_at_start);

    $display("write takes effect %0d clk cycles after the transfer start, reads sample at %0d", write_delay, read_delay);
    $display("spi: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "spi_tb failed");
    end
    $finish;
  end

  // Single-cycle event or a steady one, on the counter's own input
  task automatic pulse_now(int index);
    drive_counter(index, 1);
    @(posedge clk);
    #0.1;
    drive_counter(index, 0);
  endtask

  task automatic drive_counter(int index, bit on);
    case (index)
      5: ev_mismatch = on ? 5'd16 : 5'd0;
      6: ev_no_majority = on ? 5'd16 : 5'd0;
      11: ev_ecc_single = on ? 4'd8 : 4'd0;
      12: ev_ecc_double_count = on ? 4'd8 : 4'd0;
      14: ev_repairs = on ? 5'd16 : 5'd0;
      2: alarm_events[0] = on;
      default: single_events[index] = on;
    endcase
  endtask

  initial begin
    #5.0e6;
    $display("watchdog expired");
    $display("spi: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "spi_tb hung");
  end

endmodule
