`timescale 1ns / 1ps

// Counter bank against a cycle model of its issue, pipeline and SRAM word errors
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
  logic        hold = 1'b0;
  logic        op_valid = 1'b0;
  logic [7:0]  op_addr = 8'd0;
  logic [2:0]  op_kind = 3'd0;
  logic [24:0] op_data = 25'd0;
  logic        op_full;
  logic        rd_valid;
  logic [24:0] rd_data;
  logic        st_valid;
  logic [7:0]  st_addr;
  logic        st_set;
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

  cnt_bank #(
    .NCLASS(NCLASS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .chip_rst_n(chip_rst_n),
    .scrub_en(scrub_en),
    .inc_valid(inc_valid),
    .inc_addr(inc_addr),
    .hold(hold),
    .op_valid(op_valid),
    .op_addr(op_addr),
    .op_kind(op_kind),
    .op_data(op_data),
    .op_full(op_full),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_set(st_set),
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
  int snapshot_count [256];
  int stored_error [256];
  int last_write [256];
  bit status [256];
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
  int since_reset = -1;
  bit inject_spent = 1'b0;
  int scrub_pointer = 0;
  bit model_ready = 1'b0;
  int write_release = 0;
  int write_data = 0;
  bit clear_inject = 1'b0;
  bit taken_last = 1'b0;
  bit taken_earlier = 1'b0;
  int hold_run = 0;

  // Seen by the stimulus after each edge
  bit sampled_full = 1'b1;
  bit offer_taken = 1'b0;

  // Event tallies, to see that the random runs reached each case
  int seen_single = 0;
  int seen_double = 0;
  int seen_sat = 0;
  int seen_forward [4];
  int seen_reads = 0;
  int seen_snapshots = 0;
  int seen_refused_increment = 0;
  int seen_refused_hold = 0;
  int seen_kept = 0;
  int seen_idle_increment = 0;
  int idle_low_cycles = 0;

  function automatic bit class_in_use(input int addr);
    return (addr % 8) < NCLASS;
  endfunction

  function automatic void model_reset();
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
    end
    for (int a = 0; a < 256; a++) begin
      model_count[a] = 0;
      last_write[a] = -100;
      status[a] = 1'b0;
    end
    since_reset = -1;
    inject_spent = 1'b0;
    scrub_pointer = 0;
    model_ready = 1'b0;
    taken_last = 1'b0;
    taken_earlier = 1'b0;
    hold_run = 0;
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
    bit model_full;
    bit take;
    bit model_ops_idle;
    bit write_now;
    int write_addr;
    bit used_now;
    bit snapshot_ok;

    sampled_full = op_full;
    offer_taken = 1'b0;
    if (!rst_n) begin
      model_reset();
      check(!st_valid && !rd_valid && !ecc_single && !ecc_double && !sat && !inject_taken,
            "no events in reset");
      check(op_full && !ready, "op_full high and ready low in reset");
      check(ops_idle, "ops_idle high in reset");
    end else begin
      since_reset++;
      model_ready = (since_reset >= FILL_CYCLES);
      slot = cycle % 8;
      model_full = !model_ready || inc_valid || hold;
      take = op_valid && !model_full;

      // Outputs of this cycle
      check(ready == model_ready, $sformatf("ready %0d, expected %0d", ready, model_ready));
      check(op_full == model_full,
            $sformatf("op_full %0d, expected %0d (inc_valid %0d, hold %0d)", op_full, model_full,
                      inc_valid, hold));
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

      // ops_idle
      // It stays low from a take until that operation's update stage, and
      // increments and scrubs leave it alone.
      model_ops_idle = !take && !taken_last && !taken_earlier;
      check(ops_idle == model_ops_idle, $sformatf("ops_idle %0d, expected %0d", ops_idle, model_ops_idle));
      if (model_ready && !ops_idle) begin
        idle_low_cycles++;
      end
      if (model_ready && ops_idle && inc_valid) begin
        seen_idle_increment++;
      end
      if (model_ready && op_valid && inc_valid) begin
        seen_refused_increment++;
      end else if (model_ready && op_valid && hold) begin
        seen_refused_hold++;
      end

      // Status updates that the stimulus expects at a fixed cycle
      while (due_cycle.size() != 0 && due_cycle[0] <= int'(cycle)) begin
        check(due_cycle[0] == int'(cycle) && st_valid && st_addr == 8'(due_addr[0]),
              $sformatf("work on %02x not updated four cycles after it issued", due_addr[0]));
        void'(due_cycle.pop_front());
        void'(due_addr.pop_front());
      end
      if (st_valid) begin
        status[st_addr] = st_set;
      end

      // Snapshot
      // The counts are copied as hold rises, after that cycle's issue. Four
      // cycles later every status bit must show them, including the
      // increment that arrived as hold rose.
      hold_run = (model_ready && hold) ? hold_run + 1 : 0;
      if (hold_run == LATENCY + 1) begin
        seen_snapshots++;
        snapshot_ok = 1'b1;
        for (int a = 0; a < 256; a++) begin
          if (class_in_use(a) && status[a] != (snapshot_count[a] > 0)) begin
            if (snapshot_ok && failed < fail_limit) begin
              $display("  address %02x status %0d count %0d", a, status[a], snapshot_count[a]);
            end
            snapshot_ok = 1'b0;
          end
        end
        check(snapshot_ok, "a snapshot in hold misses a count");
      end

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

      // The core holds a write's op_data until the command is done, and the
      // bank may read it as late as the write's correct stage.
      if (int'(cycle) < write_release) begin
        check(int'($signed(op_data)) == write_data, "op_data changed under a write in flight");
      end

      // Issue: the arriving increment, then a taken operation, then the scrubber
      if (model_ready) begin
        if (inc_valid) begin
          model_apply(int'(inc_addr), 1, 0, 1'b0, int'(cycle));
        end else if (take) begin
          if (op_kind == 3'd4) begin
            check(int'(cycle) >= write_release, "write issued within two cycles of the one before");
            write_release = int'(cycle) + 3;
            write_data = int'($signed(op_data));
          end
          model_apply(int'(op_addr), int'(op_kind), int'($signed(op_data)), 1'b0, int'(cycle));
        end else if (scrub_en) begin
          model_apply(scrub_pointer, 3, 0, 1'b1, int'(cycle));
          scrub_pointer = (scrub_pointer + 1) % 256;
        end
      end
      if (hold_run == 1) begin
        snapshot_count = model_count;
      end
      taken_earlier = taken_last;
      taken_last = take;
      offer_taken = take;
    end
    cycle++;
  end

  // Stimulus, driven at the falling edge
  int address_span = 4;
  int address_base = 0;
  int inc_percent = 40;
  int op_percent = 40;
  int keep_percent = 50;
  int hold_percent = 2;
  int inject_percent = 0;
  int write_percent = 15;
  int hold_left = 0;

  // Legal traffic window, at most 11 offers and 16 increments in any 30 cycles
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

  // Work that issues in this cycle has its status update four cycles later
  task automatic expect_update(input int addr);
    if (class_in_use(addr)) begin
      due_cycle.push_back(int'(cycle) + LATENCY);
      due_addr.push_back(addr);
    end
  endtask

  // op_full follows inc_valid within the cycle, so the wait is on ready alone
  task automatic send_op(input int addr, input int kind, input int data);
    while (!ready) begin
      idle_inputs();
      next_cycle();
    end
    inc_valid = 1'b0;
    op_valid = 1'b1;
    op_addr = 8'(addr);
    op_kind = 3'(kind);
    if (kind == 4) begin
      op_data = 25'(data);
    end
    expect_update(addr);
    next_cycle();
    check(!sampled_full, $sformatf("operation on %02x refused with no increment", addr));
    op_valid = 1'b0;
  endtask

  task automatic send_inc(input int addr);
    inc_valid = 1'b1;
    inc_addr = 8'(addr);
    op_valid = 1'b0;
    expect_update(addr);
    next_cycle();
    inc_valid = 1'b0;
  endtask

  // Writes are spaced, and op_data is left alone until the next one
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

  // An operation offered through a run of increments, one every cycle. It
  // must be refused while they last and taken in the first cycle after them.
  task automatic op_after_burst(input int addr, input int kind, input int data,
                                input int increments, input int inc_base);
    int refused;
    refused = 0;
    op_valid = 1'b1;
    op_addr = 8'(addr);
    op_kind = 3'(kind);
    if (kind == 4) begin
      op_data = 25'(data);
    end
    for (int i = 0; i < increments; i++) begin
      inc_valid = 1'b1;
      inc_addr = 8'(inc_base + i % 2);
      expect_update(int'(inc_addr));
      next_cycle();
      refused += int'(sampled_full);
    end
    inc_valid = 1'b0;
    expect_update(addr);
    next_cycle();
    check(refused == increments && !sampled_full,
          $sformatf("operation on %02x refused in %0d of %0d increment cycles, then op_full %0d",
                    addr, refused, increments, sampled_full));
    op_valid = 1'b0;
  endtask

  task automatic random_traffic(input int cycles);
    int kind;
    repeat (cycles) begin
      window_ops -= int'(window_op[window_index]);
      window_incs -= int'(window_inc[window_index]);

      // Hold in runs of five or six cycles
      if (hold_left == 0 && !hold && $urandom_range(0, 99) < hold_percent) begin
        hold_left = $urandom_range(5, 6);
      end
      hold = (hold_left > 0);
      if (hold_left > 0) begin
        hold_left--;
      end

      inc_valid = ($urandom_range(0, 99) < inc_percent) && (window_incs < 16);
      inc_addr = 8'(pick_counted_address());

      // A refused operation is either offered again or dropped
      if (op_valid && !offer_taken && $urandom_range(0, 99) < keep_percent) begin
        seen_kept++;
      end else begin
        op_valid = 1'b0;
        if ($urandom_range(0, 99) < op_percent) begin
          kind = $urandom_range(0, 3);
          if ($urandom_range(0, 99) < write_percent && int'(cycle) >= write_release) begin
            kind = 4;
          end
          op_valid = 1'b1;
          op_addr = 8'(pick_address());
          op_kind = 3'(kind);
          if (int'(cycle) >= write_release) begin
            case ($urandom_range(0, 3))
              0: op_data = 25'(COUNT_MAX - $urandom_range(0, 2));
              1: op_data = 25'($urandom_range(0, 3));
              2: op_data = 25'(-$urandom_range(1, 3));
              default: op_data = 25'($urandom_range(0, COUNT_MAX));
            endcase
          end
        end
      end
      op_valid = op_valid && (window_ops < 11);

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
    hold = 1'b0;
    hold_left = 0;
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
    int refused;
    int offered;
    int snapshots;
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

    // Operation beside an increment
    write_count(33, 1000);
    op_after_burst(33, 0, 0, 1, 34);
    settle(6);
    check_count(33, 999);
    check_count(34, 1);
    settle(6);

    // Operations behind increment bursts
    // The increments issue as they arrive, each with its status update four
    // cycles later, and the operation follows the last of them.
    for (int a = 48; a < 52; a++) begin
      write_count(a, 0);
    end
    write_count(56, 10);
    write_count(57, 0);
    op_after_burst(56, 0, 0, 16, 48);
    op_after_burst(57, 1, 0, 4, 50);
    op_after_burst(56, 3, 0, 2, 48);
    op_after_burst(57, 4, 7, 3, 50);
    settle(2);
    op_after_burst(57, 2, 0, 5, 48);
    settle(6);
    check_count(48, 12);
    check_count(49, 11);
    check_count(50, 4);
    check_count(51, 3);
    check_count(56, 9);
    check_count(57, 6);
    settle(6);

    // Increments and operations alternating
    // Offered every cycle, the operations go in only between the increments.
    refused = 0;
    for (int i = 0; i < 16; i++) begin
      inc_valid = (i % 2 == 0);
      inc_addr = 8'(48 + i % 4);
      op_valid = 1'b1;
      op_addr = 8'(56 + (i / 2) % 2);
      op_kind = 3'd0;
      expect_update(inc_valid ? int'(inc_addr) : int'(op_addr));
      next_cycle();
      refused += int'(sampled_full);
    end
    idle_inputs();
    check(refused == 8, $sformatf("%0d of 16 offers refused between increments, expected 8", refused));
    settle(6);
    check_count(48, 16);
    check_count(50, 8);
    check_count(56, 5);
    check_count(57, 2);
    settle(6);

    // Undo, then a run of increments behind it
    send_op(9, 1, 0);
    for (int i = 0; i < 12; i++) begin
      send_inc(2);
    end
    settle(8);

    // Hold
    // Operations are refused while hold is high, with or without an
    // increment, and increments still issue. The snapshot four cycles after
    // hold rises must see 40 at zero and the increment of 41 from that cycle.
    write_count(40, 1);
    write_count(41, -1);
    write_count(42, 3);
    snapshots = seen_snapshots;
    send_op(42, 2, 0);
    send_inc(41);
    send_op(40, 0, 0);
    refused = 0;
    for (int i = 0; i < 6; i++) begin
      hold = 1'b1;
      inc_valid = (i == 0 || i == 2);
      inc_addr = 8'd41;
      if (inc_valid) begin
        expect_update(41);
      end
      op_valid = 1'b1;
      op_addr = 8'd42;
      op_kind = 3'd1;
      next_cycle();
      refused += int'(sampled_full);
    end
    hold = 1'b0;
    inc_valid = 1'b0;
    expect_update(42);
    next_cycle();
    check(refused == 6 && !sampled_full,
          $sformatf("operation refused in %0d of 6 hold cycles, then op_full %0d", refused, sampled_full));
    op_valid = 1'b0;
    check(seen_snapshots == snapshots + 1,
          $sformatf("%0d snapshots in six cycles of hold", seen_snapshots - snapshots));
    settle(6);
    check_count(40, 0);
    check_count(41, 2);
    check_count(42, 3);
    settle(6);

    // ops_idle beside increment bursts
    // A burst alone leaves it high. An operation holds it low from its take
    // to its update stage, three cycles for one and five for three in a row.
    scrub_en = 1'b1;
    for (int run = 0; run < 4; run++) begin
      idle_low_cycles = 0;
      for (int i = 0; i < 30; i++) begin
        op_valid = (run == 1 && i == 10) || (run == 2 && i >= 10 && i < 13)
                   || (run == 3 && (i == 5 || i == 15));
        inc_valid = !op_valid;
        inc_addr = 8'(48 + i % 4);
        op_addr = 8'(56 + i % 3);
        op_kind = 3'd3;
        expect_update(op_valid ? int'(op_addr) : int'(inc_addr));
        next_cycle();
      end
      settle(12);
      case (run)
        0: check(idle_low_cycles == 0,
                 $sformatf("ops_idle low for %0d cycles in a burst alone", idle_low_cycles));
        1: check(idle_low_cycles == 3,
                 $sformatf("ops_idle low for %0d cycles for one operation", idle_low_cycles));
        2: check(idle_low_cycles == 5,
                 $sformatf("ops_idle low for %0d cycles for three operations", idle_low_cycles));
        default: check(idle_low_cycles == 6,
                       $sformatf("ops_idle low for %0d cycles for two operations", idle_low_cycles));
      endcase
    end
    scrub_en = 1'b0;
    check(seen_idle_increment > 0, "ops_idle high with an increment");
    settle(8);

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

    // Reset of one cycle in traffic, through the zero fill
    // The increment of 1 offered all along must be refused in reset and in
    // the fill, and taken once in the first ready cycle.
    scrub_en = 1'b1;
    for (int i = 0; i < 10; i++) begin
      inc_valid = (i % 2 == 0);
      inc_addr = 8'd2;
      op_valid = 1'b1;
      op_addr = 8'd1;
      op_kind = 3'd1;
      next_cycle();
    end
    inc_valid = 1'b0;
    core_reset(1);
    check(sampled_full, "operation refused in reset");
    refused = 0;
    offered = 0;
    while (!ready && offered < 400) begin
      next_cycle();
      offered++;
      refused += int'(sampled_full);
    end
    check(offered == FILL_CYCLES && refused == offered,
          $sformatf("operation refused in %0d of %0d fill cycles", refused, offered));
    expect_update(1);
    next_cycle();
    check(!sampled_full, "operation taken as ready rises");
    op_valid = 1'b0;
    settle(6);
    check_count(1, 1);
    check_count(2, 0);
    settle(12);

    $display("reads %0d, single %0d, double %0d, saturated %0d, snapshots in hold %0d",
             seen_reads, seen_single, seen_double, seen_sat, seen_snapshots);
    $display("forwarded at distance 0..3: %0d %0d %0d %0d", seen_forward[0],
             seen_forward[1], seen_forward[2], seen_forward[3]);
    $display("operations refused for an increment %0d, for hold %0d, offered again %0d",
             seen_refused_increment, seen_refused_hold, seen_kept);
    $display("ops_idle high beside an increment %0d", seen_idle_increment);
    check(seen_single > 5 && seen_double > 5 && seen_sat > 2, "error and saturation cases reached");
    check(seen_forward[0] > 0 && seen_forward[1] > 0 && seen_forward[2] > 0 && seen_forward[3] > 0,
          "every forwarding distance reached");
    check(seen_snapshots > 50 && seen_refused_increment > 100 && seen_refused_hold > 50 && seen_kept > 100,
          "refusal and snapshot cases reached");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cnt_bank_tb failed");
    end
    $finish;
  end

endmodule
