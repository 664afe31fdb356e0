`timescale 1ns / 1ps

// Memory BIST over eight counter banks, checked against the March C- sequence
module mbist_tb;

  localparam int WORDS = 256;
  localparam int MARCH_OPS = 10 * WORDS;
  localparam int RUN_LIMIT = 2700;
  localparam int WATCHDOG_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         allow = 1'b0;
  logic [255:0] bist_rdata;
  logic         bist_sel;
  logic         bist_wen;
  logic [7:0]   bist_waddr;
  logic [31:0]  bist_wdata;
  logic         bist_ren;
  logic [7:0]   bist_raddr;
  logic         busy;
  logic         done;
  logic         fail;
  logic [7:0]   fail_banks;
  logic         ev_fail;

  int stuck_bank = -1;

  always #3.63635 clk = ~clk;

  mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .allow(allow),
    .bist_rdata(bist_rdata),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .busy(busy),
    .done(done),
    .fail(fail),
    .fail_banks(fail_banks),
    .ev_fail(ev_fail)
  );

  // Counter banks held in their core reset, as while BIST runs on the chip
  for (genvar b = 0; b < 8; b++) begin : g_bank
    /* verilator lint_off PINCONNECTEMPTY */
    cnt_bank u_bank (
      .clk(clk),
      .rst_n(1'b0),
      .chip_rst_n(rst_n),
      .scrub_en(1'b0),
      .inc_valid(1'b0),
      .inc_addr(8'd0),
      .hold(1'b0),
      .op_valid(1'b0),
      .op_addr(8'd0),
      .op_kind(3'd0),
      .op_data(25'd0),
      .op_full(),
      .rd_valid(),
      .rd_data(),
      .st_valid(),
      .st_addr(),
      .st_set(),
      .ops_idle(),
      .ready(),
      .inject(2'b00),
      .inject_taken(),
      .ecc_single(),
      .ecc_double(),
      .sat(),
      .bist_sel(bist_sel),
      .bist_wen(bist_wen),
      .bist_waddr(bist_waddr),
      .bist_wdata(bist_wdata),
      .bist_ren(bist_ren),
      .bist_raddr(bist_raddr),
      .bist_rdata(bist_rdata[32*b +: 32])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Stuck-at-0 read bit in one macro, in this testbench only
    initial begin
      #1;
      if (stuck_bank == b) begin
        force u_bank.u_sram.u_macro.B_DOUT[13] = 1'b0;
      end
    end
  end

  int passed = 0;
  int failed = 0;
  int unsigned cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // March C- reference: {w0} up, {r0,w1} up, {r1,w0} up, {r0,w1} down, {r1,w0} down, {r0}
  bit march_write [MARCH_OPS];
  int march_addr [MARCH_OPS];
  bit march_data [MARCH_OPS];
  int march_next = 0;

  function automatic void build_march();
    int n;
    int a;
    n = 0;
    for (int i = 0; i < WORDS; i++) begin
      march_write[n] = 1'b1;
      march_addr[n] = i;
      march_data[n] = 1'b0;
      n++;
    end
    for (int element = 1; element <= 4; element++) begin
      for (int i = 0; i < WORDS; i++) begin
        a = (element >= 3) ? (WORDS - 1 - i) : i;
        march_write[n] = 1'b0;
        march_addr[n] = a;
        march_data[n] = (element % 2 == 0);
        n++;
        march_write[n] = 1'b1;
        march_addr[n] = a;
        march_data[n] = (element % 2 == 1);
        n++;
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      march_write[n] = 1'b0;
      march_addr[n] = i;
      march_data[n] = 1'b0;
      n++;
    end
  endfunction

  // Bus monitor
  int ev_fail_count = 0;
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(!(bist_wen && bist_ren), "read and write in one cycle");
      check(bist_sel == busy, "bist_sel follows busy");
      check(!((bist_wen || bist_ren) && !busy), "access while not busy");
      check(bist_wdata == {32{bist_wdata[0]}}, "solid background");
      if (bist_wen || bist_ren) begin
        if (march_next < MARCH_OPS) begin
          check(bist_wen == march_write[march_next]
                && (bist_wen ? bist_waddr : bist_raddr) == 8'(march_addr[march_next])
                && (!bist_wen || bist_wdata[0] == march_data[march_next]),
                $sformatf("march step %0d: %s %02x", march_next, bist_wen ? "write" : "read",
                          bist_wen ? bist_waddr : bist_raddr));
        end else begin
          check(1'b0, "access past the end of the march");
        end
        march_next++;
      end
      ev_fail_count += int'(ev_fail);
      busy_cycles += int'(busy);
    end
    cycle++;
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic pulse_start();
    start = 1'b1;
    next_cycle();
    start = 1'b0;
  endtask

  task automatic run_to_end(output int cycles);
    cycles = 0;
    while (busy && cycles < RUN_LIMIT) begin
      next_cycle();
      cycles++;
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    int cycles;
    int expected_banks;
    void'($value$plusargs("stuck_bank=%d", stuck_bank));
    expected_banks = (stuck_bank >= 0) ? (1 << stuck_bank) : 0;
    build_march();

    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    check(!busy && !done && !fail && !bist_sel, "reset state");

    // Not allowed while the core runs
    pulse_start();
    repeat (4) begin
      next_cycle();
    end
    check(!busy && !bist_sel, "start ignored without allow");

    // Full run, with a second start in the middle that must be ignored
    allow = 1'b1;
    next_cycle();
    march_next = 0;
    ev_fail_count = 0;
    pulse_start();
    check(busy && bist_sel && !done, "busy after start");
    repeat (1000) begin
      next_cycle();
    end
    pulse_start();
    run_to_end(cycles);
    cycles = cycles + 1002;
    $display("FIGURE cycles %0d", cycles);
    next_cycle();
    check(!busy && done, "done after the run");
    check(cycles >= MARCH_OPS && cycles <= MARCH_OPS + 8, $sformatf("run took %0d cycles", cycles));
    check(march_next == MARCH_OPS, $sformatf("%0d march operations", march_next));
    check(fail == (expected_banks != 0), $sformatf("fail %0d", fail));
    check(fail_banks == 8'(expected_banks), $sformatf("fail_banks %02x", fail_banks));
    check(ev_fail_count == int'(expected_banks != 0), $sformatf("%0d ev_fail pulses", ev_fail_count));

    // Results stay until the next start, which clears them
    repeat (20) begin
      next_cycle();
    end
    check(done && fail_banks == 8'(expected_banks), "results held");
    march_next = 0;
    pulse_start();
    check(busy && !done && fail_banks == 8'd0, "start clears the results");

    // Dropping allow aborts and hands the SRAMs back at once
    repeat (700) begin
      next_cycle();
    end
    allow = 1'b0;
    next_cycle();
    check(!busy && !bist_sel && !done, "abort when allow drops");
    repeat (8) begin
      next_cycle();
    end
    check(!busy && !bist_sel && !done, "stays aborted");

    // A run after the abort starts from the beginning
    allow = 1'b1;
    march_next = 0;
    ev_fail_count = 0;
    pulse_start();
    run_to_end(cycles);
    next_cycle();
    check(done && march_next == MARCH_OPS, "full run after an abort");
    check(fail_banks == 8'(expected_banks) && ev_fail_count == int'(expected_banks != 0),
          $sformatf("second run fail_banks %02x", fail_banks));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mbist_tb failed");
    end
    $finish;
  end

endmodule
