`timescale 1ns / 1ps

// Counter bank against a cycle model of its queue, pipeline and SRAM word errors
module cnt_bank_tb;

  parameter int NCLASS = 8;
  parameter int SEED = 1;

  localparam int COUNT_MAX = 24'hFF_FFFF;
  localparam int COUNT_MIN = -(1 << 24);
  localparam int LATENCY = 4;
  localparam int FILL_CYCLES = 257;
  localparam int WATCHDOG_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        chip_rst_n = 1'b0;
  logic        scrub_en = 1'b0;
  logic        inc_valid = 1'b0;
  logic [7:0]  inc_addr = 8'd0;
  logic        op_valid = 1'b0;
  logic [7:0]  op_addr = 8'd0;
  logic [2:0]  op_kind = 3'd0;
  logic [24:0] op_data = 25'd0;
  logic        op_full;
  logic        op_clear;
  logic        rd_valid;
  logic [24:0] rd_data;
  logic        st_valid;
  logic [7:0]  st_addr;
  logic        st_set;
  logic        idle;
  logic        ops_idle;
  logic        ready;
  logic [1:0]  inject = 2'b00;
  logic        inject_taken;
  logic        ecc_single;
  logic        ecc_double;
  logic        sat;
  logic        bist_sel = 1'b0;
  logic        bist_wen = 1'b0;
  logic [7:0]  bist_waddr = 8'd0;
  logic [31:0] bist_wdata = 32'd0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_raddr = 8'd0;
  logic [31:0] bist_rdata;

  always #3.63635 clk = ~clk;

  // BANK_WITHOUT_CLEAR leaves op_clear unconnected, so that the bench also
  // builds around a bank from before that port. The op_clear checks are then
  // replaced by one failed check.
  cnt_bank #(
    .NCLASS(NCLASS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .chip_rst_n(chip_rst_n),
    .scrub_en(scrub_en),
    .inc_valid(inc_valid),
    .inc_addr(inc_addr),
    .op_valid(op_valid),
    .op_addr(op_addr),
    .op_kind(op_kind),
    .op_data(op_data),
`ifndef BANK_WITHOUT_CLEAR
    .op_clear(op_clear),
