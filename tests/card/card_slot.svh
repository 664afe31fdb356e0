// Slot timing of the forwarded frames under queue commands and repairs, included in card_tb

  // grant frame launched 16 or 17 cycles after the pop, configuration frame 57 or 58
  localparam int GRANT_FIRST_CYCLE = 16;
  localparam int CONFIG_FIRST_CYCLE = 57;
  localparam longint QUIET_SPACING = 25;

  typedef struct {
    longint cycle_start;
    longint mark;
  } pop_t;

  // Pops of legal marks on every copy. The hook samples on the edge that
  // ends the pop cycle, so cycle P began one period earlier.
  pop_t pops [COPIES][$];
  bit show_late = 0;
  initial show_late = $test$plusargs("show_late");

  for (genvar k = 0; k < COPIES; k++) begin : g_pop
    always @(posedge clk[k]) begin
      if (`COPY_CORE(k).rx_valid && `COPY_CORE(k).rx_mark && !`COPY_CORE(k).rx_overrun) begin
        pop_t p;
        p.cycle_start = $time - CLK_PERIOD;
        p.mark = last_mark_time;
        pops[k].push_back(p);
      end
    end
  end

  function automatic longint clock_edge_after(int k, longint t);
    return clk_phase[k] + ((t - clk_phase[k]) / CLK_PERIOD + 1) * CLK_PERIOD;
  endfunction

  function automatic real distance(real offset, int first_cycle);
    real difference;
    difference = offset - real'(first_cycle) - 0.5;
    return difference < 0.0 ? -difference : difference;
  endfunction

  // Cycles from the pop to the divided-clock edge that launched the slot's
  // frame, or -1 when copy k sent none near the legal cycles. The pin latch
  // opens on the falling edge, half a core cycle after the launch. The index
  // only moves forward, so pops are taken in order.
  function automatic real launch_offset(bit config_bus, int k, pop_t p, int first_cycle, ref int index);
    real best;
    best = -1.0;
    for (; index < frame_total(config_bus, k); index++) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (f.start >= p.cycle_start + longint'(first_cycle - 12) * CLK_PERIOD) break;
    end
    for (int n = index; n < frame_total(config_bus, k); n++) begin
      frame_t f;
      real offset;
      f = frame_at(config_bus, k, n);
      offset = real'(f.start - CLK_HALF - p.cycle_start) / real'(CLK_PERIOD);
      if (offset > real'(first_cycle + 14)) break;
      if (best < 0.0 || distance(offset, first_cycle) < distance(best, first_cycle)) best = offset;
    end
    return best;
  endfunction

  typedef struct {
    int slots;
    int outside;
    int missing;
    real earliest;
    real latest;
    real earliest_at_pins;
    real latest_at_pins;
  } bus_timing_t;

  // Every slot of copy k whose pop falls in a window, against the legal cycles
  function automatic bus_timing_t bus_timing(bit config_bus, int k, longint from, longint stop_time, int first_cycle);
    bus_timing_t timing;
    int index;
    timing = '{0, 0, 0, 1000.0, 0.0, 1000.0, 0.0};
    index = 0;
    foreach (pops[k][n]) begin
      pop_t p;
      real offset;
      real at_pins;
      p = pops[k][n];
      if (p.cycle_start < from || p.cycle_start > stop_time) continue;
      timing.slots++;
      offset = launch_offset(config_bus, k, p, first_cycle, index);
      if (offset < 0.0) begin
        timing.missing++;
        continue;
      end
      if (offset < real'(first_cycle) - 0.25 || offset > real'(first_cycle) + 1.25) begin
        timing.outside++;
        if (show_late) $display("  copy %0d pop %0d frame at the pop + %.2f", k, p.cycle_start, offset);
      end
      if (offset < timing.earliest) timing.earliest = offset;
      if (offset > timing.latest) timing.latest = offset;
      at_pins = offset + real'(p.cycle_start + CLK_HALF - p.mark) / real'(CLK_PERIOD);
      if (at_pins < timing.earliest_at_pins) timing.earliest_at_pins = at_pins;
      if (at_pins > timing.latest_at_pins) timing.latest_at_pins = at_pins;
    end
    return timing;
  endfunction

  // One check per bus over all three copies. The figure at the pins counts
  // from the request clock edge that took the mark to the frame pin's rise.
  task automatic expect_slot_timing(string name, bit config_bus, longint from, longint stop_time);
    bus_timing_t timing [COPIES];
    int first_cycle;
    int outside;
    int missing;
    int slots;
    real earliest;
    real latest;
    real earliest_at_pins;
    real latest_at_pins;
    string counts;
    string separator;
    first_cycle = config_bus ? CONFIG_FIRST_CYCLE : GRANT_FIRST_CYCLE;
    outside = 0;
    missing = 0;
    slots = 0;
    earliest = 1000.0;
    latest = 0.0;
    earliest_at_pins = 1000.0;
    latest_at_pins = 0.0;
    counts = "";
    separator = "";
    for (int k = 0; k < COPIES; k++) begin
      timing[k] = bus_timing(config_bus, k, from, stop_time, first_cycle);
      outside += timing[k].outside;
      missing += timing[k].missing;
      slots += timing[k].slots;
      if (timing[k].earliest < earliest) earliest = timing[k].earliest;
      if (timing[k].latest > latest) latest = timing[k].latest;
      if (timing[k].earliest_at_pins < earliest_at_pins) earliest_at_pins = timing[k].earliest_at_pins;
      if (timing[k].latest_at_pins > latest_at_pins) latest_at_pins = timing[k].latest_at_pins;
      counts = {counts, separator, $sformatf("%0d of %0d", timing[k].outside, timing[k].slots)};
      separator = ", ";
    end
    check({name, config_bus ? " configuration frames" : " grant frames"}, outside == 0 && missing == 0 && slots > 0,
          $sformatf("%0d of %0d slots outside the pop + %0d or %0d (copies %s), %0d missing, launched at the pop + %.1f to %.1f, first beat %.2f to %.2f cycles after the mark at the pins",
                    outside, slots, first_cycle, first_cycle + 1, counts, missing, earliest, latest, earliest_at_pins,
                    latest_at_pins));
  endtask

  // Software queue commands during traffic
  typedef struct {
    int copy;
    int command;
    int bank;
    int offset;
    bit popped;
    pop_t pop;
  } queue_command_t;

  queue_command_t queue_commands[$];

  // Writes QCMD with its last rising spi_sck edge half a cycle before clk
  // edge e - 3, so that clk edge 4 after it (e) is the pop of a later mark
  // plus the offset. The pop follows the first clk edge after its
  // mark by a fixed number of cycles at a fixed mark spacing, which the last
  // pop gives.
  task automatic timed_queue_command(int k, int command, int bank, int offset);
    queue_command_t record;
    pop_t recent;
    longint lead;
    longint mark_time;
    longint target;
    longint last_rise;
    longint start;
    recent = pops[k][pops[k].size() - 1];
    lead = recent.cycle_start - clock_edge_after(k, recent.mark);
    mark_time = recent.mark;
    do begin
      mark_time += QUIET_SPACING * REQ_PERIOD;
      target = clock_edge_after(k, mark_time) + lead + longint'(offset) * CLK_PERIOD;
      last_rise = target - 3 * CLK_PERIOD - CLK_HALF;
      start = last_rise - 31 * SPI_PERIOD - SPI_PERIOD / 2;
    end while (start < $time + SPI_PERIOD);
    #(start - $time);
    spi_write(k, REG_QCMD, 16'(command));

    record.copy = k;
    record.command = command;
    record.bank = bank;
    record.popped = 0;
    record.offset = 99;
    foreach (pops[k][n]) begin
      if (pops[k][n].mark == mark_time) begin
        record.popped = 1;
        record.pop = pops[k][n];
        record.offset = int'((target - pops[k][n].cycle_start) / CLK_PERIOD);
      end
    end
    queue_commands.push_back(record);
    if (show_late) begin
      $display("  copy %0d command %0d bank %0d pop %0d offset %0d", k, command, bank, record.pop.cycle_start,
               record.offset);
    end
  endtask

  task automatic wait_queue_idle(int k, output bit idle);
    idle = 0;
    for (int poll = 0; poll < 8 && !idle; poll++) begin
      spi_read(k, REG_QCMD);
      idle = !spi_result[k][0];
    end
  endtask

  // T1: with no requests, queue writes and reads reach each bank from the
  // pop - 1 to the pop + 5. The write puts a negative count, so no status bit
  // is set and the schedules stay idle. QDATA is overwritten before the read,
  // which must load it again.
  task automatic run_t1(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    int samples;
    int offsets;
    int first_offset;
    int wrong_data;
    int stuck;
    int missed;
    longint from;
    longint stop_time;
    name = "T1";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    fixed_spacing = int'(QUIET_SPACING);
    wait_marks(3);
    for (int k = 0; k < COPIES; k++) pops[k].delete();
    queue_commands.delete();
    wait_marks(2);
    from = $time;

    first_offset = -1;
    offsets = 7;
    samples = 8 * offsets * (long_form ? 3 : 1);
    wrong_data = 0;
    stuck = 0;
    for (int s = 0; s < samples; s++) begin
      int k;
      int bank;
      int offset;
      bit idle;
      logic [24:0] count;
      logic [10:0] address;
      k = s % COPIES;
      bank = s % 8;
      offset = first_offset + (s / 8) % offsets;
      count = 25'(-(1000 + 37 * s));
      address = queue_address(2 * bank + (s / 8) % 2, (5 * s) % OUTPUTS, s % CLASSES);

      spi_write(k, REG_QADDR, {5'd0, address});
      spi_write(k, REG_QDATA_LO, count[15:0]);
      spi_write(k, REG_QDATA_HI, {7'd0, count[24:16]});
      timed_queue_command(k, 2, bank, offset);
      wait_queue_idle(k, idle);
      if (!idle) stuck++;

      spi_write(k, REG_QDATA_LO, 16'h5A5A);
      spi_write(k, REG_QDATA_HI, 16'h00A5);
      timed_queue_command(k, 1, bank, offset);
      wait_queue_idle(k, idle);
      if (!idle) stuck++;
      spi_read(k, REG_QDATA_LO);
      queue_count[k][15:0] = spi_result[k];
      spi_read(k, REG_QDATA_HI);
      queue_count[k][24:16] = spi_result[k][8:0];
      if (queue_count[k] != count) begin
        if (wrong_data < 4) begin
          $display("  %s copy %0d bank %0d offset %0d: read %0d, wrote %0d", name, k, bank, offset,
                   queue_count[k], $signed(count));
        end
        wrong_data++;
      end
    end
    wait_marks(4);
    stop_time = $time - 100 * CLK_PERIOD;

    check({name, " data"}, wrong_data == 0 && stuck == 0,
          $sformatf("%0d queue writes read back, %0d wrong, %0d commands still busy after 8 polls", samples,
                    wrong_data, stuck));

    // every bank at every offset, for writes and for reads
    missed = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
        bit [2:0] seen;
        seen = '0;
        foreach (queue_commands[n]) begin
          if (queue_commands[n].bank == bank && queue_commands[n].offset == offset) begin
            seen[queue_commands[n].command] = 1'b1;
          end
        end
        if (seen[2:1] != 2'b11) missed++;
      end
    end
    check({name, " sweep"}, missed == 0,
          $sformatf("%0d queue commands, %0d of %0d bank and offset pairs lack a read or a write",
                    queue_commands.size(), missed, 8 * offsets));

    // the slot of each command, grouped by its cycle from the pop
    for (int offset = first_offset - 1; offset <= first_offset + offsets; offset++) begin
      int commands;
      int late;
      real latest;
      commands = 0;
      late = 0;
      latest = 0.0;
      foreach (queue_commands[n]) begin
        queue_command_t record;
        int index;
        real launch;
        record = queue_commands[n];
        if (record.offset != offset || !record.popped) continue;
        index = 0;
        launch = launch_offset(1'b0, record.copy, record.pop, GRANT_FIRST_CYCLE, index);
        commands++;
        if (launch < 0.0 || launch > real'(GRANT_FIRST_CYCLE) + 1.25) late++;
        if (launch > latest) latest = launch;
      end
      if (commands != 0) begin
        $display("  %s command at the pop %s %0d: %0d commands, %0d grant frames late, latest at the pop + %.1f", name,
                 offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, commands, late, latest);
      end
    end

    expect_slot_timing(name, 1'b0, from, stop_time);
    expect_slot_timing(name, 1'b1, from, stop_time);
    fixed_spacing = 0;
  endtask

  // T2: at full rate every slot carries sixteen requests for the two inputs
  // of one bank, sent in the request cycles before its mark, and the
  // victim's local schedule is wrong for that bank in three slots of four.
  // Its repairs then reach the same bank as the next slot's requests. An
  // increment that waits behind them past the snapshot is matched a slot
  // later, so after the drain every request must have been configured once
  // and every queue of the bank must read 0.
  task automatic run_t2(int bank, int slots, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    int forced;
    longint case_from;
    longint from;
    longint stop_time;
    request_t queues[$];
    name = $sformatf("T2.%0d", bank);
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    case_from = $time;
    for (int k = 0; k < COPIES; k++) pops[k].delete();

    for (int n = 0; n < 16 * (slots + 4); n++) begin
      request_t r;
      r.input_port = 4'(2 * bank + n % 2);
      r.output_port = 4'($urandom_range(0, OUTPUTS - 1));
      r.class_id = 3'($urandom_range(0, CLASSES - 1));
      pending.push_back(r);
    end
    requests_last = 1;
    wait_marks(2);
    from = $time;
    victim_start_latest = 0;

    // The two inputs of the bank swap outputs, or a lone match moves to the
    // other input, so undos and voted decrements all go to that bank.
    forced = 0;
    for (int slot = 0; slot < slots; slot++) begin
      logic [15:0] real_valid;
      logic [63:0] real_input;
      int matched [$];
      do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_done);
      if (slot % 4 == 3) continue;
      real_valid = `VICTIM_MATCH.loc_valid;
      real_input = `VICTIM_MATCH.loc_input;
      matched.delete();
      for (int j = 0; j < OUTPUTS; j++) begin
        if (real_valid[j] && real_input[4*j+1 +: 3] == 3'(bank)) matched.push_back(j);
      end
      if (matched.size() == 0) continue;
      forced_valid = real_valid;
      forced_input = real_input;
      forced_class = `VICTIM_MATCH.loc_class;
      if (matched.size() == 2) begin
        forced_input[4*matched[0] +: 4] = real_input[4*matched[1] +: 4];
        forced_input[4*matched[1] +: 4] = real_input[4*matched[0] +: 4];
      end else begin
        forced_input[4*matched[0] +: 4] = real_input[4*matched[0] +: 4] ^ 4'd1;
      end
      force `VICTIM_MATCH.loc_valid = forced_valid;
      force `VICTIM_MATCH.loc_input = forced_input;
      force `VICTIM_MATCH.loc_class = forced_class;
      wait_cycles(20);
      release `VICTIM_MATCH.loc_valid;
      release `VICTIM_MATCH.loc_input;
      release `VICTIM_MATCH.loc_class;
      forced++;
    end
    stop_time = $time - 80 * CLK_PERIOD;
    requests_last = 0;
    pending.delete();
    wait_marks(4);

    check({name, " injection"}, forced >= slots / 2,
          $sformatf("victim's local schedule wrong at inputs %0d and %0d in %0d of %0d slots", 2 * bank, 2 * bank + 1,
                    forced, slots));
    $display("  %s victim's loc_start at the latest %0d cycles after its pop", name, victim_start_latest);
    expect_slot_timing(name, 1'b0, from, stop_time);

    // No increment lost or counted twice. Two inputs take at most two cells
    // a slot, so the backlog of sixteen requests a slot takes several hundred
    // slots to drain.
    wait_drained(name, ok, 16 * slots);
    check({name, " cells"}, conservation_errors(0, case_from, name) == 0,
          "copy 0 configured every request exactly once");
    for (int input_port = 2 * bank; input_port < 2 * bank + 2; input_port++) begin
      for (int output_port = 0; output_port < OUTPUTS; output_port++) begin
        for (int class_id = 0; class_id < CLASSES; class_id++) begin
          queues.push_back(queue_of(input_port, output_port, class_id));
        end
      end
    end
    expect_queues_zero(name, queues);
  endtask

  // T3: queue commands that reach a bank in the cycles just before a pop,
  // while five requests for the two inputs of that bank come on the last five
  // request cycles of every slot, the last one with the mark, so that the
  // bank has an increment in the pop cycle. The commands go to class 3, which
  // the requests leave alone, and the write puts a negative count as in T1.
  task automatic run_t3(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    int samples;
    int offsets;
    int first_offset;
    int wrong_data;
    int stuck;
    longint from;
    longint stop_time;
    name = "T3";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    fixed_spacing = int'(QUIET_SPACING);
    slot_requests = 5;
    requests_last = 1;
    steady_pool.delete();
    for (int n = 0; n < 5; n++) steady_pool.push_back(queue_of(n % 2, $urandom_range(0, OUTPUTS - 1), n % 3));
    steady_on = 1;
    wait_marks(3);
    for (int k = 0; k < COPIES; k++) pops[k].delete();
    queue_commands.delete();
    wait_marks(2);
    from = $time;

    first_offset = -4;
    offsets = 4;
    samples = 8 * offsets * (long_form ? 3 : 1);
    wrong_data = 0;
    stuck = 0;
    for (int s = 0; s < samples; s++) begin
      int k;
      int bank;
      int offset;
      bit idle;
      logic [24:0] count;
      logic [10:0] address;
      k = s % COPIES;
      bank = s % 8;
      offset = first_offset + (s / 8) % offsets;
      count = 25'(-(2000 + 41 * s));
      address = queue_address(2 * bank + (s / 8) % 2, (3 * s) % OUTPUTS, 3);

      // the requests follow the bank of the command
      steady_pool.delete();
      for (int n = 0; n < 5; n++) begin
        steady_pool.push_back(queue_of(2 * bank + n % 2, $urandom_range(0, OUTPUTS - 1), $urandom_range(0, 2)));
      end

      spi_write(k, REG_QADDR, {5'd0, address});
      spi_write(k, REG_QDATA_LO, count[15:0]);
      spi_write(k, REG_QDATA_HI, {7'd0, count[24:16]});
      timed_queue_command(k, 2, bank, offset);
      wait_queue_idle(k, idle);
      if (!idle) stuck++;

      spi_write(k, REG_QDATA_LO, 16'h5A5A);
      spi_write(k, REG_QDATA_HI, 16'h00A5);
      timed_queue_command(k, 1, bank, offset);
      wait_queue_idle(k, idle);
      if (!idle) stuck++;
      spi_read(k, REG_QDATA_LO);
      queue_count[k][15:0] = spi_result[k];
      spi_read(k, REG_QDATA_HI);
      queue_count[k][24:16] = spi_result[k][8:0];
      if (queue_count[k] != count) begin
        if (wrong_data < 4) begin
          $display("  %s copy %0d bank %0d offset %0d: read %0d, wrote %0d", name, k, bank, offset,
                   queue_count[k], $signed(count));
        end
        wrong_data++;
      end
    end
    wait_marks(4);
    stop_time = $time - 100 * CLK_PERIOD;
    steady_on = 0;
    pending.delete();
    requests_last = 0;
    slot_requests = 16;

    check({name, " data"}, wrong_data == 0 && stuck == 0,
          $sformatf("%0d queue writes read back, %0d wrong, %0d commands still busy after 8 polls", samples,
                    wrong_data, stuck));

    for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
      int commands;
      int late;
      real latest;
      commands = 0;
      late = 0;
      latest = 0.0;
      foreach (queue_commands[n]) begin
        queue_command_t record;
        int index;
        real launch;
        record = queue_commands[n];
        if (record.offset != offset || !record.popped) continue;
        index = 0;
        launch = launch_offset(1'b0, record.copy, record.pop, GRANT_FIRST_CYCLE, index);
        commands++;
        if (launch < 0.0 || launch > real'(GRANT_FIRST_CYCLE) + 1.25) late++;
        if (launch > latest) latest = launch;
      end
      $display("  %s command at the pop - %0d: %0d commands, %0d grant frames late, latest at the pop + %.1f", name,
               -offset, commands, late, latest);
    end

    expect_slot_timing(name, 1'b0, from, stop_time);
    expect_slot_timing(name, 1'b1, from, stop_time);
    fixed_spacing = 0;
  endtask
