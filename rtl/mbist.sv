// Memory BIST: March C- over all eight bank SRAMs at once, solid backgrounds.
// One operation runs each cycle, so a read and the write to the same word never
// share an edge. Each bank registers these outputs beside its SRAM, so read data
// comes back three cycles after the read is issued. It is compared per bank, and
// a failing bank stays marked until the next start.
module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         allow,
  input  logic [255:0] bist_rdata,
  output logic         bist_sel,
  output logic         bist_wen,
  output logic [7:0]   bist_waddr,
  output logic [31:0]  bist_wdata,
  output logic         bist_ren,
  output logic [7:0]   bist_raddr,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [7:0]   fail_banks,
  output logic         ev_fail
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_RUN   = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  logic [1:0] state;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0
  logic running;
  logic descending;
  logic write_only;
  logic read_only;
  logic reading;
  logic writing;
  logic last_address;
  logic address_done;
  logic start_accepted;

  assign running = (state == STATE_RUN);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_only = (element == 3'd0);
  assign read_only = (element == 3'd5);
  assign reading = running && !write_only && !write_phase;
  assign writing = running && (write_only || write_phase);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign address_done = write_only || read_only || write_phase;
  assign start_accepted = start && allow && (state == STATE_IDLE);

  assign busy = (state != STATE_IDLE);
  assign bist_sel = busy;
  assign bist_wen = writing;
  assign bist_ren = reading;
  assign bist_waddr = address;
  assign bist_raddr = address;
  assign bist_wdata = {32{element[0]}};

  // Read checks, three cycles behind the read
  logic       check_sent;
  logic       expect_sent;
  logic       check_pending;
  logic       expect_pending;
  logic       check_now;
  logic [7:0] expect_bank;
  logic [7:0] mismatch;
  logic [7:0] fail_next;
  logic       finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sent <= 1'b0;
      expect_sent <= 1'b0;
      check_pending <= 1'b0;
      expect_pending <= 1'b0;
      check_now <= 1'b0;
    end else begin
      check_sent <= reading;
      expect_sent <= !element[0];
      check_pending <= check_sent;
      expect_pending <= expect_sent;
      check_now <= check_pending;
    end
  end

  // One copy of the expected value for each bank's compare, placed in the
  // bank's region, so that only the compare's result crosses the die. With
  // one flop for all eight, its path ran out to a bank and back to ev_fail
  // (-0.980 ns on sign-off's extraction of C28 after its ECO).
  bank_copies u_expect_bank (
    .clk(clk),
    .rst_n(rst_n),
    .d(expect_pending),
    .q(expect_bank)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mismatch[b] = (bist_rdata[32*b +: 32] != {32{expect_bank[b]}});
    end
  end

  assign fail_next = (check_now && busy) ? (fail_banks | mismatch) : fail_banks;
  assign finish = (state == STATE_DRAIN) && allow && !check_sent && !check_pending;

  // Sequencer. Dropping allow aborts the run and leaves done low. The banks
  // hand their SRAMs back on the second edge after, ahead of the zero fill's
  // first write on the fourth edge after the core's reset source clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (start_accepted) begin
      state <= STATE_RUN;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (!allow || finish) begin
      state <= STATE_IDLE;
    end else if (running) begin
      if (!address_done) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? (address - 8'd1) : (address + 8'd1);
        end else if (read_only) begin
          state <= STATE_DRAIN;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end
      end
    end
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail_banks <= 8'd0;
      ev_fail <= 1'b0;
    end else begin
      ev_fail <= finish && (fail_next != 8'd0);
      if (start_accepted) begin
        done <= 1'b0;
        fail_banks <= 8'd0;
      end else begin
        fail_banks <= fail_next;
        if (finish) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign fail = (fail_banks != 8'd0);

endmodule