`endif
    .op_full(op_full),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_set(st_set),
    .idle(idle),
    .ops_idle(ops_idle),
    .ready(ready),
    .inject(inject),
    .inject_taken(inject_taken),
    .ecc_single(ecc_single),
    .ecc_double(ecc_double),
    .sat(sat),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_rdata(bist_rdata)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int fail_limit = 20;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("fail_limit=%d", fail_limit));
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= fail_limit) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Model state
  int model_count [256];
  int stored_error [256];
  int last_write [256];
  int lost_until [256];
  bit status [256];
  int queue_addr [$];
  int queue_kind [$];
  int queue_data [$];
  int buffer_addr [$];
  int buffer_peak = 0;
  int full_cycles = 0;
  int increment_until [256];
  int due_cycle [$];
  int due_addr [$];
  bit expect_st_valid [8];
  int expect_st_addr [8];
  bit expect_st_set [8];
  bit expect_rd_valid [8];
  int expect_rd_data [8];
  bit expect_single [8];
  bit expect_double [8];
  bit expect_sat [8];
  bit expect_taken [8];
  bit write_due [8];
  int write_due_addr [8];
  bit busy_queued [8];
  int since_reset = -1;
  bit inject_spent = 1'b0;
  int scrub_pointer = 0;
  bit model_ready = 1'b0;
  bit write_pending = 1'b0;
  int write_release = 0;
  bit clear_inject = 1'b0;

  // Event tallies, to see that the random runs reached each case
  int seen_single = 0;
  int seen_double = 0;
  int seen_sat = 0;
  int seen_forward [4];
  int seen_idle = 0;
  int seen_reads = 0;
  int seen_waiting = 0;
  int seen_ahead = 0;
  int seen_idle_waiting = 0;
  int idle_low_cycles = 0;

  function automatic bit class_in_use(input int addr);
    return (addr % 8) < NCLASS;
  endfunction

  function automatic void model_reset();
    queue_addr.delete();
    queue_kind.delete();
    queue_data.delete();
    buffer_addr.delete();
    due_cycle.delete();
    due_addr.delete();
    for (int i = 0; i < 8; i++) begin
      expect_st_valid[i] = 1'b0;
      expect_rd_valid[i] = 1'b0;
      expect_single[i] = 1'b0;
      expect_double[i] = 1'b0;
      expect_sat[i] = 1'b0;
      expect_taken[i] = 1'b0;
      write_due[i] = 1'b0;
      busy_queued[i] = 1'b0;
    end
    for (int a = 0; a < 256; a++) begin
      model_count[a] = 0;
      last_write[a] = -100;
      lost_until[a] = -100;
      increment_until[a] = -100;
      status[a] = 1'b0;
    end
    since_reset = -1;
    inject_spent = 1'b0;
    scrub_pointer = 0;
    model_ready = 1'b0;
    write_pending = 1'b0;
  endfunction

  // One operation, applied in issue order, as the bank must apply it
  function automatic void model_apply(input int addr, input int kind, input int data,
                                      input bit scrub, input int issue);
    int base;
    int result;
    bit forwarded;
    bit single;
    bit double_error;
    bit saturated;
    int slot;

    forwarded = (last_write[addr] >= issue);
    single = 1'b0;
    double_error = 1'b0;
    saturated = 1'b0;
    if (kind == 4) begin
      base = data;
    end else begin
      base = model_count[addr];
      if (!forwarded && stored_error[addr] == 1) begin
        single = 1'b1;
      end else if (!forwarded && stored_error[addr] == 2) begin
        double_error = 1'b1;
        base = 0;
        if (scrub) begin
          lost_until[addr] = issue + LATENCY;
        end
      end
    end
    if (forwarded) begin
      seen_forward[last_write[addr] - issue]++;
    end

    result = base;
    case (kind)
      0: begin
        if (base != COUNT_MIN) begin
          result = base - 1;
        end
      end
      1: begin
        if (base == COUNT_MAX) begin
          saturated = 1'b1;
        end else begin
          result = base + 1;
        end
      end
      2: begin
        if (base > 0) begin
          result = base - 1;
        end
      end
      default: begin
      end
    endcase
    model_count[addr] = result;

    slot = (issue + LATENCY) % 8;
    expect_st_valid[slot] = class_in_use(addr);
    expect_st_addr[slot] = addr;
    expect_st_set[slot] = (result > 0);
    expect_rd_valid[slot] = (kind == 3) && !scrub;
    expect_rd_data[slot] = result;
    expect_single[slot] = single;
    expect_double[slot] = double_error;
    expect_sat[slot] = saturated;
    write_due[slot] = 1'b1;
    write_due_addr[slot] = addr;
    last_write[addr] = issue + LATENCY;
  endfunction

  // Cycle model, run at the edge that closes each cycle
  always @(posedge clk) begin
    int slot;
    bit model_idle;
    bit model_ops_idle;
    bit model_clear;
    bit write_now;
    int write_addr;
    bit used_now;
    bit snapshot_ok;
    bit accept_push;

    if (!rst_n) begin
      model_reset();
      check(!st_valid && !rd_valid && !ecc_single && !ecc_double && !sat && !inject_taken,
            "no events in reset");
      check(op_full && !ready, "op_full high and ready low in reset");
      check(idle == !op_valid, "idle in reset");
      check(ops_idle == !op_valid, "ops_idle in reset");
`ifndef BANK_WITHOUT_CLEAR
      check(op_clear, "op_clear high in reset");
