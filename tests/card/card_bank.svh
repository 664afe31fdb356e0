// Counter bank work near a mark's pop against the slot's requests, included in card_tb

  // Shadow counts
  // Every copy's bank ports are read in the middle of each cycle. The shadow
  // count of a queue takes every increment and every operation that the bank
  // took (op_valid with op_full low), and the port view of the status matrix
  // takes every status update. At each loc_start the shadow holds the
  // increments up to the pop and the operations taken before loc_start.
  localparam int COUNT_TOP = 2 ** 24 - 1;
  localparam int COUNT_BOTTOM = -(2 ** 24);
  localparam int OP_DECREMENT = 0;
  localparam int OP_UNDO = 1;
  localparam int OP_FLOOR = 2;
  localparam int OP_READ = 3;
  localparam int OP_WRITE = 4;
  // a buffered increment issues within this many cycles at legal rates
  localparam int INC_WAIT_CYCLES = 24;
  localparam int VOTE_CYCLE = 54;

  typedef struct {
    int copy;
    int bank;
    longint pop;
    int address;
    int count;
    bit seen;
  } snapshot_difference_t;

  typedef struct {
    int copy;
    int bank;
    int kind;
    int address;
    longint cycle_start;
  } bank_operation_t;

  bit snapshot_watch = 0;
  bit operation_log = 0;
  snapshot_difference_t snapshot_differences[$];
  bank_operation_t operations_taken[$];
  bank_operation_t operations_handed[$];
  int snapshot_checks [COPIES];
  int snapshot_unsure [COPIES];
  int snapshot_probe_errors [COPIES];

  function automatic string queue_name(int bank, int address);
    return $sformatf("(%0d, %0d, %0d)", 2 * bank + address[7], address[6:3], address[2:0]);
  endfunction

  for (genvar k = 0; k < COPIES; k++) begin : g_shadow
    for (genvar b = 0; b < 8; b++) begin : g_bank
      int count [256];
      int late [256];
      bit status [256];
      bit unsure [256];
      bit seen_at_start [256];
      longint recent [256][$];
      longint cycle = 0;
      bit slot_open = 0;
      bit probe_due = 0;
      longint pop_start = 0;

      always @(negedge clk[k]) begin
        int address;
        cycle++;
        if (!rst_n[k] || !`COPY_BANK(k, b).ready) begin
          for (int a = 0; a < 256; a++) begin
            count[a] = 0;
            late[a] = 0;
            status[a] = 0;
            unsure[a] = 0;
            recent[a].delete();
          end
          slot_open = 0;
          probe_due = 0;
        end else begin

          // the matcher registers its inputs, so the snapshot loads a cycle later
          if (probe_due) begin
            for (int a = 0; a < 256; a++) begin
              if (a % 8 >= CLASSES) continue;
              if (`COPY_STATUS(k).status_next[2 * b + a / 128][(a / 8) % 16][a % 8] != seen_at_start[a]) begin
                snapshot_probe_errors[k]++;
              end
            end
            probe_due = 0;
          end

          if (`COPY_BANK(k, b).st_valid) status[`COPY_BANK(k, b).st_addr] = `COPY_BANK(k, b).st_set;

          // snapshot against every request up to the pop
          if (`COPY_CORE(k).loc_start && slot_open) begin
            for (int a = 0; a < 256; a++) seen_at_start[a] = status[a];
            probe_due = 1;
            if (snapshot_watch) begin
              if (b == 0) snapshot_checks[k]++;
              for (int a = 0; a < 256; a++) begin
                bit expected;
                if (a % 8 >= CLASSES) continue;
                expected = count[a] - late[a] > 0;
                if (unsure[a] || expected != (count[a] > 0)) continue;
                if (status[a] != expected) begin
                  snapshot_difference_t d;
                  d.copy = k;
                  d.bank = b;
                  d.pop = pop_start;
                  d.address = a;
                  d.count = count[a] - late[a];
                  d.seen = status[a];
                  snapshot_differences.push_back(d);
                end
              end
            end
            slot_open = 0;
          end

          // operations go ahead of increments of the same cycle
          if (`COPY_BANK(k, b).op_valid && !`COPY_BANK(k, b).op_full) begin
            int kind;
            kind = int'(`COPY_BANK(k, b).op_kind);
            address = int'(`COPY_BANK(k, b).op_addr);
            case (kind)
              OP_DECREMENT: if (count[address] > COUNT_BOTTOM) count[address]--;
              OP_UNDO: if (count[address] < COUNT_TOP) count[address]++;
              OP_FLOOR: begin
                // Increments still in the buffer reach the count after the
                // operation, so the outcome is open where they decide it.
                int waiting;
                while (recent[address].size() != 0 && recent[address][0] < cycle - INC_WAIT_CYCLES) begin
                  void'(recent[address].pop_front());
                end
                waiting = recent[address].size();
                if (count[address] > 0 && count[address] - waiting <= 0) begin
                  if (!unsure[address]) snapshot_unsure[k]++;
                  unsure[address] = 1;
                end
                if (count[address] > 0) count[address]--;
              end
              OP_WRITE: count[address] = int'($signed(`COPY_BANK(k, b).op_data));
              default: ;
            endcase
            if (operation_log) begin
              bank_operation_t o;
              o.copy = k;
              o.bank = b;
              o.kind = kind;
              o.address = address;
              o.cycle_start = $time - CLK_HALF;
              operations_taken.push_back(o);
            end
          end

          // the voter's handover into the queue in front of the bank
          if (operation_log && `COPY_CORE(k).voter_op_valid[b] && !`COPY_CORE(k).op_full[b]) begin
            bank_operation_t o;
            o.copy = k;
            o.bank = b;
            o.kind = int'(`COPY_CORE(k).voter_op_kind[3 * b +: 3]);
            o.address = int'(`COPY_CORE(k).voter_op_addr[8 * b +: 8]);
            o.cycle_start = $time - CLK_HALF;
            operations_handed.push_back(o);
          end

          if (`COPY_BANK(k, b).inc_valid) begin
            address = int'(`COPY_BANK(k, b).inc_addr);
            if (count[address] < COUNT_TOP) count[address]++;
            recent[address].push_back(cycle);
            if (slot_open) late[address]++;
          end

          if (`COPY_CORE(k).rx_valid && `COPY_CORE(k).rx_mark && !`COPY_CORE(k).rx_overrun) begin
            for (int a = 0; a < 256; a++) late[a] = 0;
            slot_open = 1;
            pop_start = $time - CLK_HALF;
          end
        end
      end
    end
  end

  // The grant frame of the slot that pops at p on copy k, picked as in
  // launch_offset, and its launch in cycles from the pop, or -1
  function automatic real grant_frame_of(int k, pop_t p, output frame_t frame);
    real best;
    best = -1.0;
    frame.word = '0;
    frame.start = 0;
    frame.crc_ok = 0;
    for (int n = 0; n < frame_total(1'b0, k); n++) begin
      frame_t f;
      real offset;
      f = frame_at(1'b0, k, n);
      if (f.start < p.cycle_start + longint'(GRANT_FIRST_CYCLE - 12) * CLK_PERIOD) continue;
      offset = real'(f.start - CLK_HALF - p.cycle_start) / real'(CLK_PERIOD);
      if (offset > real'(GRANT_FIRST_CYCLE + 14)) break;
      if (best < 0.0 || distance(offset, GRANT_FIRST_CYCLE) < distance(best, GRANT_FIRST_CYCLE)) begin
        best = offset;
        frame = f;
      end
    end
    return best;
  endfunction

  function automatic string entry_of(frame_t frame, int output_port);
    if (!frame.word[5 * output_port + 4]) return "idle";
    return $sformatf("input %0d", frame.word[5 * output_port +: 4]);
  endfunction

  function automatic string pop_offset(int offset);
    if (offset == 99) return "never";
    return $sformatf("at the pop %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic bit launch_legal(real launch);
    return launch >= real'(GRANT_FIRST_CYCLE) - 0.25 && launch <= real'(GRANT_FIRST_CYCLE) + 1.25;
  endfunction

  function automatic pop_t find_pop_at(int k, longint cycle_start);
    pop_t p;
    p.cycle_start = cycle_start;
    p.mark = -1;
    foreach (pops[k][n]) begin
      if (pops[k][n].cycle_start == cycle_start) return pops[k][n];
    end
    return p;
  endfunction

  function automatic bit find_pop(int k, longint mark, output pop_t p);
    foreach (pops[k][n]) begin
      if (pops[k][n].mark == mark) begin
        p = pops[k][n];
        return 1;
      end
    end
    return 0;
  endfunction

  // Cycles from the pop to the first operation of a kind that copy k's bank
  // took after a point of the log, or 99
  function automatic int taken_offset(int k, int bank, int first_kind, int last_kind, int from_entry, pop_t p);
    for (int n = from_entry; n < operations_taken.size(); n++) begin
      bank_operation_t o;
      o = operations_taken[n];
      if (o.copy == k && o.bank == bank && o.kind >= first_kind && o.kind <= last_kind) begin
        return int'((o.cycle_start - p.cycle_start) / CLK_PERIOD);
      end
    end
    return 99;
  endfunction

  // T4: a queue command that the bank takes around a pop, while the slot's
  // one request for that bank comes with the mark. Every copy's grant frame
  // of the slot must connect the request, 16 or 17 cycles after the pop.
  task automatic run_t4(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    longint case_from;
    name = "T4";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    case_from = $time;
    fixed_spacing = int'(QUIET_SPACING);
    slot_requests = 1;
    requests_last = 1;
    operation_log = 1;
    for (int bank = 0; bank < 8; bank++) begin
      if (long_form || bank == 5 || bank == 2) begin
        run_t4_bank(bank, 2 * bank + (bank % 2 == 1 ? 0 : 1), (4 + bank) % OUTPUTS, long_form, case_from);
      end
    end
    operation_log = 0;
    operations_taken.delete();
    requests_last = 0;
    slot_requests = 16;
    fixed_spacing = 0;
  endtask

  task automatic run_t4_bank(int bank, int input_port, int output_port, bit long_form, longint case_from);
    string name;
    bit ok;
    int first_offset;
    int offsets;
    int rounds;
    longint from;
    longint stop_time;
    request_t queues[$];
    name = $sformatf("T4.%0d", bank);
    steady_pool.delete();
    steady_pool.push_back(queue_of(input_port, output_port, 0));
    steady_on = 1;
    wait_marks(3);
    for (int k = 0; k < COPIES; k++) pops[k].delete();
    operations_taken.delete();
    wait_marks(2);
    from = $time;

    // The offset counts from the pop to clk edge 4 after the command's last
    // spi_sck edge, as in T1. The bank takes the command up to the pop - 1.
    first_offset = -4;
    offsets = 6;
    rounds = long_form ? 3 : 1;
    for (int command = 1; command <= 2; command++) begin
      string variant;
      int idle_output;
      int outside;
      int commands;
      logic [10:0] address;
      variant = {name, command == 1 ? string'(".read") : string'(".write")};
      if (command == 1) begin
        address = queue_address(input_port, output_port, 0);
      end else begin
        address = queue_address(input_port ^ 1, output_port, 3);
      end
      idle_output = 0;
      outside = 0;
      commands = 0;
      for (int round = 0; round < rounds; round++) begin
        for (int offset = first_offset; offset < first_offset + offsets; offset++) begin
          int k;
          int entry;
          int taken;
          bit idle;
          queue_command_t record;
          k = (offset - first_offset + command + round) % COPIES;
          spi_write(k, REG_QADDR, {5'd0, address});
          if (command == 2) begin
            spi_write(k, REG_QDATA_LO, 16'd0);
            spi_write(k, REG_QDATA_HI, 16'd0);
          end
          entry = operations_taken.size();
          timed_queue_command(k, command, bank, offset);
          wait_queue_idle(k, idle);
          wait_marks(1);
          record = queue_commands[queue_commands.size() - 1];
          if (!record.popped || !idle) begin
            check({variant, " command"}, 0, $sformatf("copy %0d offset %0d: %s", k, offset,
                                                      idle ? "its mark never popped" : "still busy after 8 polls"));
            continue;
          end
          taken = taken_offset(k, bank, OP_READ, OP_WRITE, entry, record.pop);
          commands++;

          // every copy's grant frame of the command's slot
          for (int c = 0; c < COPIES; c++) begin
            pop_t p;
            frame_t f;
            real launch;
            if (!find_pop(c, record.pop.mark, p)) begin
              $display("  %s command to copy %0d taken %s: copy %0d never popped the mark", variant, k,
                       pop_offset(taken), c);
              idle_output++;
              continue;
            end
            launch = grant_frame_of(c, p, f);
            if (launch < 0.0 || !f.word[5 * output_port + 4] || f.word[5 * output_port +: 4] != 4'(input_port)) begin
              $display("  %s command to copy %0d taken %s: copy %0d's grant frame of the slot %s", variant,
                       k, pop_offset(taken), c, launch < 0.0 ? "is missing" :
                       !f.word[5 * output_port + 4] ? $sformatf("leaves output %0d idle", output_port) :
                       $sformatf("connects input %0d at output %0d", f.word[5 * output_port +: 4], output_port));
              idle_output++;
            end
            if (launch >= 0.0 && !launch_legal(launch)) begin
              $display("  %s command to copy %0d taken %s: copy %0d's grant frame at the pop + %.2f",
                       variant, k, pop_offset(taken), c, launch);
              outside++;
            end
          end
          if (show_late) $display("  %s command to copy %0d offset %0d taken %s", variant, k, offset, pop_offset(taken));
        end
      end
      check({variant, " frames"}, idle_output == 0 && outside == 0 && commands == offsets * rounds,
            $sformatf("%0d of %0d commands around a pop, %0d grant frames of their slots without (%0d, %0d) and %0d outside the pop + 16 or 17",
                      commands, offsets * rounds, idle_output, input_port, output_port, outside));
    end

    steady_on = 0;
    wait_marks(4);
    stop_time = $time - 100 * CLK_PERIOD;
    expect_slot_timing(name, 1'b0, from, stop_time);
    wait_drained(name, ok);
    check({name, " cells"}, conservation_errors(0, case_from, name) == 0 && conservation_errors(1, case_from, name) == 0
          && conservation_errors(2, case_from, name) == 0, "every copy configured every request exactly once");
    queues.push_back(queue_of(input_port, output_port, 0));
    queues.push_back(queue_of(input_port ^ 1, output_port, 3));
    expect_queues_zero(name, queues);
  endtask

  // T5: the snapshot of every slot against the requests up to its pop, while
  // a single faulty copy takes repairs for the bank that carries the slot's
  // requests. Copy 1's local schedule is swapped at the bank's two inputs in
  // three slots of four, as in T2.
  task automatic run_t5_all(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    run_t5("T5.7", 7, 1'b1, long_form ? 400 : 120, phase, release_delay);
    for (int bank = 0; bank < 8; bank++) begin
      if (long_form || bank == 1 || bank == 6) begin
        run_t5($sformatf("T5.t2.%0d", bank), bank, 1'b0, long_form ? 400 : 120, phase, release_delay);
      end
    end
  endtask

  task automatic run_t5(string name, int bank, bit case_traffic, int slots, longint phase [COPIES],
                        longint release_delay [COPIES]);
    bit ok;
    int forced;
    int shown;
    longint from;
    longint stop_time;
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    for (int k = 0; k < COPIES; k++) pops[k].delete();

    // Case traffic: fourteen requests of the lower classes, then one of the
    // top class for each input, the last one with the mark. The top-class
    // cells find their queues empty and are matched in their own slot, so a
    // late increment shows in the snapshot. T2 traffic is T2's.
    if (case_traffic) begin
      spacing_pattern = '{24, 23};
      pattern_index = 0;
    end
    for (int slot = 0; slot < slots + 4; slot++) begin
      int top_output;
      for (int n = 0; n < 16; n++) begin
        request_t r;
        r.input_port = 4'(2 * bank + n % 2);
        r.output_port = 4'($urandom_range(0, OUTPUTS - 1));
        r.class_id = 3'($urandom_range(0, CLASSES - (case_traffic ? 2 : 1)));
        if (case_traffic && n >= 14) begin
          top_output = (5 * slot + 8 * (n % 2)) % OUTPUTS;
          r.output_port = 4'(top_output);
          r.class_id = 3'(CLASSES - 1);
        end
        pending.push_back(r);
      end
    end
    requests_last = 1;
    wait_marks(2);
    from = $time;
    victim_start_latest = 0;
    for (int k = 0; k < COPIES; k++) begin
      snapshot_checks[k] = 0;
      snapshot_unsure[k] = 0;
      snapshot_probe_errors[k] = 0;
    end
    snapshot_differences.delete();
    snapshot_watch = 1;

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
    wait_marks(1);
    snapshot_watch = 0;
    stop_time = $time - 80 * CLK_PERIOD;
    requests_last = 0;
    pending.delete();
    spacing_pattern.delete();
    wait_marks(4);

    check({name, " injection"}, forced >= slots / 2,
          $sformatf("victim's local schedule wrong at inputs %0d and %0d in %0d of %0d slots", 2 * bank, 2 * bank + 1,
                    forced, slots));
    $display("  %s victim's loc_start at the latest %0d cycles after its pop", name, victim_start_latest);

    // the first few differing queues of each copy, by slot
    for (int k = 0; k < COPIES; k++) begin
      longint last_pop;
      pop_t slot_pop;
      int differing_slots;
      int missing;
      int extra;
      last_pop = -1;
      differing_slots = 0;
      missing = 0;
      extra = 0;
      shown = 0;
      foreach (snapshot_differences[n]) begin
        snapshot_difference_t d;
        d = snapshot_differences[n];
        if (d.copy != k) continue;
        if (d.seen) extra++;
        else missing++;
        if (d.pop != last_pop) begin
          differing_slots++;
          last_pop = d.pop;
          shown = 0;
          if (differing_slots <= 3) begin
            frame_t f;
            real launch;
            slot_pop = find_pop_at(k, d.pop);
            launch = grant_frame_of(k, slot_pop, f);
            $display("  %s copy %0d slot popped at %0d ps, grant frame at the pop + %.2f:", name, k, d.pop, launch);
          end
        end
        if (differing_slots <= 3 && shown < 4) begin
          string entries;
          entries = "";
          for (int c = 0; c < COPIES; c++) begin
            pop_t p;
            frame_t f;
            if (find_pop(c, slot_pop.mark, p)) begin
              void'(grant_frame_of(c, p, f));
              entries = {entries, $sformatf(", copy %0d %s", c, entry_of(f, d.address / 8 % 16))};
            end
          end
          $display("    queue %s: count %0d with every request up to the pop, status bit %0d at loc_start; output %0d in the grant frames:%s",
                   queue_name(d.bank, d.address), d.count, d.seen, d.address / 8 % 16, entries.substr(1, entries.len() - 1));
          shown++;
        end
      end
      check({name, " snapshot"}, differing_slots == 0 && snapshot_checks[k] > 0,
            $sformatf("copy %0d: %0d of %0d snapshots differ from the counts with every request of the slot (%0d queues with a request left out, %0d with a cell that is not there), %0d queues left out after an open floor decrement, %0d status matrix reads apart from the port view",
                      k, differing_slots, snapshot_checks[k], missing, extra, snapshot_unsure[k],
                      snapshot_probe_errors[k]));
    end

    expect_slot_timing(name, 1'b0, from, stop_time);
  endtask

  // T6: six operations of one vote for one bank, with no request for that
  // bank in the slot. Copies 0 and 2 send one vector that names each of the
  // bank's two inputs at two outputs, and copy 1's own names each at another
  // output, so copy 1 takes two undos and four voted decrements for the bank.
  // latest rise of each grant clock, which launches the frames
  longint grant_rise [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : g_grant_rise
    always @(posedge gnt_clk[k]) grant_rise[k] = $time;
  end

  // whether copy k's grant clock rises at the pop + 16, where a frame has no
  // spare cycle
  function automatic bit rises_at_first_cycle(int k, pop_t p);
    longint cycles;
    cycles = (grant_rise[k] - p.cycle_start + CLK_HALF) / CLK_PERIOD;
    return (cycles - GRANT_FIRST_CYCLE) % 2 == 0;
  endfunction

  logic [15:0] case_valid [COPIES];
  logic [63:0] case_input [COPIES];
  logic [47:0] case_class [COPIES];

  `define T6_FORCE(k) \
    begin \
      do @(negedge clk[k]); while (!`COPY_MATCH(k).loc_done); \
      force `COPY_MATCH(k).loc_valid = case_valid[k]; \
      force `COPY_MATCH(k).loc_input = case_input[k]; \
      force `COPY_MATCH(k).loc_class = case_class[k]; \
      wait_cycles(20); \
      release `COPY_MATCH(k).loc_valid; \
      release `COPY_MATCH(k).loc_input; \
      release `COPY_MATCH(k).loc_class; \
    end

  task automatic run_t6(bit long_form, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    name = "T6";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    fixed_spacing = 23;
    operation_log = 1;
    wait_marks(2);
    for (int bank = 0; bank < 8; bank++) begin
      if (long_form || bank == 1 || bank == 4 || bank == 7) run_t6_bank(bank);
    end
    operation_log = 0;
    operations_taken.delete();
    fixed_spacing = 0;
  endtask

  task automatic run_t6_bank(int bank);
    string name;
    int peer_outputs [4];
    int own_outputs [2];
    int undos;
    int decrements;
    int last_taken;
    int last_handed;
    bit reproduced;
    bit no_spare;
    longint case_from;
    longint from;
    longint stop_time;
    name = $sformatf("T6.%0d", bank);
    peer_outputs = '{1, 6, 10, 13};
    own_outputs = '{3, 11};
    for (int k = 0; k < COPIES; k++) begin
      case_valid[k] = '0;
      case_input[k] = '0;
      case_class[k] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < COPIES; k += 2) begin
        case_valid[k][peer_outputs[m]] = 1'b1;
        case_input[k][4 * peer_outputs[m] +: 4] = 4'(2 * bank + m / 2);
      end
    end
    for (int m = 0; m < 2; m++) begin
      case_valid[1][own_outputs[m]] = 1'b1;
      case_input[1][4 * own_outputs[m] +: 4] = 4'(2 * bank + m);
    end

    // Pops of marks 23 request cycles apart come 31 or 32 cycles apart, so
    // vote n falls 9 or 10 cycles before pop n+2. The case needs 9, which puts
    // the last operation at that pop, and a grant clock that rises at that
    // pop + 16, where the frame has no spare cycle. The slot is tried again
    // until both hold.
    case_from = $time;
    reproduced = 0;
    undos = 0;
    decrements = 0;
    last_taken = 99;
    last_handed = 99;
    no_spare = 0;
    for (int attempt = 0; attempt < 12 && !reproduced; attempt++) begin
      pop_t vote_pop;
      pop_t later_pop;
      int found;

      // four cells for each of the peers' pairs, so that copy 1's repair
      // finds a class for every voted decrement, all in slot n
      for (int n = 0; n < 16; n++) pending.push_back(queue_of(2 * bank + (n % 4) / 2, peer_outputs[n % 4], 0));
      wait_sent();
      from = $time;
      operations_taken.delete();
      operations_handed.delete();
      fork
        `T6_FORCE(0)
        `T6_FORCE(1)
        `T6_FORCE(2)
      join
      wait_marks(2);
      stop_time = $time;
      wait_marks(3);

      // copy 1's operations for the bank from the vote of slot n
      found = 0;
      foreach (pops[VICTIM][n]) begin
        if (pops[VICTIM][n].cycle_start < from) continue;
        if (found == 0) vote_pop = pops[VICTIM][n];
        if (found == 2) later_pop = pops[VICTIM][n];
        found++;
      end
      // The voter hands them to the queue in front of the bank, and the bank
      // takes each in a cycle of its own choosing, so the case is timed by
      // the handover.
      undos = 0;
      decrements = 0;
      last_taken = 99;
      last_handed = 99;
      if (found >= 3) begin
        foreach (operations_handed[n]) begin
          bank_operation_t o;
          longint after_vote;
          o = operations_handed[n];
          if (o.copy != VICTIM || o.bank != bank) continue;
          after_vote = (o.cycle_start - vote_pop.cycle_start) / CLK_PERIOD - VOTE_CYCLE;
          if (after_vote < 0 || after_vote > 16) continue;
          if (o.kind == OP_UNDO) undos++;
          if (o.kind == OP_DECREMENT || o.kind == OP_FLOOR) decrements++;
          last_handed = int'((o.cycle_start - later_pop.cycle_start) / CLK_PERIOD);
        end
        foreach (operations_taken[n]) begin
          bank_operation_t o;
          longint after_vote;
          o = operations_taken[n];
          if (o.copy != VICTIM || o.bank != bank) continue;
          after_vote = (o.cycle_start - vote_pop.cycle_start) / CLK_PERIOD - VOTE_CYCLE;
          if (after_vote < 0 || after_vote > 24) continue;
          last_taken = int'((o.cycle_start - later_pop.cycle_start) / CLK_PERIOD);
        end
        no_spare = rises_at_first_cycle(VICTIM, later_pop);
        $display("  %s attempt %0d: copy 1's vote of slot n %0d cycles before pop n+2, %0d undos and %0d decrements for the bank, the last handed over %s and taken by the bank %s of mark n+2, grant clock rising at that pop + %0d",
                 name, attempt, (later_pop.cycle_start - vote_pop.cycle_start) / CLK_PERIOD - VOTE_CYCLE, undos,
                 decrements, pop_offset(last_handed), pop_offset(last_taken),
                 no_spare ? GRANT_FIRST_CYCLE : GRANT_FIRST_CYCLE + 1);
      end
      reproduced = undos == 2 && decrements == 4 && last_handed == 0 && no_spare;

      // the cells left drain before the next try
      wait_marks(10);
    end
    check({name, " injection"}, reproduced,
          $sformatf("copy 1 was handed %0d undos and %0d decrements for bank %0d from vote n, the last %s of mark n+2 (taken %s), grant clock rising at that pop + %0d",
                    undos, decrements, bank, pop_offset(last_handed), pop_offset(last_taken),
                    no_spare ? GRANT_FIRST_CYCLE : GRANT_FIRST_CYCLE + 1));

    // late frames by copy, then the check over every try
    for (int k = 0; k < COPIES; k++) begin
      foreach (pops[k][n]) begin
        frame_t f;
        real launch;
        if (pops[k][n].cycle_start < case_from || pops[k][n].cycle_start > stop_time) continue;
        launch = grant_frame_of(k, pops[k][n], f);
        if (!launch_legal(launch)) begin
          $display("  %s copy %0d slot popped at %0d ps: grant frame at the pop + %.2f", name, k, pops[k][n].cycle_start,
                   launch);
        end
      end
    end
    expect_slot_timing(name, 1'b0, case_from, stop_time);
  endtask
