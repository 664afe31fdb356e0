// Three Katun-SCH copies wired as on the fabric card
`timescale 1ps/1ps

module card_tb;
  import card_pkg::*;

  // Copy 1 takes every fault injection, so copies 0 and 2 stay the majority.
  localparam int VICTIM = 1;
  localparam longint MATCH_WINDOW = 6 * CLK_PERIOD;
  // A wrong schedule at one output differs in that slot alone while the queues
  // it touches hold two cells or more. A flipped pointer has no bound in slots.
  localparam int AGREE_BOUND = 1;
  localparam real LATENCY_LIMIT = 64.0;

  // Internal names reached by the fault injections. These are the only RTL
  // names that the card test uses, so a rename inside the chip is fixed here.
  `define VICTIM_CORE g_copy[1].u_chip.u_core
  `define VICTIM_MATCH g_copy[1].u_chip.u_core.u_match
  `define VICTIM_GRANT_POINTER g_copy[1].u_chip.u_core.u_match.u_pointers.grant_pointer[POINTER_OUTPUT][POINTER_CLASS]
  `define VICTIM_POINTERS g_copy[1].u_chip.u_core.u_match.u_pointers
  `define MAJORITY_POINTERS g_copy[0].u_chip.u_core.u_match.u_pointers
  `define VICTIM_STATUS g_copy[1].u_chip.u_core.u_match.u_status.g_bank[PHANTOM_INPUT / 2].rows[PHANTOM_INPUT % 2][PHANTOM_OUTPUT][PHANTOM_CLASS]
  `define VICTIM_CLK clk[1]
  `define SLOT_CORE g_copy[0].u_chip.u_core
  `define COPY_CORE(k) g_copy[k].u_chip.u_core
  `define OP_QUEUE_FILL(k, b) g_copy[k].u_chip.u_core.g_op[b].u_op_queue.count
  `define COPY_BANK(k, b) g_copy[k].u_chip.u_core.g_bank[b].u_bank
  `define COPY_MATCH(k) g_copy[k].u_chip.u_core.u_match
  `define COPY_STATUS(k) g_copy[k].u_chip.u_core.u_match.u_status

  // the pointer flipped in R4 and the empty queue given a status bit in R5
  localparam int POINTER_OUTPUT = 3;
  localparam int POINTER_CLASS = 1;
  localparam int PHANTOM_INPUT = 5;
  localparam int PHANTOM_OUTPUT = 6;
  localparam int PHANTOM_CLASS = 2;

  // clocks
  logic clk [COPIES];
  longint clk_phase [COPIES];
  logic req_clk = 1'b0;

  for (genvar k = 0; k < COPIES; k++) begin : g_clock
    initial begin
      clk[k] = 1'b0;
      clk_phase[k] = 0;
      forever begin
        longint now;
        longint next_rise;
        now = $time;
        next_rise = ((now + CLK_HALF - clk_phase[k] + CLK_PERIOD - 1) / CLK_PERIOD) * CLK_PERIOD + clk_phase[k];
        #(next_rise - now);
        clk[k] = 1'b1;
        #(CLK_HALF);
        clk[k] = 1'b0;
      end
    end
  end

  // request clock edges fall on no core edge of a zero-phase copy
  initial begin
    #(1234);
    forever begin
      req_clk = 1'b1;
      #(REQ_PERIOD / 2);
      req_clk = 1'b0;
      #(REQ_PERIOD / 2);
    end
  end

  // chip pins
  logic rst_n [COPIES];
  logic [11:0] req_data = '0;
  logic req_valid = 1'b0;
  logic req_mark = 1'b0;
  // one copy's request wires can carry bad parity while the others' stay good
  int parity_faults [COPIES] = '{0, 0, 0};
  bit bad_parity [COPIES] = '{0, 0, 0};
  logic spi_sck [COPIES];
  logic spi_csn [COPIES];
  logic spi_mosi [COPIES];
  logic spi_miso [COPIES];
  logic alarm [COPIES];
  logic pa_clk [COPIES];
  logic [5:0] pa_data [COPIES];
  logic pa_frame [COPIES];
  logic pb_clk [COPIES];
  logic [5:0] pb_data [COPIES];
  logic pb_frame [COPIES];
  logic gnt_clk [COPIES];
  logic [5:0] gnt_data [COPIES];
  logic gnt_frame [COPIES];
  logic cfg_clk [COPIES];
  logic [5:0] cfg_data [COPIES];
  logic cfg_frame [COPIES];

  // The pad models are inout, so the outputs land on plain nets first.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    wire spi_miso_pin;
    wire alarm_pin;
    wire gnt_clk_pin;
    wire [5:0] gnt_data_pin;
    wire gnt_frame_pin;
    wire cfg_clk_pin;
    wire [5:0] cfg_data_pin;
    wire cfg_frame_pin;
    wire [11:0] req_data_pin = req_data ^ {11'd0, bad_parity[k]};

    assign spi_miso[k] = spi_miso_pin;
    assign alarm[k] = alarm_pin;
    assign gnt_clk[k] = gnt_clk_pin;
    assign gnt_data[k] = gnt_data_pin;
    assign gnt_frame[k] = gnt_frame_pin;
    assign cfg_clk[k] = cfg_clk_pin;
    assign cfg_data[k] = cfg_data_pin;
    assign cfg_frame[k] = cfg_frame_pin;

    katun_chip u_chip (
      .clk(clk[k]),
      .req_clk(req_clk),
      .req_data(req_data_pin),
      .req_valid(req_valid),
      .req_mark(req_mark),
      .pa_clk(pa_clk[k]),
      .pa_data(pa_data[k]),
      .pa_frame(pa_frame[k]),
      .spi_sck(spi_sck[k]),
      .spi_csn(spi_csn[k]),
      .spi_mosi(spi_mosi[k]),
      .spi_miso(spi_miso_pin),
      .rst_n(rst_n[k]),
      .alarm(alarm_pin),
      .pb_clk(pb_clk[k]),
      .pb_data(pb_data[k]),
      .pb_frame(pb_frame[k]),
      .gnt_clk(gnt_clk_pin),
      .gnt_data(gnt_data_pin),
      .gnt_frame(gnt_frame_pin),
      .cfg_clk(cfg_clk_pin),
      .cfg_data(cfg_data_pin),
      .cfg_frame(cfg_frame_pin),
      .test_mode(1'b0),
      .scan_en(1'b0)
    );

    wire loc_done_in_local = u_chip.u_core.u_voter.loc_done && u_chip.u_core.u_voter.phase_local;
    always @(posedge clk[k]) begin
      if (loc_done_in_local) local_phase_loc_done[k]++;
    end

    frame_monitor #(.NAME($sformatf("gnt%0d", k))) u_gnt_monitor (
      .bus_clk(gnt_clk[k]),
      .bus_data(gnt_data[k]),
      .bus_frame(gnt_frame[k])
    );

    frame_monitor #(.NAME($sformatf("cfg%0d", k))) u_cfg_monitor (
      .bus_clk(cfg_clk[k]),
      .bus_data(cfg_data[k]),
      .bus_frame(cfg_frame[k])
    );
  end

  // card wiring of the grant buses
  board_link #(.DELAY(950)) u_link_0_1 (
    .src_clk(gnt_clk[0]), .src_data(gnt_data[0]), .src_frame(gnt_frame[0]),
    .dst_clk(pa_clk[1]), .dst_data(pa_data[1]), .dst_frame(pa_frame[1])
  );
  board_link #(.DELAY(1050)) u_link_0_2 (
    .src_clk(gnt_clk[0]), .src_data(gnt_data[0]), .src_frame(gnt_frame[0]),
    .dst_clk(pa_clk[2]), .dst_data(pa_data[2]), .dst_frame(pa_frame[2])
  );
  board_link #(.DELAY(1000)) u_link_1_0 (
    .src_clk(gnt_clk[1]), .src_data(gnt_data[1]), .src_frame(gnt_frame[1]),
    .dst_clk(pa_clk[0]), .dst_data(pa_data[0]), .dst_frame(pa_frame[0])
  );
  board_link #(.DELAY(1100)) u_link_1_2 (
    .src_clk(gnt_clk[1]), .src_data(gnt_data[1]), .src_frame(gnt_frame[1]),
    .dst_clk(pb_clk[2]), .dst_data(pb_data[2]), .dst_frame(pb_frame[2])
  );
  board_link #(.DELAY(900)) u_link_2_0 (
    .src_clk(gnt_clk[2]), .src_data(gnt_data[2]), .src_frame(gnt_frame[2]),
    .dst_clk(pb_clk[0]), .dst_data(pb_data[0]), .dst_frame(pb_frame[0])
  );
  board_link #(.DELAY(1000)) u_link_2_1 (
    .src_clk(gnt_clk[2]), .src_data(gnt_data[2]), .src_frame(gnt_frame[2]),
    .dst_clk(pb_clk[1]), .dst_data(pb_data[1]), .dst_frame(pb_frame[1])
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // The voter's registered pending mask leaves out a loc_done that comes in a
  // local phase, since loc_start waits for busy to fall. Every copy is watched
  // for one in every test.
  int local_phase_loc_done [3];

  // Highest fill of the operation queue in front of any bank in any copy.
  // A full queue holds the voter's port, and loc_start then waits for the
  // voter, which the frame checks see.
  int op_queue_highest = 0;

  for (genvar k = 0; k < COPIES; k++) begin : g_op_queue
    for (genvar b = 0; b < 8; b++) begin : g_bank
      always @(posedge clk[k]) begin
        if (int'(`OP_QUEUE_FILL(k, b)) > op_queue_highest) op_queue_highest = int'(`OP_QUEUE_FILL(k, b));
      end
    end
  end

  function automatic void finish_run();
    $display("op_queue: highest %0d of 8", op_queue_highest);
    check("voter_loc_done", local_phase_loc_done[0] + local_phase_loc_done[1] + local_phase_loc_done[2] == 0,
          $sformatf("loc_done in a local phase: %0d, %0d, %0d", local_phase_loc_done[0], local_phase_loc_done[1],
                    local_phase_loc_done[2]));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "card test failed");
    $finish;
  endfunction

  // request bus driver
  request_t pending[$];
  int slot_requests = 16;
  bit random_spacing = 0;
  bit request_quiet = 0;
  bit requests_first = 0;
  bit requests_last = 0;
  int spacing_index = 0;
  int fixed_spacing = 0;
  // spacings used in turn, ahead of fixed_spacing
  int spacing_pattern[$];
  int pattern_index = 0;
  int expected_overruns = 0;
  event mark_event;
  int mark_count = 0;
  longint last_mark_time = 0;
  int requests_taken [OUTPUTS][OUTPUTS];

  function automatic int next_spacing();
    int spacing;
    if (random_spacing) begin
      spacing = $urandom_range(21, 24);
      if (spacing <= 22) expected_overruns++;
      return spacing;
    end
    if (spacing_pattern.size() != 0) begin
      pattern_index = (pattern_index + 1) % spacing_pattern.size();
      return spacing_pattern[pattern_index];
    end
    if (fixed_spacing != 0) return fixed_spacing;
    spacing_index = (spacing_index + 1) % 11;
    if (spacing_index == 0) return 256 - (10 * 256) / 11;
    return (spacing_index * 256) / 11 - ((spacing_index - 1) * 256) / 11;
  endfunction

  initial begin
    @(posedge req_clk);
    forever begin
      int spacing;
      int count;
      int first;
      spacing = next_spacing();
      count = request_quiet ? 0 : pending.size();
      if (count > slot_requests) count = slot_requests;
      if (count > spacing) count = spacing;
      first = requests_first ? 0 : $urandom_range(0, spacing - count);
      if (requests_last) first = spacing - count;
      for (int c = 0; c < spacing; c++) begin
        #(2500);
        if (c >= first && c < first + count && pending.size() != 0 && !request_quiet) begin
          req_valid = 1'b1;
          req_data = request_message(pending.pop_front());
          for (int k = 0; k < COPIES; k++) begin
            bad_parity[k] = parity_faults[k] != 0;
            if (parity_faults[k] != 0) parity_faults[k]--;
          end
        end else begin
          req_valid = 1'b0;
          req_data = '0;
          for (int k = 0; k < COPIES; k++) bad_parity[k] = 1'b0;
        end
        req_mark = (c == spacing - 1);
        @(posedge req_clk);
      end
    end
  end

  // what the pins take
  request_t tag_request;
  bit tag_armed = 0;
  bit tag_seen = 0;
  longint tag_mark_time = 0;
  event tag_event;

  bit show_marks = 0;

  initial show_marks = $test$plusargs("show_frames");

  always @(posedge req_clk) begin
    if (req_valid) begin
      if (show_marks) $display("  %0t request %h", $time, req_data);
      requests_taken[req_data[11:8]][req_data[7:4]]++;
      if (tag_armed && req_data == request_message(tag_request)) tag_seen = 1;
    end
    if (req_mark) begin
      if (show_marks) $display("  %0t mark", $time);
      mark_count++;
      last_mark_time = $time;
      if (tag_seen) begin
        tag_seen = 0;
        tag_armed = 0;
        tag_mark_time = $time;
        ->tag_event;
      end
      ->mark_event;
    end
  end

  bit alarm_seen [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : g_alarm
    always @(posedge alarm[k]) alarm_seen[k] = 1;
  end

  task automatic wait_marks(int n);
    repeat (n) @(mark_event);
  endtask

  task automatic wait_sent();
    while (pending.size() != 0) @(mark_event);
  endtask

  // Sends requests that copy k alone takes with bad parity, after those
  // already pending, and returns once the last has gone out.
  task automatic send_bad_parity(int k, request_t requests[$]);
    wait_sent();
    parity_faults[k] = requests.size();
    foreach (requests[q]) pending.push_back(requests[q]);
    wait_sent();
  endtask

  task automatic wait_cycles(int n);
    #(n * CLK_PERIOD);
  endtask

  // SPI masters, one per copy
  logic [15:0] spi_result [COPIES];
  logic signed [24:0] queue_count [COPIES];

  initial begin
    for (int k = 0; k < COPIES; k++) begin
      spi_sck[k] = 1'b0;
      spi_csn[k] = 1'b1;
      spi_mosi[k] = 1'b0;
      rst_n[k] = 1'b0;
    end
  end

  // miso is sampled just before the rising edge, to stay clear of the
  // slave's own update on that edge
  task automatic spi_transfer(int k, bit write, logic [6:0] address, logic [15:0] data_in,
                              output logic [15:0] data_out);
    logic [31:0] bits;
    bits = {write, address, 8'h00, data_in};
    data_out = '0;
    spi_csn[k] = 1'b0;
    for (int b = 31; b >= 0; b--) begin
      spi_mosi[k] = bits[b];
      #(SPI_PERIOD / 2);
      if (b <= 15) data_out[b] = spi_miso[k];
      spi_sck[k] = 1'b1;
      #(SPI_PERIOD / 2);
      spi_sck[k] = 1'b0;
    end
    #(SPI_PERIOD / 2);
    spi_csn[k] = 1'b1;
    spi_mosi[k] = 1'b0;
    #(2 * SPI_PERIOD);
  endtask

  task automatic spi_read(int k, logic [6:0] address);
    logic [15:0] value;
    spi_transfer(k, 1'b0, address, 16'h0000, value);
    spi_result[k] = value;
  endtask

  task automatic spi_write(int k, logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(k, 1'b1, address, value, unused);
  endtask

  task automatic read_all(logic [6:0] address);
    fork
      spi_read(0, address);
      spi_read(1, address);
      spi_read(2, address);
    join
  endtask

  task automatic write_all(logic [6:0] address, logic [15:0] value);
    fork
      spi_write(0, address, value);
      spi_write(1, address, value);
      spi_write(2, address, value);
    join
  endtask

  task automatic read_queue(int k, logic [10:0] address);
    logic [15:0] low;
    spi_write(k, REG_QADDR, {5'd0, address});
    spi_write(k, REG_QCMD, 16'd1);
    for (int poll = 0; poll < 8; poll++) begin
      spi_read(k, REG_QCMD);
      if (!spi_result[k][0]) break;
    end
    spi_read(k, REG_QDATA_LO);
    low = spi_result[k];
    spi_read(k, REG_QDATA_HI);
    queue_count[k] = {spi_result[k][8:0], low};
  endtask

  // All three copies are read in the same SPI cycles, so a read can still
  // straddle a decrement in one copy only. A difference has to hold over
  // three reads to count.
  task automatic read_queue_all(int input_port, int output_port, int class_id, output bit agree);
    logic [10:0] address;
    address = queue_address(input_port, output_port, class_id);
    agree = 0;
    for (int attempt = 0; attempt < 3 && !agree; attempt++) begin
      fork
        read_queue(0, address);
        read_queue(1, address);
        read_queue(2, address);
      join
      agree = (queue_count[0] == queue_count[1]) && (queue_count[1] == queue_count[2]);
    end
  endtask

  // frame access
  function automatic int frame_total(bit config_bus, int k);
    if (config_bus) begin
      case (k)
        0: return g_copy[0].u_cfg_monitor.frames.size();
        1: return g_copy[1].u_cfg_monitor.frames.size();
        default: return g_copy[2].u_cfg_monitor.frames.size();
      endcase
    end
    case (k)
      0: return g_copy[0].u_gnt_monitor.frames.size();
      1: return g_copy[1].u_gnt_monitor.frames.size();
      default: return g_copy[2].u_gnt_monitor.frames.size();
    endcase
  endfunction

  function automatic frame_t frame_at(bit config_bus, int k, int index);
    if (config_bus) begin
      case (k)
        0: return g_copy[0].u_cfg_monitor.frames[index];
        1: return g_copy[1].u_cfg_monitor.frames[index];
        default: return g_copy[2].u_cfg_monitor.frames[index];
      endcase
    end
    case (k)
      0: return g_copy[0].u_gnt_monitor.frames[index];
      1: return g_copy[1].u_gnt_monitor.frames[index];
      default: return g_copy[2].u_gnt_monitor.frames[index];
    endcase
  endfunction

  function automatic int monitor_errors(bit config_bus, int k);
    if (config_bus) begin
      case (k)
        0: return g_copy[0].u_cfg_monitor.protocol_errors + g_copy[0].u_cfg_monitor.crc_errors;
        1: return g_copy[1].u_cfg_monitor.protocol_errors + g_copy[1].u_cfg_monitor.crc_errors;
        default: return g_copy[2].u_cfg_monitor.protocol_errors + g_copy[2].u_cfg_monitor.crc_errors;
      endcase
    end
    case (k)
      0: return g_copy[0].u_gnt_monitor.protocol_errors + g_copy[0].u_gnt_monitor.crc_errors;
      1: return g_copy[1].u_gnt_monitor.protocol_errors + g_copy[1].u_gnt_monitor.crc_errors;
      default: return g_copy[2].u_gnt_monitor.protocol_errors + g_copy[2].u_gnt_monitor.crc_errors;
    endcase
  endfunction

  function automatic void clear_monitors();
    g_copy[0].u_gnt_monitor.clear();
    g_copy[1].u_gnt_monitor.clear();
    g_copy[2].u_gnt_monitor.clear();
    g_copy[0].u_cfg_monitor.clear();
    g_copy[1].u_cfg_monitor.clear();
    g_copy[2].u_cfg_monitor.clear();
  endfunction

  // index of the frame of copy k that starts within the window around a time, or -1
  function automatic int frame_near(bit config_bus, int k, longint start);
    for (int index = frame_total(config_bus, k) - 1; index >= 0; index--) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (f.start <= start + MATCH_WINDOW && f.start >= start - MATCH_WINDOW) return index;
      if (f.start < start - MATCH_WINDOW) return -1;
    end
    return -1;
  endfunction

  function automatic int first_frame_after(bit config_bus, int k, longint start);
    for (int index = 0; index < frame_total(config_bus, k); index++) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (f.start >= start) return index;
    end
    return frame_total(config_bus, k);
  endfunction

  // frames of copy a between two times that copy b does not carry alike
  function automatic int differing_frames(bit config_bus, longint from, longint stop_time, int a, int b);
    int differences;
    differences = 0;
    for (int index = first_frame_after(config_bus, a, from); index < frame_total(config_bus, a); index++) begin
      frame_t reference;
      int other;
      reference = frame_at(config_bus, a, index);
      if (reference.start > stop_time) break;
      other = frame_near(config_bus, b, reference.start);
      if (other < 0) begin
        differences++;
      end else begin
        frame_t f;
        f = frame_at(config_bus, b, other);
        if (f.word != reference.word) differences++;
      end
    end
    return differences;
  endfunction

  function automatic int bad_frames(bit config_bus, int k, longint from);
    int bad;
    bad = 0;
    for (int index = first_frame_after(config_bus, k, from); index < frame_total(config_bus, k); index++) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (!f.crc_ok || !is_matching(f.word)) bad++;
    end
    return bad;
  endfunction

  // pairs whose configured cells differ from the requests taken
  function automatic int conservation_errors(int k, longint from, string name);
    int connections [OUTPUTS][OUTPUTS];
    int errors;
    for (int i = 0; i < OUTPUTS; i++) begin
      for (int j = 0; j < OUTPUTS; j++) connections[i][j] = 0;
    end
    for (int index = first_frame_after(1'b1, k, from); index < frame_total(1'b1, k); index++) begin
      frame_t f;
      f = frame_at(1'b1, k, index);
      for (int j = 0; j < OUTPUTS; j++) begin
        if (f.word[5*j+4]) connections[f.word[5*j +: 4]][j]++;
      end
    end
    errors = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        if (connections[i][j] != requests_taken[i][j]) begin
          if (errors < 4) begin
            $display("  %s copy %0d pair (%0d, %0d): %0d requests, %0d connections",
                     name, k, i, j, requests_taken[i][j], connections[i][j]);
          end
          errors++;
        end
      end
    end
    return errors;
  endfunction

  function automatic void clear_requests();
    for (int i = 0; i < OUTPUTS; i++) begin
      for (int j = 0; j < OUTPUTS; j++) requests_taken[i][j] = 0;
    end
  endfunction

  function automatic bit idle_since(bit config_bus, int k, longint from, int slots);
    int total;
    total = frame_total(config_bus, k);
    if (total < slots) return 0;
    for (int index = total - slots; index < total; index++) begin
      frame_t f;
      f = frame_at(config_bus, k, index);
      if (f.start < from || active_outputs(f.word) != 0) return 0;
    end
    return 1;
  endfunction

  // start-up and drain
  task automatic card_reset(longint phase [COPIES], longint release_delay [COPIES]);
    for (int k = 0; k < COPIES; k++) rst_n[k] = 1'b0;
    #(200000);
    for (int k = 0; k < COPIES; k++) clk_phase[k] = phase[k];
    #(4 * CLK_PERIOD);
    clear_monitors();
    fork
      begin
        #(release_delay[0]);
        rst_n[0] = 1'b1;
      end
      begin
        #(release_delay[1]);
        rst_n[1] = 1'b1;
      end
      begin
        #(release_delay[2]);
        rst_n[2] = 1'b1;
      end
    join
  endtask

  // counting started on every copy, plus margin
  task automatic wait_counting(string name, output bit ok);
    ok = 0;
    for (int slot = 0; slot < 40 && !ok; slot++) begin
      wait_marks(1);
      ok = 1;
      for (int k = 0; k < COPIES; k++) begin
        int total;
        total = frame_total(1'b1, k);
        if (total == 0) begin
          ok = 0;
        end else begin
          frame_t last;
          last = frame_at(1'b1, k, total - 1);
          if (!last.word[80]) ok = 0;
        end
      end
    end
    check({name, " start-up"}, ok, "every copy reports counting started");
    wait_marks(3);
  endtask

  task automatic clear_counters();
    write_all(REG_MISMATCHES, 16'd0);
    write_all(REG_NO_MAJORITY, 16'd0);
    write_all(REG_PEER_A_MISSING, 16'd0);
    write_all(REG_PEER_B_MISSING, 16'd0);
    write_all(REG_PEER_A_CRC, 16'd0);
    write_all(REG_PEER_B_CRC, 16'd0);
    write_all(REG_REPAIRS, 16'd0);
    write_all(REG_OVERRUNS, 16'd0);
    write_all(REG_ALARM, 16'h000F);
    for (int k = 0; k < COPIES; k++) alarm_seen[k] = alarm[k];
    clear_requests();
  endtask

  task automatic card_start(string name, longint phase [COPIES], longint release_delay [COPIES], output bit ok);
    pending.delete();
    random_spacing = 0;
    slot_requests = 16;
    card_reset(phase, release_delay);
    wait_counting(name, ok);
    expect_register(name, REG_ID, "ID", 16'h4B53, 16'h4B53, 16'h4B53);
    expect_register(name, REG_CONFIG, "CONFIG", CLASSES, CLASSES, CLASSES);
    read_all(REG_PEER_A_MISSING);
    $display("  %s start-up PEER_A_MISSING %0d %0d %0d", name, spi_result[0], spi_result[1], spi_result[2]);
    read_all(REG_PEER_B_MISSING);
    $display("  %s start-up PEER_B_MISSING %0d %0d %0d", name, spi_result[0], spi_result[1], spi_result[2]);
    clear_counters();
  endtask

  task automatic wait_drained(string name, output bit ok, input int slots = 400);
    longint from;
    ok = 0;
    wait_sent();
    wait_marks(2);
    from = $time;
    for (int slot = 0; slot < slots && !ok; slot++) begin
      wait_marks(1);
      ok = 1;
      for (int k = 0; k < COPIES; k++) begin
        if (!idle_since(1'b0, k, from, 2)) ok = 0;
      end
    end
    check({name, " drain"}, ok, "every copy's local schedule is idle again");
    wait_marks(2);
  endtask

  // reads a register of all copies and checks it against one value per copy
  task automatic expect_register(string name, logic [6:0] address, string register_name,
                                 int value0, int value1, int value2);
    read_all(address);
    check({name, " ", register_name},
          spi_result[0] == value0 && spi_result[1] == value1 && spi_result[2] == value2,
          $sformatf("%0d %0d %0d, expected %0d %0d %0d", spi_result[0], spi_result[1], spi_result[2],
                    value0, value1, value2));
  endtask

  task automatic expect_equal_register(string name, logic [6:0] address, string register_name);
    read_all(address);
    check({name, " ", register_name}, spi_result[0] == spi_result[1] && spi_result[1] == spi_result[2],
          $sformatf("%0d %0d %0d", spi_result[0], spi_result[1], spi_result[2]));
  endtask

  // MISMATCHES read twice some slots apart: still on every copy, 0 on copies 0 and 2
  task automatic expect_mismatches_still(string name, int slots);
    logic [15:0] earlier [COPIES];
    read_all(REG_MISMATCHES);
    earlier = spi_result;
    wait_marks(slots);
    read_all(REG_MISMATCHES);
    check({name, " MISMATCHES still"}, spi_result == earlier && spi_result[0] == 0 && spi_result[2] == 0,
          $sformatf("%0d %0d %0d, then %0d %0d %0d", earlier[0], earlier[1], earlier[2],
                    spi_result[0], spi_result[1], spi_result[2]));
  endtask

  task automatic expect_cells(string name, longint from);
    for (int k = 0; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
  endtask

  task automatic expect_queues_zero(string name, request_t queues[$]);
    int bad;
    bad = 0;
    foreach (queues[q]) begin
      bit agree;
      read_queue_all(queues[q].input_port, queues[q].output_port, queues[q].class_id, agree);
      if (!agree || queue_count[0] != 0) begin
        $display("  %s queue (%0d, %0d, %0d): %0d %0d %0d", name, queues[q].input_port,
                 queues[q].output_port, queues[q].class_id, queue_count[0], queue_count[1], queue_count[2]);
        bad++;
      end
    end
    check({name, " counts"}, bad == 0, $sformatf("%0d queues read on every copy, %0d not zero or unequal",
                                                  queues.size(), bad));
  endtask

  // traffic
  function automatic request_t random_request(int classes);
    request_t r;
    r.input_port = 4'($urandom_range(0, 15));
    r.output_port = 4'($urandom_range(0, 15));
    r.class_id = 3'($urandom_range(0, classes - 1));
    return r;
  endfunction

  function automatic void push_random(int count, int classes);
    repeat (count) pending.push_back(random_request(classes));
  endfunction

  function automatic void push_pool(int count, request_t pool[$]);
    repeat (count) pending.push_back(pool[$urandom_range(0, pool.size() - 1)]);
  endfunction

  function automatic void sample_queues(int count, int classes, ref request_t queues[$]);
    repeat (count) queues.push_back(random_request(classes));
  endfunction

  // the slot that carries one request alone
  task automatic measure_latency(string name, output real latency);
    longint deadline;
    latency = 0.0;
    tag_request = random_request(CLASSES);
    tag_seen = 0;
    tag_armed = 1;
    pending.push_back(tag_request);
    @(tag_event);
    deadline = tag_mark_time + 300 * CLK_PERIOD;
    #(deadline - $time);
    for (int k = 0; k < COPIES; k++) begin
      int index;
      bit found;
      found = 0;
      for (index = first_frame_after(1'b1, k, tag_mark_time); index < frame_total(1'b1, k); index++) begin
        frame_t f;
        f = frame_at(1'b1, k, index);
        if (f.word[5*tag_request.output_port+4] && f.word[5*tag_request.output_port +: 4] == tag_request.input_port) begin
          real cycles;
          cycles = real'(f.start - tag_mark_time) / real'(CLK_PERIOD);
          if (cycles > latency) latency = cycles;
          found = 1;
          break;
        end
      end
      if (!found) begin
        check({name, " latency"}, 0, $sformatf("copy %0d never configured (%0d -> %0d)", k,
                                              tag_request.input_port, tag_request.output_port));
        latency = 1000.0;
      end
    end
  endtask

  // slot events of copy 0, for diagnosis only
  bit show_slots = 0;

  initial show_slots = $test$plusargs("show_slots");

  always @(posedge clk[0]) begin
    if (show_slots) begin
      if (`SLOT_CORE.rx_valid && `SLOT_CORE.rx_mark) $display("  %0t pop overrun %0d", $time, `SLOT_CORE.rx_overrun);
      if (`SLOT_CORE.loc_start) $display("  %0t loc_start", $time);
      if (`SLOT_CORE.u_match.loc_done) $display("  %0t loc_done", $time);
      if (`SLOT_CORE.vote) $display("  %0t vote", $time);
    end
  end

  // fault injections
  logic [15:0] forced_valid;
  logic [63:0] forced_input;
  logic [47:0] forced_class;

  // Overrides the victim's local schedule for one slot. The consumers sample
  // the schedule on the edge that ends the loc_done cycle, so the force goes
  // on at the falling edge before it. The matcher's output registers keep the
  // forced value after the release until they load the next schedule.
  task automatic force_local_schedule(int outputs_to_change, bit change_class, output int changed [$]);
    logic [15:0] real_valid;
    logic [63:0] real_input;
    logic [15:0] used;
    changed.delete();
    do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_done);
    real_valid = `VICTIM_MATCH.loc_valid;
    real_input = `VICTIM_MATCH.loc_input;
    forced_valid = real_valid;
    forced_input = real_input;
    forced_class = `VICTIM_MATCH.loc_class;
    used = '0;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (real_valid[j]) used[real_input[4*j +: 4]] = 1'b1;
    end
    for (int j = 0; j < OUTPUTS && changed.size() < outputs_to_change; j++) begin
      if (!real_valid[j]) continue;
      if (changed.size() == 1 && outputs_to_change > 2) begin
        // one output of several goes idle instead
        forced_valid[j] = 1'b0;
        forced_input[4*j +: 4] = 4'd0;
      end else begin
        for (int i = 0; i < OUTPUTS; i++) begin
          if (!used[i]) begin
            used[i] = 1'b1;
            forced_input[4*j +: 4] = 4'(i);
            break;
          end
        end
        if (change_class) forced_class[3*j +: 3] = forced_class[3*j +: 3] ^ 3'd1;
      end
      changed.push_back(j);
    end
    force `VICTIM_MATCH.loc_valid = forced_valid;
    force `VICTIM_MATCH.loc_input = forced_input;
    force `VICTIM_MATCH.loc_class = forced_class;
    wait_cycles(20);
    release `VICTIM_MATCH.loc_valid;
    release `VICTIM_MATCH.loc_input;
    release `VICTIM_MATCH.loc_class;
  endtask

  // Plain deposits from the testbench. The flop keeps the value until its
  // own logic next writes it, which is the upset that these tests model.
  task automatic flip_grant_pointer(output logic [3:0] old_value, output logic [3:0] new_value);
    do @(negedge `VICTIM_CLK); while (!`VICTIM_MATCH.loc_start);
    old_value = `VICTIM_GRANT_POINTER;
    `VICTIM_GRANT_POINTER = old_value ^ 4'd5;
    #(1);
    new_value = `VICTIM_GRANT_POINTER;
  endtask

  task automatic set_status();
    @(negedge `VICTIM_CLK);
    `VICTIM_STATUS = 1'b1;
  endtask

  // Slots from the victim's first wrong local schedule to its last, counted
  // on copy 0's frames, and whether copies 0 and 2 agreed throughout.
  function automatic int slots_to_agree(longint from, longint stop_time, output bit majority_steady);
    int first_difference;
    int last_difference;
    int slot;
    majority_steady = 1;
    first_difference = -1;
    last_difference = -1;
    slot = 0;
    for (int index = first_frame_after(1'b0, 0, from); index < frame_total(1'b0, 0); index++) begin
      frame_t reference;
      int victim;
      int other;
      bit differs;
      reference = frame_at(1'b0, 0, index);
      if (reference.start > stop_time) break;
      victim = frame_near(1'b0, VICTIM, reference.start);
      other = frame_near(1'b0, 2, reference.start);
      if (other < 0) begin
        majority_steady = 0;
      end else begin
        frame_t f;
        f = frame_at(1'b0, 2, other);
        if (f.word != reference.word) majority_steady = 0;
      end
      differs = 1;
      if (victim >= 0) begin
        frame_t f;
        f = frame_at(1'b0, VICTIM, victim);
        differs = (f.word[79:0] != reference.word[79:0]);
      end
      if (differs) begin
        if (first_difference < 0) first_difference = slot;
        last_difference = slot;
      end
      slot++;
    end
    if (first_difference < 0) return 0;
    return last_difference - first_difference + 1;
  endfunction

  // R1: phases and divider phases swept, ordinary traffic
  real worst_latency = 0.0;

  task automatic run_r1(int combination, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    longint from;
    longint stop_time;
    request_t queues[$];
    real latency;
    name = $sformatf("R1.%0d", combination);
    $display("%s phases %0d %0d %0d ps, reset releases %0d %0d %0d ps", name, phase[0], phase[1], phase[2],
             release_delay[0], release_delay[1], release_delay[2]);
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    for (int tag = 0; tag < 3; tag++) begin
      measure_latency(name, latency);
      if (latency > worst_latency) worst_latency = latency;
      check({name, " latency"}, latency <= LATENCY_LIMIT,
            $sformatf("%.1f core cycles from the mark to the first configuration beat", latency));
    end

    push_random(16 * 24, CLASSES);
    wait_drained(name, ok);
    stop_time = $time;

    expect_register(name, REG_PEER_A_MISSING, "PEER_A_MISSING", 0, 0, 0);
    expect_register(name, REG_PEER_B_MISSING, "PEER_B_MISSING", 0, 0, 0);
    expect_register(name, REG_MISMATCHES, "MISMATCHES", 0, 0, 0);
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    expect_register(name, REG_PEER_A_CRC, "PEER_A_CRC", 0, 0, 0);
    expect_register(name, REG_PEER_B_CRC, "PEER_B_CRC", 0, 0, 0);
    expect_register(name, REG_ALARM, "ALARM", 0, 0, 0);
    expect_register(name, REG_SATURATED, "SATURATED", 0, 0, 0);
    expect_register(name, REG_OVERRUNS, "OVERRUNS", 0, 0, 0);
    expect_register(name, REG_DROPPED, "DROPPED", 0, 0, 0);
    check({name, " alarm pin"}, !alarm_seen[0] && !alarm_seen[1] && !alarm_seen[2], "low on every copy");

    check({name, " configuration buses"},
          differing_frames(1'b1, from, stop_time, 0, 1) == 0 && differing_frames(1'b1, from, stop_time, 0, 2) == 0,
          $sformatf("%0d frames on copy 0, every one alike on copies 1 and 2",
                    frame_total(1'b1, 0) - first_frame_after(1'b1, 0, from)));
    for (int k = 0; k < COPIES; k++) begin
      check({name, " frames"}, monitor_errors(1'b0, k) == 0 && monitor_errors(1'b1, k) == 0
            && bad_frames(1'b1, k, 0) == 0 && bad_frames(1'b0, k, 0) == 0,
            $sformatf("copy %0d: good CRC, framing and one input per output", k));
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end

    sample_queues(4, CLASSES, queues);
    expect_queues_zero(name, queues);
  endtask

  // R2, R3: a wrong local schedule in one copy
  task automatic run_wrong_grant(string name, int classes, int outputs_to_change, longint phase [COPIES],
                                 longint release_delay [COPIES]);
    bit ok;
    bit steady;
    bit agree;
    int changed [$];
    int slots;
    int bad;
    longint from;
    longint forced_at;
    request_t pool[$];
    logic [15:0] mismatches [COPIES];
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    // Eight inputs on four outputs, deep enough to outlast the reads below.
    // Each output has one class and every queue gets a request each round, so
    // no queue of a forced output is down to one cell at the fault, which the
    // rejoin bound of one slot needs.
    for (int n = 0; n < 8; n++) begin
      request_t r;
      r.input_port = 4'(2 * n + (n % 2));
      r.output_port = 4'(3 * (n % 4) + 1);
      r.class_id = 3'((n % 4) % classes);
      pool.push_back(r);
      r.output_port = 4'(3 * ((n + 1) % 4) + 1);
      r.class_id = 3'(((n + 1) % 4) % classes);
      pool.push_back(r);
    end
    for (int round = 0; round < 8; round++) begin
      pool.shuffle();
      foreach (pool[q]) pending.push_back(pool[q]);
    end
    while (pending.size() >= 16) @(mark_event);
    wait_marks(1);

    forced_at = $time;
    force_local_schedule(outputs_to_change, classes > 1, changed);
    check({name, " injection"}, changed.size() == outputs_to_change,
          $sformatf("%0d outputs of the victim's local schedule changed", changed.size()));
    wait_marks(3);

    bad = 0;
    foreach (pool[q]) begin
      if (q >= 6) break;
      read_queue_all(pool[q].input_port, pool[q].output_port, pool[q].class_id, agree);
      if (!agree) bad++;
    end
    check({name, " counts after vote n+1"}, bad == 0, $sformatf("%0d of 6 pool queues differ between copies", bad));

    read_all(REG_MISMATCHES);
    mismatches = spi_result;
    wait_marks(8);
    read_all(REG_MISMATCHES);
    check({name, " MISMATCHES still"}, spi_result == mismatches && spi_result[0] == 0 && spi_result[2] == 0
          && spi_result[VICTIM] != 0,
          $sformatf("%0d %0d %0d, then %0d %0d %0d", mismatches[0], mismatches[1], mismatches[2],
                    spi_result[0], spi_result[1], spi_result[2]));

    read_all(REG_REPAIRS);
    $display("  %s REPAIRS %0d %0d %0d", name, spi_result[0], spi_result[1], spi_result[2]);
    slots = slots_to_agree(forced_at, $time, steady);
    check({name, " rejoin"}, slots >= 1 && slots <= AGREE_BOUND && steady,
          $sformatf("victim's local schedule agrees again %0d slots after slot n (bound %0d)", slots,
                    AGREE_BOUND));

    wait_drained(name, ok);
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    for (int k = 0; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    expect_queues_zero(name, pool);
  endtask

  // R4: one pointer flop flipped under full-rate traffic
  task automatic run_r4(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    bit steady;
    int slots;
    longint from;
    longint flipped_at;
    longint stop_time;
    int frames;
    request_t queues[$];
    logic [3:0] pointer_before;
    logic [3:0] pointer_after;
    name = "R4";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    // A quarter of the requests go to the flipped pointer's output and class,
    // so that a backlog builds there and the pointer decides every grant.
    for (int slot = 0; slot < 40; slot++) begin
      for (int n = 0; n < 16; n++) begin
        request_t r;
        r = random_request(2);
        if (n % 4 == 0) begin
          r.output_port = 4'(POINTER_OUTPUT);
          r.class_id = 3'(POINTER_CLASS);
        end
        pending.push_back(r);
      end
    end
    wait_marks(10);

    // Flip at the victim's loc_start. The moves of the vote two slots back can
    // land as late as the mark at the pins, which would overwrite an earlier
    // flip, and those of the last vote wait until this slot's iterations end.
    flipped_at = $time;
    flip_grant_pointer(pointer_before, pointer_after);
    check({name, " injection"}, pointer_after == (pointer_before ^ 4'd5),
          $sformatf("grant pointer of output %0d class %0d went from %0d to %0d", POINTER_OUTPUT, POINTER_CLASS,
                    pointer_before, pointer_after));
    wait_sent();
    stop_time = $time;

    frames = first_frame_after(1'b1, 0, stop_time) - first_frame_after(1'b1, 0, flipped_at);
    $display("  %s throughput %.2f million schedules per second", name,
             real'(frames) * 1.0e6 / real'(stop_time - flipped_at));

    // A flipped pointer has no bound in slots, so the slots that differ are
    // only reported.
    slots = slots_to_agree(flipped_at, stop_time, steady);
    $display("  %s victim's local schedule differs over %0d slots after the flip", name, slots);
    check({name, " majority"}, steady, "copies 0 and 2 send the same grant frames throughout");
    check({name, " configuration buses"},
          differing_frames(1'b1, flipped_at, stop_time, 0, 1) == 0 && differing_frames(1'b1, flipped_at, stop_time, 0, 2) == 0,
          "every copy configures the majority's schedule in every slot");

    wait_drained(name, ok);
    expect_mismatches_still(name, 10);
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    expect_cells(name, from);
    sample_queues(4, 2, queues);
    expect_queues_zero(name, queues);
  endtask

  // R5: a status bit set over an empty queue
  task automatic run_r5(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    longint from;
    request_t pool[$];
    request_t phantom[$];
    request_t r;
    logic [15:0] mismatches [COPIES];
    name = "R5";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    for (int n = 0; n < 8; n++) begin
      r.input_port = 4'(n);
      r.output_port = 4'(8 + n);
      r.class_id = 3'(n % CLASSES);
      pool.push_back(r);
    end
    push_pool(8 * 6, pool);
    wait_marks(2);
    set_status();
    r.input_port = 4'(PHANTOM_INPUT);
    r.output_port = 4'(PHANTOM_OUTPUT);
    r.class_id = 3'(PHANTOM_CLASS);
    phantom.push_back(r);
    wait_drained(name, ok);

    read_all(REG_MISMATCHES);
    mismatches = spi_result;
    wait_marks(6);
    read_all(REG_MISMATCHES);
    check({name, " MISMATCHES still"}, spi_result == mismatches && spi_result[0] == 0 && spi_result[2] == 0,
          $sformatf("%0d %0d %0d, then %0d %0d %0d", mismatches[0], mismatches[1], mismatches[2],
                    spi_result[0], spi_result[1], spi_result[2]));
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    for (int k = 0; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    expect_queues_zero({name, " phantom queue"}, phantom);
    expect_queues_zero(name, pool);
  endtask

  // R6: one copy out of step while one link loses a frame to a CRC error.
  // Copy 0 then sees only the victim's wrong entry and its own, so that
  // output goes idle on copy 0's configuration bus for one slot.
  task automatic run_r6(longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    int changed [$];
    longint from;
    longint forced_at;
    request_t pool[$];
    name = "R6";
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    from = $time;

    for (int n = 0; n < 8; n++) begin
      request_t r;
      r.input_port = 4'(n + 4);
      r.output_port = 4'(n);
      r.class_id = 3'($urandom_range(0, CLASSES - 1));
      pool.push_back(r);
    end
    push_pool(16 * 4, pool);
    while (pending.size() >= 16) @(mark_event);
    @(mark_event);
    u_link_2_0.corrupt_next = 1;
    forced_at = $time;
    force_local_schedule(1, 1'b0, changed);
    check({name, " injection"}, changed.size() == 1, "one output of the victim's local schedule changed");
    wait_drained(name, ok);

    expect_register(name, REG_PEER_B_CRC, "PEER_B_CRC", 1, 0, 0);
    expect_register(name, REG_PEER_B_MISSING, "PEER_B_MISSING", 1, 0, 0);
    expect_register(name, REG_PEER_A_MISSING, "PEER_A_MISSING", 0, 0, 0);
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 1, 0, 0);
    expect_register(name, REG_MISMATCHES, "MISMATCHES", 1, 1, 0);
    read_all(REG_REPAIRS);
    $display("  %s REPAIRS %0d %0d %0d", name, spi_result[0], spi_result[1], spi_result[2]);
    check({name, " configuration buses"}, differing_frames(1'b1, forced_at, $time, 1, 2) == 0,
          "copies 1 and 2 carry the same voted frames");
    check({name, " split slot"}, differing_frames(1'b1, forced_at, $time, 0, 1) == 1,
          "copy 0 differs from copy 1 in exactly one frame");
    for (int k = 1; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    check({name, " cells"}, conservation_errors(0, from, name) == 1,
          "copy 0 left out exactly the one pair of the split slot");
    expect_queues_zero(name, pool);
  endtask

  // R7: reset released 0, 1 and 2 cycles apart in each cycle of a slot
  task automatic run_r7(int cycle, longint phase [COPIES]);
    string name;
    bit ok;
    request_t pool[$];
    longint release_delay [COPIES];
    longint target;
    longint wait_time;
    logic [15:0] mismatches [COPIES];
    name = $sformatf("R7.%0d", cycle);
    for (int n = 0; n < 8; n++) begin
      request_t r;
      r.input_port = 4'($urandom_range(0, 15));
      r.output_port = 4'(n * 2);
      r.class_id = 3'($urandom_range(0, CLASSES - 1));
      pool.push_back(r);
    end

    // traffic runs through the reset, quiet only across the release itself
    pending.delete();
    random_spacing = 0;
    slot_requests = 6;
    push_pool(6 * 24, pool);
    for (int k = 0; k < COPIES; k++) rst_n[k] = 1'b0;
    #(200000);
    for (int k = 0; k < COPIES; k++) clk_phase[k] = phase[k];
    clear_monitors();
    @(mark_event);
    target = last_mark_time + longint'(cycle) * CLK_PERIOD;
    wait_time = target - $time - 4 * REQ_PERIOD;
    if (wait_time > 0) #(wait_time);
    request_quiet = 1;
    release_delay[0] = 4 * REQ_PERIOD + longint'((cycle + 0) % 3) * CLK_PERIOD;
    release_delay[1] = 4 * REQ_PERIOD + longint'((cycle + 1) % 3) * CLK_PERIOD;
    release_delay[2] = 4 * REQ_PERIOD + longint'((cycle + 2) % 3) * CLK_PERIOD;
    fork
      begin
        #(release_delay[0]);
        rst_n[0] = 1'b1;
      end
      begin
        #(release_delay[1]);
        rst_n[1] = 1'b1;
      end
      begin
        #(release_delay[2]);
        rst_n[2] = 1'b1;
      end
    join
    #(6 * REQ_PERIOD);
    request_quiet = 0;

    wait_counting(name, ok);
    if (!ok) return;
    clear_counters();
    push_pool(6 * 8, pool);
    wait_drained(name, ok);
    expect_equal_register(name, REG_DROPPED, "DROPPED");
    read_all(REG_MISMATCHES);
    mismatches = spi_result;
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    read_all(REG_MISMATCHES);
    check({name, " MISMATCHES still"}, spi_result == mismatches && mismatches[0] == 0 && mismatches[1] == 0
          && mismatches[2] == 0, $sformatf("%0d %0d %0d, then %0d %0d %0d", mismatches[0], mismatches[1],
                                          mismatches[2], spi_result[0], spi_result[1], spi_result[2]));
    while (pool.size() > 4) pool.pop_back();
    expect_queues_zero(name, pool);
    slot_requests = 16;
  endtask

  // R8: mark spacings of 21 to 24 request cycles
  task automatic run_r8(int combination, longint phase [COPIES], longint release_delay [COPIES]);
    string name;
    bit ok;
    longint from;
    request_t pool[$];
    name = $sformatf("R8.%0d", combination);
    card_start(name, phase, release_delay, ok);
    if (!ok) return;
    write_all(REG_OVERRUNS, 16'd0);
    wait_marks(1);
    from = $time;
    for (int n = 0; n < 12; n++) pool.push_back(random_request(CLASSES));

    expected_overruns = 0;
    slot_requests = 8;
    random_spacing = 1;
    push_pool(8 * 30, pool);
    wait_sent();
    random_spacing = 0;
    slot_requests = 16;
    wait_drained(name, ok);

    expect_equal_register(name, REG_OVERRUNS, "OVERRUNS equal");
    expect_register(name, REG_OVERRUNS, "OVERRUNS", expected_overruns, expected_overruns, expected_overruns);
    expect_register(name, REG_MISMATCHES, "MISMATCHES", 0, 0, 0);
    expect_register(name, REG_NO_MAJORITY, "NO_MAJORITY", 0, 0, 0);
    for (int k = 0; k < COPIES; k++) begin
      check({name, " cells"}, conservation_errors(k, from, name) == 0,
            $sformatf("copy %0d configured every request exactly once", k));
    end
    while (pool.size() > 4) pool.pop_back();
    expect_queues_zero(name, pool);
  endtask

  `include "card_s4.svh"
  `include "card_rr.svh"
  `include "card_slot.svh"
  `include "card_start.svh"
  `include "card_pair.svh"
  `include "card_bank.svh"

  // sequence
  function automatic void random_phases(ref longint phase [COPIES], ref longint release_delay [COPIES]);
    for (int k = 0; k < COPIES; k++) begin
      phase[k] = longint'($urandom_range(0, int'(CLK_PERIOD) - 1));
      release_delay[k] = longint'($urandom_range(0, 2)) * CLK_PERIOD + longint'($urandom_range(0, 3000));
    end
  endfunction

  initial begin
    string tests;
    int seed;
    int combinations;
    bit long_form;
    longint phase [COPIES];
    longint release_delay [COPIES];

    if (!$value$plusargs("tests=%s", tests)) tests = "r1,r2,r3,r4,r5,r6,r7,r8,rr1,rr2,rr3,rr4,s4,t1,t2,t3,s5,s6,s7,s8";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spacing=%d", fixed_spacing)) fixed_spacing = 0;
    long_form = $test$plusargs("long");
    void'($urandom(seed));
    $display("card test: %s, seed %0d, %s form", tests, seed, long_form ? "long" : "short");
    if ($test$plusargs("cut_link")) u_link_2_0.cut = 1;

    // fixed combinations first, random ones after
    phase = '{0, 0, 0};
    release_delay = '{0, 0, 0};
    combinations = long_form ? 6 : 2;
    if (has_test(tests, "r1")) begin
      for (int n = 0; n < combinations; n++) begin
        case (n)
          0: begin
            phase = '{0, 0, 0};
            release_delay = '{0, 0, 0};
          end
          1: begin
            phase = '{0, 2424, 4848};
            release_delay = '{0, CLK_PERIOD, 500};
          end
          2: begin
            phase = '{7000, 3636, 100};
            release_delay = '{CLK_PERIOD + 200, 0, 2 * CLK_PERIOD};
          end
          default: random_phases(phase, release_delay);
        endcase
        run_r1(n, phase, release_delay);
      end
      $display("latency: at most %.1f core cycles from the mark to the first configuration beat", worst_latency);
    end

    phase = '{0, 3000, 5500};
    release_delay = '{0, CLK_PERIOD, 2 * CLK_PERIOD};
    if (has_test(tests, "r2")) run_wrong_grant("R2", 1, 1, phase, release_delay);
    if (has_test(tests, "r3")) run_wrong_grant("R3", CLASSES, 3, phase, release_delay);
    if (has_test(tests, "r4")) run_r4(phase, release_delay);
    if (has_test(tests, "r5")) run_r5(phase, release_delay);
    if (has_test(tests, "r6")) run_r6(phase, release_delay);

    if (has_test(tests, "r7")) begin
      phase = '{1500, 0, 4000};
      for (int cycle = 0; cycle < 32; cycle += (long_form ? 1 : 11)) run_r7(cycle, phase);
    end

    if (has_test(tests, "r8")) begin
      for (int n = 0; n < combinations; n++) begin
        random_phases(phase, release_delay);
        run_r8(n, phase, release_delay);
      end
    end

    phase = '{0, 3000, 5500};
    release_delay = '{0, CLK_PERIOD, 2 * CLK_PERIOD};
    if (has_test(tests, "rr1")) run_rr1(phase, release_delay);
    if (has_test(tests, "rr2")) run_rr2(phase, release_delay);
    if (has_test(tests, "rr3")) run_rr3(phase, release_delay);
    if (has_test(tests, "rr4")) begin
      run_rr4(23, phase, release_delay);
      run_rr4(24, phase, release_delay);
    end

    if (has_test(tests, "s4")) begin
      phase = '{0, 3000, 5500};
      release_delay = '{0, 0, 0};
      run_s4_tie("S4.1", 1'b1, phase, release_delay);
      run_s4_tie("S4.2", 1'b0, phase, release_delay);
      release_delay = '{0, CLK_PERIOD, 2 * CLK_PERIOD};
      run_s4_rejoin("S4.3", phase, release_delay);
      release_delay = '{0, 0, 0};
      run_s4_one_link("S4.4", phase, release_delay);
      run_s4_rejoin_unseen("S4.5", phase, release_delay);
      run_s4_third_rejoins("S4.6", phase, release_delay);
    end

    phase = '{0, 3000, 5500};
    release_delay = '{0, CLK_PERIOD, 2 * CLK_PERIOD};
    if (has_test(tests, "t1")) run_t1(long_form, phase, release_delay);
    if (has_test(tests, "t2")) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (long_form || bank == 1 || bank == 6) run_t2(bank, 100, phase, release_delay);
      end
    end
    if (has_test(tests, "t3")) run_t3(long_form, phase, release_delay);

    // the open fault of the counter banks
    if (has_test(tests, "t4")) run_t4(long_form, phase, release_delay);
    if (has_test(tests, "t5")) run_t5_all(long_form, phase, release_delay);
    if (has_test(tests, "t6")) run_t6(long_form, phase, release_delay);

    // copy 0 released 6 to 10 cycles ahead, with copy 2 running or held in reset
    phase = '{0, 3000, 5500};
    if (has_test(tests, "s5")) begin
      for (int skew = 6; skew <= 10; skew += (long_form ? 1 : 2)) begin
        run_s5($sformatf("S5.3.%0d", skew), skew, 3, phase);
        run_s5($sformatf("S5.2.%0d", skew), skew, 2, phase);
      end
    end

    release_delay = '{0, 0, 0};
    if (has_test(tests, "s6")) run_s6(phase, release_delay);
    if (has_test(tests, "s7")) run_s7(long_form, phase, release_delay);
    if (has_test(tests, "s8")) run_s8(long_form, phase, release_delay);

    finish_run();
  end

  // Names are whole items of the comma-separated list, so r1 does not pick rr1.
  function automatic bit has_test(string tests, string test);
    int start;
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (i > start && tests.substr(start, i - 1) == test) return 1;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  // a hung wait is a failure, not a silent stop
  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 200000;
    #(longint'(timeout_us) * 1000000);
    check("watchdog", 0, $sformatf("no result after %0d us of simulated time", timeout_us));
    finish_run();
  end

endmodule