`endif
    end else begin
      since_reset++;
      model_ready = (since_reset >= FILL_CYCLES);
      slot = cycle % 8;

      // Outputs of this cycle
      check(ready == model_ready, $sformatf("ready %0d, expected %0d", ready, model_ready));
      check(op_full == (!model_ready || queue_addr.size() == 8),
            $sformatf("op_full %0d with %0d queued (%0d)", op_full, queue_addr.size(), dut.queue_count));
      check(st_valid == expect_st_valid[slot], $sformatf("st_valid %0d", st_valid));
      if (expect_st_valid[slot]) begin
        check(st_addr == 8'(expect_st_addr[slot]) && st_set == expect_st_set[slot],
              $sformatf("status %02x/%0d, expected %02x/%0d", st_addr, st_set,
                        expect_st_addr[slot], expect_st_set[slot]));
      end
      check(rd_valid == expect_rd_valid[slot], "rd_valid");
      if (expect_rd_valid[slot]) begin
        seen_reads++;
        check(int'($signed(rd_data)) == expect_rd_data[slot],
              $sformatf("read %0d, expected %0d", $signed(rd_data), expect_rd_data[slot]));
      end
      check(ecc_single == expect_single[slot], $sformatf("ecc_single %0d", ecc_single));
      check(ecc_double == expect_double[slot], $sformatf("ecc_double %0d", ecc_double));
      check(sat == expect_sat[slot], $sformatf("sat %0d", sat));
      check(inject_taken == expect_taken[slot], $sformatf("inject_taken %0d", inject_taken));
      seen_single += int'(ecc_single);
      seen_double += int'(ecc_double);
      seen_sat += int'(sat);
      if (inject_taken) begin
        clear_inject = 1'b1;
      end
      expect_st_valid[slot] = 1'b0;
      expect_rd_valid[slot] = 1'b0;
      expect_single[slot] = 1'b0;
      expect_double[slot] = 1'b0;
      expect_sat[slot] = 1'b0;
      expect_taken[slot] = 1'b0;

      // Idle, and what a snapshot in an idle cycle would see. Increments and
      // scrubs do not hold idle low, so a count that an increment changes
      // before its status update, or that a scrub finds lost to a double
      // error, is left out of the snapshot check until that update.
      model_idle = !op_valid && (queue_addr.size() == 0)
                 && !busy_queued[(cycle + 7) % 8] && !busy_queued[(cycle + 6) % 8]
                 && !busy_queued[(cycle + 5) % 8];
      check(idle == model_idle, $sformatf("idle %0d, expected %0d", idle, model_idle));
      if (model_ready && !idle) begin
        idle_low_cycles++;
      end

      // ops_idle ignores increments and rises while the last queued
      // operation is in its update stage, a cycle before its status update.
      model_ops_idle = !op_valid && (queue_addr.size() == 0)
                     && !busy_queued[(cycle + 7) % 8] && !busy_queued[(cycle + 6) % 8];
      check(ops_idle == model_ops_idle, $sformatf("ops_idle %0d, expected %0d", ops_idle, model_ops_idle));

      model_clear = (queue_addr.size() == 0);
`ifndef BANK_WITHOUT_CLEAR
      check(op_clear == model_clear, $sformatf("op_clear %0d, expected %0d", op_clear, model_clear));
