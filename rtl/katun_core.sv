// Scheduler core: every unit of the chip inside the pad ring, with the glue
// between them. The grant word is built from the matcher's local schedule,
// SPI queue operations share the bank operation ports behind the voter, and
// in test mode the scan chain outputs replace the grant data.
module katun_core #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_clk,
  input  logic [11:0] req_data,
  input  logic        req_valid,
  input  logic        req_mark,
  input  logic        pa_clk,
  input  logic [5:0]  pa_data,
  input  logic        pa_frame,
  input  logic        pb_clk,
  input  logic [5:0]  pb_data,
  input  logic        pb_frame,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alarm,
  output logic        gnt_clk,
  output logic [5:0]  gnt_data,
  output logic        gnt_frame,
  output logic        cfg_clk,
  output logic [5:0]  cfg_data,
  output logic        cfg_frame,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in
);

  // Clocks and resets
  logic req_clk_int;
  logic pa_clk_int;
  logic pb_clk_int;
  logic spi_sck_int;
  logic chip_rst_n;
  logic core_rst_n;
  logic req_rst_n;
  logic req_rd_rst_n;
  logic pa_rst_n;
  logic pa_rd_rst_n;
  logic pb_rst_n;
  logic pb_rd_rst_n;
  logic gnt_rst_n;
  logic cfg_rst_n;
  logic soft_core;
  logic soft_req;
  logic soft_pa;
  logic soft_pb;

  clk_rst u_clk_rst (
    .clk(clk),
    .req_clk_pad(req_clk),
    .pa_clk_pad(pa_clk),
    .pb_clk_pad(pb_clk),
    .spi_sck_pad(spi_sck),
    .rst_n_pad(rst_n),
    .test_mode(test_mode),
    .soft_core(soft_core),
    .soft_req(soft_req),
    .soft_pa(soft_pa),
    .soft_pb(soft_pb),
    .req_clk(req_clk_int),
    .pa_clk(pa_clk_int),
    .pb_clk(pb_clk_int),
    .spi_sck(spi_sck_int),
    .gnt_clk(gnt_clk),
    .cfg_clk(cfg_clk),
    .chip_rst_n(chip_rst_n),
    .core_rst_n(core_rst_n),
    .req_rst_n(req_rst_n),
    .req_rd_rst_n(req_rd_rst_n),
    .pa_rst_n(pa_rst_n),
    .pa_rd_rst_n(pa_rd_rst_n),
    .pb_rst_n(pb_rst_n),
    .pb_rd_rst_n(pb_rd_rst_n),
    .gnt_rst_n(gnt_rst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  // Request receiver
  logic       rx_valid;
  logic       rx_request;
  logic [3:0] rx_input;
  logic [3:0] rx_output;
  logic [2:0] rx_class;
  logic       rx_parity_error;
  logic       rx_class_error;
  logic       rx_mark;
  logic       rx_overrun;
  logic       rx_hold;
  logic       rx_next_valid;
  logic       rx_next_request;
  logic [3:0] rx_next_input;
  logic [3:0] rx_next_output;
  logic [2:0] rx_next_class;
  logic       rx_next_parity_error;
  logic       rx_next_class_error;
  logic       rx_next_mark;

  req_rx #(
    .NCLASS(NCLASS)
  ) u_req_rx (
    .req_clk(req_clk_int),
    .req_rst_n(req_rst_n),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_mark(req_mark),
    .clk(clk),
    .rd_rst_n(req_rd_rst_n),
    .hold(rx_hold),
    .rx_valid(rx_valid),
    .rx_request(rx_request),
    .rx_input(rx_input),
    .rx_output(rx_output),
    .rx_class(rx_class),
    .rx_parity_error(rx_parity_error),
    .rx_class_error(rx_class_error),
    .rx_mark(rx_mark),
    .rx_overrun(rx_overrun),
    .rx_next_valid(rx_next_valid),
    .rx_next_request(rx_next_request),
    .rx_next_input(rx_next_input),
    .rx_next_output(rx_next_output),
    .rx_next_class(rx_next_class),
    .rx_next_parity_error(rx_next_parity_error),
    .rx_next_class_error(rx_next_class_error),
    .rx_next_mark(rx_next_mark)
  );

  // Slot sequencer
  logic [7:0]  bank_ready;
  logic [7:0]  bank_ops_idle;
  logic [7:0]  inc_valid;
  logic [63:0] inc_addr;
  logic        voter_busy;
  logic        all_ready;
  logic        loc_start;
  logic        vote;
  logic        running;
  logic        counting;
  logic [7:0]  counting_bank;
  logic        ev_parity;
  logic        ev_class;
  logic        ev_dropped;
  logic        ev_overrun;

  slot_ctrl u_slot_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .rd_rst_n(req_rd_rst_n),
    .rx_valid(rx_valid),
    .rx_request(rx_request),
    .rx_input(rx_input),
    .rx_output(rx_output),
    .rx_class(rx_class),
    .rx_parity_error(rx_parity_error),
    .rx_class_error(rx_class_error),
    .rx_mark(rx_mark),
    .rx_overrun(rx_overrun),
    .rx_hold(rx_hold),
    .bank_ready(bank_ready),
    .voter_busy(voter_busy),
    .all_ready(all_ready),
    .loc_start(loc_start),
    .vote(vote),
    .running(running),
    .counting(counting),
    .counting_bank(counting_bank),
    .ev_parity(ev_parity),
    .ev_class(ev_class),
    .ev_dropped(ev_dropped),
    .ev_overrun(ev_overrun)
  );

  // Increments
  // Each bank keeps its own copy of the popped request, loaded from the
  // FIFO's next entry on the same edge as rx_valid, so the wires from the
  // receiver to the eight banks end in flops and the bank decides from its own
  // copy. The copy shows the request in the same cycle as rx_valid, so an
  // increment reaches its bank in the cycle it did when the banks decoded
  // rx_valid themselves (run C19 missed setup by 2.13 ns on that broadcast).
  // The address copies load every cycle: a bank reads inc_addr only with
  // inc_valid, which the request flop beside them gives for the same entry, so
  // the address needs no enable decoded from the entry (run E12 missed setup
  // by 0.48 ns on that enable, from the FIFO's read pointer). Each copy has a
  // process of its own with the keep, or synthesis merges the eight.
  logic       inc_next_good;
  logic [7:0] inc_request;

  assign inc_next_good = rx_next_valid & rx_next_request & ~rx_next_parity_error & ~rx_next_class_error;

  for (genvar b = 0; b < 8; b++) begin : g_inc
    always_ff @(posedge clk or negedge req_rd_rst_n) begin
      if (!req_rd_rst_n) begin
        inc_request[b] <= 1'b0;
      end else begin
        inc_request[b] <= inc_next_good & (rx_next_input[3:1] == 3'(b));
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge req_rd_rst_n) begin
      if (!req_rd_rst_n) begin
        inc_addr[8*b+7:8*b] <= '0;
      end else begin
        inc_addr[8*b+7:8*b] <= {rx_next_input[0], rx_next_output, rx_next_class};
      end
    end

    assign inc_valid[b] = inc_request[b] & counting_bank[b];
  end

  // Register outputs of the SPI slave
  logic        scrub_en;
  logic        bist_start;
  logic [1:0]  inject;
  logic [2:0]  inject_bank;
  logic        inject_taken;
  logic        q_req;
  logic        q_write;
  logic [2:0]  q_bank;
  logic [7:0]  q_addr;
  logic [24:0] q_wdata;
  logic        q_done;
  logic [24:0] q_rdata;

  // Bank operations: the voter's through a queue in front of each bank, then
  // software's
  logic [7:0]  voter_op_valid;
  logic [63:0] voter_op_addr;
  logic [23:0] voter_op_kind;
  logic [7:0]  op_full;
  logic [7:0]  op_valid;
  logic [63:0] op_addr;
  logic [23:0] op_kind;
  logic [7:0]  q_grant;
  logic [7:0]  q_request;
  logic [63:0] q_request_addr;
  logic [7:0]  q_request_write;
  logic [7:0]  q_taken;
  logic        q_reading;
  logic [7:0]  rd_valid;
  logic [199:0] rd_data;

  // SPI queue command per bank
  // Each bank takes its own copy of the command from the SPI registers, so
  // the wires to the eight banks end in flops and the grant is decided from
  // that bank's signals alone. A core reset drops a command that its bank has
  // not taken yet, which then never reaches the queue after the zero fill.
  // A bank takes a command only while no voter operation waits in front of
  // it, and issues it in the cycle it takes it. It takes no operation from
  // the cycle in which a mark pops until the cycle after loc_start (q_hold),
  // so an operation taken before the pop has left the bank by the pop + 4,
  // and no operation is still in a bank at the snapshot, whatever that
  // bank's requests. q_hold is registered from the FIFO's next entry and
  // rx_hold, so it is high in the pop cycle and stays high while the slot
  // holds the FIFO.
  logic [7:0]  q_hold;
  logic [7:0]  bank_op_full;
  logic [7:0]  bank_pipe_idle;
  logic [7:0]  queue_valid;
  logic [63:0] queue_addr;
  logic [23:0] queue_kind;
  logic [7:0]  queue_take;
  logic [7:0]  queue_empty;

  for (genvar b = 0; b < 8; b++) begin : g_op
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        q_hold[b] <= 1'b0;
      end else begin
        q_hold[b] <= rx_hold | (rx_next_valid & rx_next_mark);
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        q_request[b] <= 1'b0;
        q_request_addr[8*b+7:8*b] <= '0;
        q_request_write[b] <= 1'b0;
        q_taken[b] <= 1'b0;
      end else begin
        q_taken[b] <= q_grant[b];
        if (q_req && (q_bank == 3'(b))) begin
          q_request[b] <= 1'b1;
          q_request_addr[8*b+7:8*b] <= q_addr;
          q_request_write[b] <= q_write;
        end else if (q_grant[b]) begin
          q_request[b] <= 1'b0;
        end
      end
    end

    // The voter's operations wait in front of the bank
    op_queue u_op_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .ready(bank_ready[b]),
      .in_valid(voter_op_valid[b]),
      .in_addr(voter_op_addr[8*b+7:8*b]),
      .in_kind(voter_op_kind[3*b+2:3*b]),
      .in_full(op_full[b]),
      .out_valid(queue_valid[b]),
      .out_addr(queue_addr[8*b+7:8*b]),
      .out_kind(queue_kind[3*b+2:3*b]),
      .out_take(queue_take[b]),
      .empty(queue_empty[b])
    );

    assign queue_take[b] = queue_valid[b] & ~bank_op_full[b];
    assign q_grant[b] = q_request[b] & queue_empty[b] & ~bank_op_full[b];
    assign op_valid[b] = queue_valid[b] | q_request[b];
    assign op_addr[8*b+7:8*b] = queue_valid[b] ? queue_addr[8*b+7:8*b] : q_request_addr[8*b+7:8*b];
    assign op_kind[3*b+2:3*b] = queue_valid[b] ? queue_kind[3*b+2:3*b] : (q_request_write[b] ? 3'd4 : 3'd3);

    // No operation of the voter on its port, in the queue or in the bank's
    // first stages
    assign bank_ops_idle[b] = bank_pipe_idle[b] & queue_empty[b] & ~voter_op_valid[b];
  end

  // Queue read return
  // Each bank's read result is registered in its own channel, zero unless it
  // is the read's, so the eight results meet in an OR with no select. Only the
  // one SPI read in flight returns data, since scrubs and voter operations
  // raise no rd_valid.
  logic [7:0]   read_valid;
  logic [199:0] read_data;
  logic         banks_ready;
  logic         read_return;
  logic [24:0]  read_result;

  for (genvar b = 0; b < 8; b++) begin : g_read
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_valid[b] <= 1'b0;
        read_data[25*b+24:25*b] <= '0;
      end else begin
        read_valid[b] <= rd_valid[b];
        read_data[25*b+24:25*b] <= rd_valid[b] ? rd_data[25*b+24:25*b] : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
    end
  end

  always_comb begin
    read_result = '0;
    for (int b = 0; b < 8; b++) begin
      read_result = read_result | read_data[25*b+:25];
    end
  end

  assign read_return = |read_valid;

  // SPI queue access
  // The handover is seen a cycle after the grant, from the banks' registers.
  // A read in flight when the core is reset never returns its data, so it
  // completes with zero once the banks drop ready, to free the command
  // register. The read registers are cleared by the same reset.
  logic q_handover;

  assign q_handover = |q_taken;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      q_reading <= 1'b0;
      q_done <= 1'b0;
      q_rdata <= '0;
    end else begin
      q_done <= 1'b0;
      if (q_handover) begin
        q_reading <= ~q_write;
        q_done <= q_write;
      end else if (q_reading && (read_return || !banks_ready)) begin
        q_reading <= 1'b0;
        q_done <= 1'b1;
        q_rdata <= read_result;
      end
    end
  end

  // Counter banks
  logic [7:0]   st_valid;
  logic [63:0]  st_addr;
  logic [7:0]   st_set;
  logic [7:0]   bank_inject_taken;
  logic [7:0]   ecc_single;
  logic [7:0]   ecc_double;
  logic [7:0]   sat;
  logic         bist_sel;
  logic         bist_wen;
  logic [7:0]   bist_waddr;
  logic [31:0]  bist_wdata;
  logic         bist_ren;
  logic [7:0]   bist_raddr;
  logic [255:0] bist_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cnt_bank #(
      .NCLASS(NCLASS)
    ) u_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .chip_rst_n(chip_rst_n),
      .scrub_en(scrub_en),
      .inc_valid(inc_valid[b]),
      .inc_addr(inc_addr[8*b+7:8*b]),
      .hold(q_hold[b]),
      .op_valid(op_valid[b]),
      .op_addr(op_addr[8*b+7:8*b]),
      .op_kind(op_kind[3*b+2:3*b]),
      .op_data(q_wdata),
      .op_full(bank_op_full[b]),
      .rd_valid(rd_valid[b]),
      .rd_data(rd_data[25*b+24:25*b]),
      .st_valid(st_valid[b]),
      .st_addr(st_addr[8*b+7:8*b]),
      .st_set(st_set[b]),
      .ops_idle(bank_pipe_idle[b]),
      .ready(bank_ready[b]),
      .inject((inject_bank == 3'(b)) ? inject : 2'b00),
      .inject_taken(bank_inject_taken[b]),
      .ecc_single(ecc_single[b]),
      .ecc_double(ecc_double[b]),
      .sat(sat[b]),
      .bist_sel(bist_sel),
      .bist_wen(bist_wen),
      .bist_waddr(bist_waddr),
      .bist_wdata(bist_wdata),
      .bist_ren(bist_ren),
      .bist_raddr(bist_raddr),
      .bist_rdata(bist_rdata[32*b+31:32*b])
    );
  end

  assign inject_taken = |bank_inject_taken;

  // Bank events
  logic       ev_ecc_double;
  logic       ev_saturated;
  logic [3:0] ev_ecc_single;
  logic [3:0] ev_ecc_double_count;
  logic [3:0] ecc_single_count;
  logic [3:0] ecc_double_count;

  always_comb begin
    ecc_single_count = '0;
    ecc_double_count = '0;
    for (int b = 0; b < 8; b++) begin
      ecc_single_count = ecc_single_count + 4'(ecc_single[b]);
      ecc_double_count = ecc_double_count + 4'(ecc_double[b]);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_ecc_single <= '0;
      ev_ecc_double_count <= '0;
      ev_ecc_double <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      ev_ecc_single <= ecc_single_count;
      ev_ecc_double_count <= ecc_double_count;
      ev_ecc_double <= |ecc_double;
      ev_saturated <= |sat;
    end
  end

  // Matcher
  logic [5:0]  scan_out;
  logic        loc_done;
  logic [15:0] loc_valid;
  logic [63:0] loc_input;
  logic [47:0] loc_class;
  logic [15:0] loc_first;
  logic        vote_query;
  logic [63:0] vote_query_input;
  logic [15:0] vote_class_valid;
  logic [47:0] vote_class;
  logic        vote_move_valid;
  logic [15:0] vote_move;
  logic [63:0] vote_move_input;
  logic [47:0] vote_move_class;

  katun_match u_match (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_set(st_set),
    .loc_start(loc_start),
    .loc_done(loc_done),
    .loc_valid(loc_valid),
    .loc_input(loc_input),
    .loc_class(loc_class),
    .loc_first(loc_first),
    .vote_query(vote_query),
    .vote_query_input(vote_query_input),
    .vote_class_valid(vote_class_valid),
    .vote_class(vote_class),
    .vote_move_valid(vote_move_valid),
    .vote_move(vote_move),
    .vote_move_input(vote_move_input),
    .vote_move_class(vote_move_class)
  );

  // Grant word
  // The flags are taken with the schedule at loc_done and held with it,
  // because the transmitter reads the word until the next load. Flag 0 is the
  // ready flag until counting starts, and the voter's gone flag after.
  logic [81:0] grant_word;
  logic [1:0]  grant_flags;
  logic [1:0]  grant_flags_held;
  logic        gone_flag;

  assign grant_flags = loc_done ? {counting, counting ? gone_flag : running} : grant_flags_held;

  for (genvar j = 0; j < 16; j++) begin : g_grant
    assign grant_word[5*j+4:5*j] = loc_valid[j] ? {1'b1, loc_input[4*j+3:4*j]} : 5'd0;
  end

  assign grant_word[81:80] = grant_flags;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_flags_held <= '0;
    end else begin
      grant_flags_held <= grant_flags;
    end
  end

  // Exchange transmitter
  logic [5:0] grant_data;
  logic       grant_frame;

  xchg_tx u_xchg_tx (
    .clk(clk),
    .rst_n(gnt_rst_n),
    .tx_clk(gnt_clk),
    .load(loc_done),
    .word(grant_word),
    .data(grant_data),
    .frame(grant_frame),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Grant pins, launched on the falling edge of gnt_clk
  // A beat launched with the clock edge left its pins less than the peers'
  // 1.0 ns input hold after gnt_clk at the fast corner. The latch opens half
  // a clk period after the rising edge, which puts every change in the middle
  // of the peers' 1.0 to 5.8 ns window at all corners.
  logic [5:0] grant_pin_data;
  logic       grant_pin_frame;

  always_latch begin
    if (!gnt_clk) begin
      grant_pin_data = grant_data;
      grant_pin_frame = grant_frame;
    end
  end

  assign gnt_data = test_mode ? scan_out : grant_pin_data;
  assign gnt_frame = grant_pin_frame;

  // Peer receivers
  logic        pa_done;
  logic        pa_ok;
  logic [81:0] pa_word;
  logic        pa_crc_err;
  logic        pb_done;
  logic        pb_ok;
  logic [81:0] pb_word;
  logic        pb_crc_err;

  xchg_rx u_xchg_rx_a (
    .rx_clk(pa_clk_int),
    .rx_rst_n(pa_rst_n),
    .data(pa_data),
    .frame(pa_frame),
    .clk(clk),
    .rst_n(pa_rd_rst_n),
    .done(pa_done),
    .ok(pa_ok),
    .word(pa_word),
    .crc_err(pa_crc_err)
  );

  xchg_rx u_xchg_rx_b (
    .rx_clk(pb_clk_int),
    .rx_rst_n(pb_rst_n),
    .data(pb_data),
    .frame(pb_frame),
    .clk(clk),
    .rst_n(pb_rd_rst_n),
    .done(pb_done),
    .ok(pb_ok),
    .word(pb_word),
    .crc_err(pb_crc_err)
  );

  // Voter
  logic        cfg_load;
  logic [81:0] cfg_word;
  logic        peer_a_valid;
  logic        peer_b_valid;
  logic [4:0]  ev_mismatch;
  logic [4:0]  ev_no_majority;
  logic [4:0]  ev_repairs;
  logic        ev_no_peer;
  logic        ev_peer_a_missing;
  logic        ev_peer_b_missing;
  logic        ev_slots;

  voter u_voter (
    .clk(clk),
    .rst_n(core_rst_n),
    .loc_done(loc_done),
    .loc_valid(loc_valid),
    .loc_input(loc_input),
    .loc_class(loc_class),
    .loc_first(loc_first),
    .vote(vote),
    .counting(counting),
    .all_ready(all_ready),
    .busy(voter_busy),
    .gone_flag(gone_flag),
    .pa_rst_n(pa_rd_rst_n),
    .pb_rst_n(pb_rd_rst_n),
    .pa_done(pa_done),
    .pa_ok(pa_ok),
    .pa_word(pa_word),
    .pb_done(pb_done),
    .pb_ok(pb_ok),
    .pb_word(pb_word),
    .vote_query(vote_query),
    .vote_query_input(vote_query_input),
    .vote_class_valid(vote_class_valid),
    .vote_class(vote_class),
    .vote_move_valid(vote_move_valid),
    .vote_move(vote_move),
    .vote_move_input(vote_move_input),
    .vote_move_class(vote_move_class),
    .op_valid(voter_op_valid),
    .op_addr(voter_op_addr),
    .op_kind(voter_op_kind),
    .op_full(op_full),
    .ops_idle(bank_ops_idle),
    .cfg_load(cfg_load),
    .cfg_word(cfg_word),
    .peer_a_valid(peer_a_valid),
    .peer_b_valid(peer_b_valid),
    .ev_mismatch(ev_mismatch),
    .ev_no_majority(ev_no_majority),
    .ev_repairs(ev_repairs),
    .ev_no_peer(ev_no_peer),
    .ev_peer_a_missing(ev_peer_a_missing),
    .ev_peer_b_missing(ev_peer_b_missing),
    .ev_slots(ev_slots)
  );

  // Configuration transmitter
  logic [5:0] config_data;
  logic       config_frame;

  cfg_tx u_cfg_tx (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .tx_clk(cfg_clk),
    .load(cfg_load),
    .word(cfg_word),
    .data(config_data),
    .frame(config_frame),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Configuration pins, launched on the falling edge of cfg_clk like the grant
  // pins. Launched with the edge they held for 0.07 ns at the fast corner,
  // and only behind two delay cells a pin.
  always_latch begin
    if (!cfg_clk) begin
      cfg_data = config_data;
      cfg_frame = config_frame;
    end
  end

  // Memory BIST
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic [7:0] bist_fail_banks;
  logic       ev_bist_fail;

  mbist u_mbist (
    .clk(clk),
    .rst_n(chip_rst_n),
    .start(bist_start),
    .allow(soft_core | soft_req),
    .bist_rdata(bist_rdata),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_banks(bist_fail_banks),
    .ev_fail(ev_bist_fail)
  );

  // SPI slave and registers
  spi_regs #(
    .NCLASS(NCLASS)
  ) u_spi_regs (
    .spi_sck(spi_sck_int),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk),
    .rst_n(chip_rst_n),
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
    .st_fill_done(running),
    .st_counting(counting),
    .st_peer_a_valid(peer_a_valid),
    .st_peer_b_valid(peer_b_valid),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_banks(bist_fail_banks),
    .ev_overrun(ev_overrun),
    .ev_no_peer(ev_no_peer),
    .ev_ecc_double(ev_ecc_double),
    .ev_bist_fail(ev_bist_fail),
    .ev_parity(ev_parity),
    .ev_class(ev_class),
    .ev_dropped(ev_dropped),
    .ev_saturated(ev_saturated),
    .ev_peer_a_crc(pa_crc_err),
    .ev_peer_b_crc(pb_crc_err),
    .ev_peer_a_missing(ev_peer_a_missing),
    .ev_peer_b_missing(ev_peer_b_missing),
    .ev_slots(ev_slots),
    .ev_ecc_single(ev_ecc_single),
    .ev_ecc_double_count(ev_ecc_double_count),
    .ev_mismatch(ev_mismatch),
    .ev_no_majority(ev_no_majority),
    .ev_repairs(ev_repairs),
    .alarm(alarm)
  );

endmodule
