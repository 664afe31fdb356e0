// Each legal mark popped while every bank is ready starts a slot. Pops stop
// at the mark, loc_start follows at pop+4, or later while the voter has not
// yet handed over its operations, and the vote comes at exactly pop+54. The
// banks take no operation from the pop to loc_start and issue every increment
// in the cycle it arrives, so their work up to the pop has reached the status
// bits by pop+4 and loc_start waits for none of it. Counting starts after the second slot mark that follows the first
// all-ready vote; the core gates each bank's increments with it.
module slot_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_rst_n,
  input  logic        rx_valid,
  input  logic        rx_request,
  input  logic [3:0]  rx_input,
  input  logic [3:0]  rx_output,
  input  logic [2:0]  rx_class,
  input  logic        rx_parity_error,
  input  logic        rx_class_error,
  input  logic        rx_mark,
  input  logic        rx_overrun,
  output logic        rx_hold,
  input  logic [7:0]  bank_ready,
  input  logic        voter_busy,
  input  logic        all_ready,
  output logic        loc_start,
  output logic        vote,
  output logic        running,
  output logic        counting,
  output logic [7:0]  counting_bank,
  output logic        ev_parity,
  output logic        ev_class,
  output logic        ev_dropped,
  output logic        ev_overrun
);

  localparam logic [5:0] VOTE_DELAY = 6'd54;

  // Entry decode
  logic good_request;
  logic legal_mark;
  logic timer_free;
  logic slot_mark;
  logic lost_mark;
  logic [1:0] timer_active;

  assign good_request = rx_valid & rx_request & ~rx_parity_error & ~rx_class_error;
  assign legal_mark = rx_valid & rx_mark & ~rx_overrun;
  assign timer_free = ~(&timer_active);
  assign slot_mark = legal_mark & running & timer_free;

  // A third slot in flight has no vote timer, so its mark is treated as an
  // overrun. Legal mark spacing keeps at most two slots in flight.
  assign lost_mark = legal_mark & running & ~timer_free;

  // Snapshot start
  logic       hold;
  logic [1:0] settle;

  assign loc_start = hold & (settle == 2'd0) & ~voter_busy;
  assign rx_hold = hold | slot_mark;

  // The core keeps a register of the same next state beside its SPI read
  // return. Synthesis merged the two, and on C34 the one flop lay beside the
  // banks south of the matcher, from where the paths from running to the
  // FIFO's pop took 6.06 ns and missed setup by 0.170 ns. This one is kept
  // apart, so that it is placed with the logic that it drives.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= &bank_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      settle <= '0;
    end else begin
      if (slot_mark) begin
        hold <= 1'b1;
        settle <= 2'd3;
      end else begin
        if (loc_start) begin
          hold <= 1'b0;
        end
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
      end
    end
  end

  // Vote timers, two slots in flight
  logic [5:0] timer [2];
  logic [1:0] timer_load;
  logic [1:0] timer_expire;

  assign timer_load[0] = slot_mark & ~timer_active[0];
  assign timer_load[1] = slot_mark & timer_active[0];

  for (genvar t = 0; t < 2; t++) begin : g_timer
    assign timer_expire[t] = timer_active[t] & (timer[t] == 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_active[t] <= 1'b0;
        timer[t] <= '0;
      end else if (timer_load[t]) begin
        timer_active[t] <= 1'b1;
        timer[t] <= VOTE_DELAY - 6'd1;
      end else if (timer_active[t]) begin
        timer_active[t] <= ~timer_expire[t];
        timer[t] <= timer[t] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote <= 1'b0;
    end else begin
      vote <= |timer_expire;
    end
  end

  // Start-up
  // Slots still in flight at the first all-ready vote came after the voted
  // one, so they count toward the two marks to wait for.
  logic       fixed;
  logic [1:0] marks_to_go;
  logic [1:0] later_slots;

  assign later_slots = 2'(timer_active[0]) + 2'(timer_active[1]) + 2'(slot_mark);

  logic       counting_next;

  always_comb begin
    counting_next = counting;
    if (!fixed) begin
      if (all_ready) begin
        counting_next = later_slots >= 2'd2;
      end
    end else if (!counting && slot_mark) begin
      counting_next = marks_to_go == 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed <= 1'b0;
      marks_to_go <= '0;
      counting <= 1'b0;
    end else begin
      counting <= counting_next;
      if (!fixed) begin
        if (all_ready) begin
          fixed <= 1'b1;
          marks_to_go <= (later_slots >= 2'd2) ? 2'd0 : 2'd2 - later_slots;
        end
      end else if (!counting && slot_mark) begin
        marks_to_go <= marks_to_go - 2'd1;
      end
    end
  end

  // One copy of counting for each bank's increment gate, loaded with the same
  // next state under the same reset, so that each equals counting in every
  // cycle (make slot-ctrl-equiv proves it). The floorplan puts each copy in
  // its bank's region beside the bank's increment gate: run C27u missed
  // setup by 0.645 ns on counting through that gate.
  bank_copies u_counting_bank (
    .clk(clk),
    .rst_n(rst_n),
    .d(counting_next),
    .q(counting_bank)
  );

  // Events, counted even while the core is in reset
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      ev_parity <= 1'b0;
      ev_class <= 1'b0;
      ev_dropped <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      ev_parity <= rx_valid & rx_request & rx_parity_error;
      ev_class <= rx_valid & rx_request & ~rx_parity_error & rx_class_error;
      ev_dropped <= good_request & ~counting;
      ev_overrun <= (rx_valid & rx_mark & rx_overrun) | lost_mark;
    end
  end

endmodule