`endif

      // Status updates that the stimulus expects at a fixed cycle
      while (due_cycle.size() != 0 && due_cycle[0] <= int'(cycle)) begin
        check(due_cycle[0] == int'(cycle) && st_valid && st_addr == 8'(due_addr[0]),
              $sformatf("queued operation on %02x not updated five cycles after its push",
                        due_addr[0]));
        void'(due_cycle.pop_front());
        void'(due_addr.pop_front());
      end
      if (idle && buffer_addr.size() != 0) begin
        seen_idle_waiting++;
      end
      if (st_valid) begin
        status[st_addr] = st_set;
      end
      if (idle && model_ready) begin
        seen_idle++;
        snapshot_ok = 1'b1;
        for (int a = 0; a < 256; a++) begin
          if (class_in_use(a) && lost_until[a] < int'(cycle)
              && increment_until[a] <= int'(cycle)
              && status[a] != (model_count[a] > 0)) begin
            if (snapshot_ok && failed < 20) begin
              $display("  address %02x status %0d count %0d", a, status[a], model_count[a]);
            end
            snapshot_ok = 1'b0;
          end
        end
        check(snapshot_ok, "a snapshot in an idle cycle misses a count");
      end
      busy_queued[slot] = 1'b0;

      // Write of this cycle, with injection
      write_now = 1'b0;
      write_addr = 0;
      if (since_reset >= 1 && since_reset <= 256) begin
        write_now = 1'b1;
        write_addr = since_reset - 1;
      end else if (write_due[slot]) begin
        write_now = 1'b1;
        write_addr = write_due_addr[slot];
      end
      write_due[slot] = 1'b0;
      used_now = write_now && (inject != 2'b00) && !inject_spent;
      if (write_now) begin
        stored_error[write_addr] = used_now ? (inject[1] ? 2 : 1) : 0;
      end
      if (used_now) begin
        expect_taken[(cycle + 1) % 8] = 1'b1;
      end
      if (inject == 2'b00) begin
        inject_spent = 1'b0;
      end else if (used_now) begin
        inject_spent = 1'b1;
      end

      // Issue: the queue head, then the oldest waiting increment, then the
      // arriving one, then the scrubber. An increment that cannot issue in
      // its own cycle waits in the buffer. A full buffer issues first.
      accept_push = op_valid && model_ready && (queue_addr.size() < 8);
      if (model_ready) begin
        if (queue_addr.size() != 0 && buffer_addr.size() < 16) begin
          seen_ahead += int'(inc_valid || buffer_addr.size() != 0);
          if (queue_kind[0] == 4) begin
            write_pending = 1'b0;
            write_release = int'(cycle) + 3;
          end
          model_apply(queue_addr[0], queue_kind[0], queue_data[0], 1'b0, int'(cycle));
          busy_queued[cycle % 8] = 1'b1;
          void'(queue_addr.pop_front());
          void'(queue_kind.pop_front());
          void'(queue_data.pop_front());
          if (inc_valid) begin
            buffer_addr.push_back(int'(inc_addr));
            seen_waiting++;
          end
        end else if (buffer_addr.size() != 0) begin
          model_apply(buffer_addr[0], 1, 0, 1'b0, int'(cycle));
          increment_until[buffer_addr[0]] = int'(cycle) + LATENCY;
          void'(buffer_addr.pop_front());
          if (inc_valid) begin
            buffer_addr.push_back(int'(inc_addr));
            seen_waiting++;
          end
        end else if (inc_valid) begin
          model_apply(int'(inc_addr), 1, 0, 1'b0, int'(cycle));
          increment_until[inc_addr] = int'(cycle) + LATENCY;
        end else if (scrub_en) begin
          model_apply(scrub_pointer, 3, 0, 1'b1, int'(cycle));
          scrub_pointer = (scrub_pointer + 1) % 256;
        end
      end
      if (buffer_addr.size() > buffer_peak) begin
        buffer_peak = buffer_addr.size();
      end
      if (buffer_addr.size() > 16) begin
        check(1'b0, $sformatf("increment buffer at %0d entries", buffer_addr.size()));
      end

      // Push
      if (accept_push) begin
        queue_addr.push_back(int'(op_addr));
        queue_kind.push_back(int'(op_kind));
        queue_data.push_back(int'($signed(op_data)));
        if (op_kind == 3'd4) begin
          write_pending = 1'b1;
        end
      end
    end
    cycle++;
  end

  // Stimulus, driven at the falling edge
  int address_span = 4;
  int address_base = 0;
  int inc_percent = 40;
  int op_percent = 40;
  int inject_percent = 0;
  int write_percent = 15;

  // Legal traffic window, at most 11 pushes and 16 increments in any 30 cycles
  localparam int WINDOW_CYCLES = 30;
  bit window_op [WINDOW_CYCLES];
  bit window_inc [WINDOW_CYCLES];
  int window_ops = 0;
  int window_incs = 0;
  int window_index = 0;

  function automatic int pick_address();
    int a;
    a = (address_base + $urandom_range(0, address_span - 1)) % 256;
    return a;
  endfunction

  function automatic int pick_counted_address();
    int a;
    a = pick_address();
    if (!class_in_use(a)) begin
      a = a - (a % 8) + (a % NCLASS);
    end
    return a;
  endfunction

  task automatic idle_inputs();
    inc_valid = 1'b0;
    op_valid = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (clear_inject) begin
      inject = 2'b00;
      clear_inject = 1'b0;
    end
  endtask

  // A queued operation pushed in this cycle issues in the next one, so its
  // status update is due four cycles after that
  task automatic expect_update(input int addr);
    if (class_in_use(addr)) begin
      due_cycle.push_back(int'(cycle) + 5);
      due_addr.push_back(addr);
    end
  endtask

  task automatic send_op(input int addr, input int kind, input int data);
    while (op_full) begin
      idle_inputs();
      next_cycle();
    end
    inc_valid = 1'b0;
    op_valid = 1'b1;
    op_addr = 8'(addr);
    op_kind = 3'(kind);
    op_data = 25'(data);
    expect_update(addr);
    next_cycle();
    op_valid = 1'b0;
  endtask

  // A queued operation in a request burst. The increments alternate between
  // the operation's address and the next one.
  task automatic op_in_burst(input int addr, input int kind, input int data,
                             input int leading, input int trailing, input bit with_increment);
    for (int i = 0; i < leading; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(addr + i % 2);
      next_cycle();
    end

    inc_valid = with_increment;
    inc_addr = 8'(addr);
    op_valid = 1'b1;
    op_addr = 8'(addr);
    op_kind = 3'(kind);
    op_data = 25'(data);
    expect_update(addr);
    next_cycle();
    op_valid = 1'b0;

    for (int i = 0; i < trailing; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(addr + 1 - i % 2);
      next_cycle();
    end
    inc_valid = 1'b0;
  endtask

  task automatic send_inc(input int addr);
    inc_valid = 1'b1;
    inc_addr = 8'(addr);
    op_valid = 1'b0;
    next_cycle();
    inc_valid = 1'b0;
  endtask

  // The bank holds one write's data, so writes are spaced
  task automatic write_count(input int addr, input int value);
    send_op(addr, 4, value);
    settle(4);
  endtask

  // Count as the stimulus expects it, its status bit and a read of it
  task automatic check_count(input int addr, input int expected);
    check(model_count[addr] == expected,
          $sformatf("count of %02x %0d, expected %0d", addr, model_count[addr], expected));
    check(status[addr] == (expected > 0), $sformatf("status of %02x %0d", addr, status[addr]));
    send_op(addr, 3, 0);
  endtask

  task automatic settle(input int cycles);
    idle_inputs();
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic random_traffic(input int cycles);
    int kind;
    repeat (cycles) begin
      window_ops -= int'(window_op[window_index]);
      window_incs -= int'(window_inc[window_index]);
      inc_valid = ($urandom_range(0, 99) < inc_percent) && (window_incs < 16);
      inc_addr = 8'(pick_counted_address());
      op_valid = 1'b0;
      if ($urandom_range(0, 99) < op_percent) begin
        kind = $urandom_range(0, 3);
        if ($urandom_range(0, 99) < write_percent && !write_pending
            && int'(cycle) >= write_release && !op_full) begin
          kind = 4;
        end
        op_valid = ((kind != 4) || !op_full) && (window_ops < 11);
        op_addr = 8'(pick_address());
        op_kind = 3'(kind);
        case ($urandom_range(0, 3))
          0: op_data = 25'(COUNT_MAX - $urandom_range(0, 2));
          1: op_data = 25'($urandom_range(0, 3));
          2: op_data = 25'(-$urandom_range(1, 3));
          default: op_data = 25'($urandom_range(0, COUNT_MAX));
        endcase
      end
      if (inject == 2'b00 && !inject_spent && $urandom_range(0, 999) < inject_percent) begin
        inject = 2'($urandom_range(1, 3));
      end
      window_op[window_index] = op_valid;
      window_inc[window_index] = inc_valid;
      window_ops += int'(op_valid);
      window_incs += int'(inc_valid);
      window_index = (window_index + 1) % WINDOW_CYCLES;
      next_cycle();
    end
    idle_inputs();
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      next_cycle();
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!ready && limit < 400) begin
      idle_inputs();
      next_cycle();
      limit++;
    end
    check(ready, "ready after the zero fill");
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    int word;
    int peak;
    int waited;
    void'($urandom(SEED));

    // Chip reset, then garbage through the BIST port while the core is in reset
    repeat (3) begin
      next_cycle();
    end
    chip_rst_n = 1'b1;
    bist_sel = 1'b1;
    for (int a = 0; a < 256; a++) begin
      bist_wen = 1'b1;
      bist_waddr = 8'(a);
      bist_wdata = (a % 3 == 0) ? 32'hFFFF_FFFF : $urandom();
      next_cycle();
    end
    bist_wen = 1'b0;

    // BIST read path: the bank registers the BIST port, so data is in
    // bist_rdata three edges after the read is issued
    for (int a = 0; a < 4; a++) begin
      bist_ren = 1'b1;
      bist_raddr = 8'(3 * a);
      next_cycle();
      bist_ren = 1'b0;
      next_cycle();
      next_cycle();
      check(bist_rdata == 32'hFFFF_FFFF, $sformatf("BIST read %08x", bist_rdata));
    end
    bist_wen = 1'b1;
    bist_waddr = 8'd7;
    bist_wdata = 32'h1234_5678;
    next_cycle();
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_raddr = 8'd7;
    next_cycle();
    bist_ren = 1'b0;
    next_cycle();
    next_cycle();
    check(bist_rdata == 32'h1234_5678, $sformatf("BIST read back %08x", bist_rdata));
    bist_sel = 1'b0;

    // Injection armed in reset lands in the first zero-fill word
    inject = 2'b01;
    next_cycle();
    rst_n = 1'b1;
    wait_ready();
    check(inject == 2'b00, "injection used by the zero fill");

    // Every word reads zero, address 0 with a corrected error
    for (int a = 0; a < 256; a++) begin
      send_op(a, 3, 0);
    end
    settle(12);

    // Back-to-back increments on one queue, at every distance
    for (int gap = 0; gap < 6; gap++) begin
      send_inc(5);
      settle(gap);
      send_inc(5);
    end
    repeat (8) begin
      send_inc(6);
    end
    settle(2);
    send_op(6, 0, 0);
    send_inc(6);
    send_op(6, 2, 0);
    send_op(6, 3, 0);
    settle(10);

    // Floor decrement at zero, undo, negative counts
    send_op(10, 2, 0);
    send_op(10, 0, 0);
    send_op(10, 2, 0);
    send_op(10, 1, 0);
    send_op(10, 3, 0);
    send_op(11, 4, -3);
    settle(4);
    send_inc(11);
    send_op(11, 3, 0);
    settle(10);

    // Saturation and the bottom of the range
    send_op(9, 4, COUNT_MAX);
    settle(4);
    send_inc(9);
    send_op(9, 3, 0);
    send_op(9, 0, 0);
    send_inc(9);
    send_inc(9);
    send_op(9, 3, 0);
    settle(4);
    send_op(12, 4, COUNT_MIN);
    settle(4);
    send_op(12, 0, 0);
    send_op(12, 2, 0);
    send_op(12, 3, 0);
    settle(10);

    // Single and double errors, found by reads and by the scrubber
    send_op(20, 4, 77);
    settle(4);
    inject = 2'b01;
    send_op(20, 1, 0);
    settle(8);
    send_op(20, 3, 0);
    settle(8);
    inject = 2'b10;
    send_op(21, 4, 55);
    settle(8);
    send_op(21, 3, 0);
    settle(8);
    inject = 2'b11;
    send_inc(22);
    settle(8);
    scrub_en = 1'b1;
    settle(300);
    scrub_en = 1'b0;

    // Queued operations pushed into an empty queue in request bursts. Each
    // must issue in the cycle after its push, and every increment must apply.
    send_op(33, 4, 1000);
    settle(4);
    op_in_burst(33, 3, 0, 4, 12, 1'b1);
    settle(8);
    op_in_burst(33, 4, 500, 3, 1, 1'b1);
    settle(8);
    op_in_burst(34, 3, 0, 0, 1, 1'b1);
    settle(8);
    op_in_burst(33, 3, 0, 6, 0, 1'b0);
    settle(8);
    op_in_burst(34, 4, -2, 2, 2, 1'b1);
    settle(4);
    op_in_burst(33, 3, 0, 1, 2, 1'b0);
    settle(8);
    send_op(33, 3, 0);
    send_op(34, 3, 0);
    settle(8);

    // Queued operations in a continuous request burst
    // Each issues in the cycle after its push and leaves one more increment
    // waiting. The waiting ones issue in arrival order after the burst, and
    // the read of 49 must not see those still waiting.
    for (int a = 48; a < 52; a++) begin
      write_count(a, 0);
    end
    write_count(56, 10);
    write_count(57, 0);
    write_count(58, 3);
    for (int i = 0; i < 40; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(48 + i % 4);
      op_valid = 1'b1;
      case (i)
        3: begin
          op_addr = 8'd56;
          op_kind = 3'd0;
        end
        4: begin
          op_addr = 8'd57;
          op_kind = 3'd1;
        end
        5: begin
          op_addr = 8'd58;
          op_kind = 3'd2;
        end
        6: begin
          op_addr = 8'd56;
          op_kind = 3'd3;
        end
        15: begin
          op_addr = 8'd57;
          op_kind = 3'd2;
        end
        16: begin
          op_addr = 8'd58;
          op_kind = 3'd0;
        end
        20: begin
          op_addr = 8'd49;
          op_kind = 3'd3;
        end
        30: begin
          op_addr = 8'd58;
          op_kind = 3'd3;
        end
        default: op_valid = 1'b0;
      endcase
      if (op_valid) begin
        expect_update(int'(op_addr));
      end
      next_cycle();
    end
    check(buffer_addr.size() == 8, $sformatf("%0d increments waiting after the burst, expected 8",
                                             buffer_addr.size()));
    settle(7);
    check(buffer_addr.size() == 1, "waiting increments issue one a cycle");
    settle(8);
    check(buffer_addr.size() == 0, "increment buffer empty after the burst");
    for (int a = 48; a < 52; a++) begin
      check_count(a, 10);
    end
    check_count(56, 9);
    check_count(57, 0);
    check_count(58, 1);
    settle(8);

    // Idle in a request burst
    // Idle stays high through a burst without queued operations. It goes
    // low from an operation's push to its update stage, five cycles for one
    // operation and seven for three back to back.
    scrub_en = 1'b1;
    for (int run = 0; run < 4; run++) begin
      idle_low_cycles = 0;
      for (int i = 0; i < 30; i++) begin
        inc_valid = 1'b1;
        inc_addr = 8'(48 + i % 4);
        op_valid = (run == 1 && i == 10) || (run == 2 && i >= 10 && i < 13)
                   || (run == 3 && (i == 5 || i == 15));
        op_addr = 8'(56 + i % 3);
        op_kind = 3'd3;
        if (op_valid) begin
          expect_update(int'(op_addr));
        end
        next_cycle();
      end
      settle(12);
      case (run)
        0: check(idle_low_cycles == 0,
                 $sformatf("idle low for %0d cycles in a burst alone", idle_low_cycles));
        1: check(idle_low_cycles == 5,
                 $sformatf("idle low for %0d cycles for one operation", idle_low_cycles));
        2: check(idle_low_cycles == 7,
                 $sformatf("idle low for %0d cycles for three operations", idle_low_cycles));
        default: check(idle_low_cycles == 10,
                       $sformatf("idle low for %0d cycles for two operations", idle_low_cycles));
      endcase
    end
    scrub_en = 1'b0;
    check(seen_idle_waiting > 0, "idle high with increments waiting");
    settle(8);

    // Eleven queued operations interleaved into a request burst
    // Every one leaves an increment waiting, so the buffer holds eleven until
    // the burst ends, and none of them may be lost.
    for (int a = 48; a < 52; a++) begin
      write_count(a, 0);
    end
    write_count(56, 20);
    write_count(57, 20);
    write_count(58, 20);
    peak = 0;
    for (int i = 0; i < 48; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(48 + i % 4);
      op_valid = (i % 2 == 0) && (i < 22);
      op_addr = 8'(56 + (i / 2) % 3);
      op_kind = 3'd0;
      if (op_valid) begin
        expect_update(int'(op_addr));
      end
      next_cycle();
      if (buffer_addr.size() > peak) begin
        peak = buffer_addr.size();
      end
    end
    settle(16);
    check(peak == 11, $sformatf("increment buffer reached %0d entries, expected 11", peak));
    $display("increment buffer: %0d entries with eleven operations in a burst", peak);
    for (int a = 48; a < 52; a++) begin
      check_count(a, 12);
    end
    check_count(56, 16);
    check_count(57, 16);
    check_count(58, 17);
    settle(8);

    // Past the traffic limit
    // An increment every cycle with an operation every other cycle fills the
    // buffer. It must then stay at 16 with increments first, and lose none.
    for (int a = 48; a < 52; a++) begin
      write_count(a, 0);
    end
    write_count(56, 40);
    write_count(57, 40);
    peak = 0;
    full_cycles = 0;
    for (int i = 0; i < 80; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(48 + i % 4);
      op_valid = (i % 2 == 0) && (i < 60) && !op_full;
      op_addr = 8'(56 + (i / 2) % 2);
      op_kind = 3'd0;
      next_cycle();
      if (buffer_addr.size() > peak) begin
        peak = buffer_addr.size();
      end
      full_cycles += int'(buffer_addr.size() == 16);
    end
    inc_valid = 1'b0;
    op_valid = 1'b0;
    settle(40);
    check(peak == 16 && full_cycles > 10, $sformatf("buffer past the limit: peak %0d, %0d cycles full",
                                                    peak, full_cycles));
    $display("increment buffer past the traffic limit: %0d entries, full for %0d cycles", peak, full_cycles);
    for (int a = 48; a < 52; a++) begin
      check_count(a, 20);
    end
    settle(8);
    check(seen_ahead >= 30, $sformatf("queued operations ahead of an increment: %0d", seen_ahead));

    // Random traffic on a few addresses, so that everything collides
    scrub_en = 1'b1;
    address_span = 3;
    inject_percent = 20;
    random_traffic(3000);
    settle(8);
    address_span = 16;
    address_base = 40;
    inc_percent = 60;
    op_percent = 60;
    random_traffic(3000);
    settle(8);

    // Light traffic over all addresses with the scrubber running
    address_span = 256;
    address_base = 0;
    inc_percent = 10;
    op_percent = 10;
    inject_percent = 5;
    random_traffic(3000);
    settle(8);

    // Core reset in the middle of traffic, then an access right after the fill
    address_span = 8;
    inc_percent = 50;
    op_percent = 50;
    random_traffic(200);
    core_reset(3);
    wait_ready();
    send_inc(3);
    send_op(3, 3, 0);
    random_traffic(2000);
    scrub_en = 1'b0;
    random_traffic(1000);
    settle(12);

    // Reset of one cycle, with increments waiting behind queued operations
    scrub_en = 1'b1;
    for (int i = 0; i < 10; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'd2;
      op_valid = 1'b1;
      op_addr = 8'd1;
      op_kind = 3'd1;
      next_cycle();
    end
    check(buffer_addr.size() == 9, $sformatf("%0d increments waiting at the reset", buffer_addr.size()));
    idle_inputs();
    core_reset(1);

    // Operations offered during the zero fill, which the bank must refuse
    op_valid = 1'b1;
    op_addr = 8'd1;
    op_kind = 3'd1;
    repeat (6) begin
      next_cycle();
    end
    check(op_full, "queue refuses operations during the zero fill");
    wait_ready();
    send_op(1, 3, 0);
    send_op(2, 3, 0);
    settle(12);

    // Request burst behind an undo
    // The undo issues first, and each of the twelve increments waits one
    // cycle behind it or behind the one before.
    waited = seen_waiting;
    send_op(9, 1, 0);
    for (int i = 0; i < 12; i++) begin
      send_inc(2);
    end
    settle(12);
    check(seen_waiting - waited == 12, $sformatf("%0d increments waited behind an undo",
                                                 seen_waiting - waited));

    $display("reads %0d, single %0d, double %0d, saturated %0d, idle cycles %0d",
             seen_reads, seen_single, seen_double, seen_sat, seen_idle);
    $display("forwarded at distance 0..3: %0d %0d %0d %0d", seen_forward[0],
             seen_forward[1], seen_forward[2], seen_forward[3]);
    $display("queued operations ahead of an increment %0d, increments that waited %0d",
             seen_ahead, seen_waiting);
    $display("idle cycles with increments waiting %0d, highest buffer occupancy %0d",
             seen_idle_waiting, buffer_peak);
`ifdef BANK_WITHOUT_CLEAR
    check(1'b0, "op_clear not connected");
`endif
    check(seen_single > 5 && seen_double > 5 && seen_sat > 2, "error and saturation cases reached");
    check(seen_forward[0] > 0 && seen_forward[1] > 0 && seen_forward[2] > 0 && seen_forward[3] > 0,
          "every forwarding distance reached");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cnt_bank_tb failed");
    end
    $finish;
  end

endmodule
