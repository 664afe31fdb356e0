// Counter bank: the 24-bit queue counts of two inputs in one two-port SRAM,
// updated read-modify-write. An operation reads its word on port B, is corrected
// in its third cycle, updated in its fourth and written back on port A in its
// fifth, so one operation can start every cycle. Results that an operation's read
// missed are forwarded to it, and cycles with nothing to do scrub one word each.
//
// An increment issues in the cycle it arrives. The bank takes an operation only
// in a cycle with no increment and outside hold, and issues it in that cycle,
// so it holds no work of its own: whatever it has taken reaches the status bits
// four cycles later, and operations that it has not taken wait in front of it.
module cnt_bank #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        scrub_en,
  input  logic        inc_valid,
  input  logic [7:0]  inc_addr,
  input  logic        hold,
  input  logic        op_valid,
  input  logic [7:0]  op_addr,
  input  logic [2:0]  op_kind,
  input  logic [24:0] op_data,
  output logic        op_full,
  output logic        rd_valid,
  output logic [24:0] rd_data,
  output logic        st_valid,
  output logic [7:0]  st_addr,
  output logic        st_set,
  output logic        ops_idle,
  output logic        ready,
  input  logic [1:0]  inject,
  output logic        inject_taken,
  output logic        ecc_single,
  output logic        ecc_double,
  output logic        sat,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [7:0]  bist_waddr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [7:0]  bist_raddr,
  output logic [31:0] bist_rdata
);

  localparam logic [2:0] KIND_DECREMENT = 3'd0;
  localparam logic [2:0] KIND_INCREMENT = 3'd1;
  localparam logic [2:0] KIND_FLOOR     = 3'd2;
  localparam logic [2:0] KIND_READ      = 3'd3;
  localparam logic [2:0] KIND_WRITE     = 3'd4;

  localparam logic [24:0] COUNT_MAX = 25'h0FF_FFFF;
  localparam logic [24:0] COUNT_MIN = 25'h100_0000;

  // Zero fill
  logic       filling;
  logic       filled;
  logic [7:0] fill_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      filled <= 1'b0;
      fill_addr <= 8'd0;
    end else if (!filled) begin
      filling <= 1'b1;
      if (filling) begin
        fill_addr <= fill_addr + 8'd1;
        if (fill_addr == 8'hFF) begin
          filling <= 1'b0;
          filled <= 1'b1;
        end
      end
    end
  end

  assign ready = filled;

  // Issue: an arriving increment, then an operation, then the scrubber.
  // Operations are refused in reset, during the zero fill, in a cycle with an
  // increment and while hold is high, from a mark's pop until after
  // loc_start. An operation taken before the pop has then reached the status
  // bits by the snapshot, and one waiting in front of the bank at the pop
  // goes into the next slot's snapshot.
  logic       op_take;
  logic       issue_inc;
  logic       issue_scrub;
  logic       issue_valid;
  logic [7:0] issue_addr;
  logic [2:0] issue_kind;
  logic [7:0] scrub_addr;

  assign op_full = !filled || inc_valid || hold;
  assign op_take = op_valid && !op_full;
  assign issue_inc = filled && inc_valid;
  assign issue_scrub = filled && !inc_valid && !op_take && scrub_en;
  assign issue_valid = issue_inc || op_take || issue_scrub;

  always_comb begin
    if (inc_valid) begin
      issue_addr = inc_addr;
      issue_kind = KIND_INCREMENT;
    end else if (op_take) begin
      issue_addr = op_addr;
      issue_kind = op_kind;
    end else begin
      issue_addr = scrub_addr;
      issue_kind = KIND_READ;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr <= 8'd0;
    end else if (issue_scrub) begin
      scrub_addr <= scrub_addr + 8'd1;
    end
  end

  // BIST port registers
  // The controller drives all eight banks, so each bank registers its
  // outputs beside the SRAM to keep the broadcast nets away from the macro
  // pins. They run on the chip reset, like the controller. The eight banks'
  // copies have the same inputs, and synthesis would merge them back into one
  // set of flops without the keep.
  logic        test_sel;
  logic        test_write;
  logic [7:0]  test_write_addr;
  logic [31:0] test_write_data;
  logic        test_read;
  logic [7:0]  test_read_addr;

  (* keep *)
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      test_sel <= 1'b0;
      test_write <= 1'b0;
      test_write_addr <= 8'd0;
      test_write_data <= 32'd0;
      test_read <= 1'b0;
      test_read_addr <= 8'd0;
    end else begin
      test_sel <= bist_sel;
      test_write <= bist_wen;
      test_write_addr <= bist_waddr;
      test_write_data <= bist_wdata;
      test_read <= bist_ren;
      test_read_addr <= bist_raddr;
    end
  end

  // SRAM
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_word;
  logic [31:0] sram_word;

  sram_2p_256x32 u_sram (
    .clk(clk),
    .rst_n(chip_rst_n),
    .rd_en(issue_valid),
    .rd_addr(issue_addr),
    .rd_data(sram_word),
    .wr_en(write_enable),
    .wr_addr(write_addr),
    .wr_data(write_word),
    .bist_sel(test_sel),
    .bist_wen(test_write),
    .bist_waddr(test_write_addr),
    .bist_wdata(test_write_data),
    .bist_ren(test_read),
    .bist_raddr(test_read_addr)
  );

  assign bist_rdata = sram_word;

  // Read stage: the word is on its way out of the macro
  logic        read_valid;
  logic        read_scrub;
  logic [2:0]  read_kind;
  logic [7:0]  read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_scrub <= 1'b0;
      read_kind <= 3'd0;
      read_addr <= 8'd0;
    end else begin
      read_valid <= issue_valid;
      read_scrub <= issue_scrub;
      read_kind <= issue_kind;
      read_addr <= issue_addr;
    end
  end

  // Correct stage: the word sits in the capture flop
  logic        correct_valid;
  logic        correct_scrub;
  logic [2:0]  correct_kind;
  logic [7:0]  correct_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      correct_scrub <= 1'b0;
      correct_kind <= 3'd0;
      correct_addr <= 8'd0;
    end else begin
      correct_valid <= read_valid;
      correct_scrub <= read_scrub;
      correct_kind <= read_kind;
      correct_addr <= read_addr;
    end
  end

  logic [24:0] stored_count;
  logic        error_single;
  logic        error_double;

  secded_dec u_decode (
    .word(sram_word[30:0]),
    .count(stored_count),
    .single_error(error_single),
    .double_error(error_double)
  );

  // Forwarding. Up to four older operations have not written their words when
  // this one is read, the oldest of them on the same edge as the read.
  logic        update_valid;
  logic        update_scrub;
  logic [2:0]  update_kind;
  logic [7:0]  update_addr;
  logic [24:0] update_base;
  logic        update_forward;
  logic        update_single;
  logic        update_double;
  logic        recent_valid;
  logic [7:0]  recent_addr;
  logic [24:0] recent_count;
  logic        older_valid;
  logic [7:0]  older_addr;
  logic [24:0] older_count;
  logic        oldest_valid;
  logic [7:0]  oldest_addr;
  logic [24:0] oldest_count;
  logic        hit_update;
  logic        hit_recent;
  logic        hit_older;
  logic        hit_oldest;
  logic        correct_write;
  logic        word_checked;
  logic [24:0] correct_base;

  assign hit_update = update_valid && (update_addr == correct_addr);
  assign hit_recent = recent_valid && (recent_addr == correct_addr);
  assign hit_older = older_valid && (older_addr == correct_addr);
  assign hit_oldest = oldest_valid && (oldest_addr == correct_addr);
  // A write takes its count from op_data here, two cycles after it issued.
  // Writes come only from the core's command register, which holds the count
  // until the command is done, so the bank keeps no copy of it.
  assign correct_write = (correct_kind == KIND_WRITE);

  // A word that a newer result replaces, or that a write overwrites, reports no error
  assign word_checked = correct_valid && !correct_write
                      && !hit_update && !hit_recent && !hit_older && !hit_oldest;

  always_comb begin
    if (correct_write) begin
      correct_base = op_data;
    end else if (hit_recent) begin
      correct_base = recent_count;
    end else if (hit_older) begin
      correct_base = older_count;
    end else if (hit_oldest) begin
      correct_base = oldest_count;
    end else if (error_double) begin
      correct_base = 25'd0;
    end else begin
      correct_base = stored_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_scrub <= 1'b0;
      update_kind <= 3'd0;
      update_addr <= 8'd0;
      update_base <= 25'd0;
      update_forward <= 1'b0;
      update_single <= 1'b0;
      update_double <= 1'b0;
    end else begin
      update_valid <= correct_valid;
      update_scrub <= correct_scrub;
      update_kind <= correct_kind;
      update_addr <= correct_addr;
      update_base <= correct_base;
      update_forward <= hit_update && !correct_write;
      update_single <= word_checked && error_single;
      update_double <= word_checked && error_double;
    end
  end

  // Update stage
  logic [24:0] base_count;
  logic [24:0] new_count;
  logic        saturated;
  logic        base_above_one;
  logic        base_above_zero;
  logic        new_positive;

  // Back-to-back operations on one address take the result of the one ahead
  // straight from its result register. This is the one-cycle loop of the bank.
  assign base_count = update_forward ? recent_count : update_base;

  always_comb begin
    new_count = base_count;
    saturated = 1'b0;
    case (update_kind)
      KIND_INCREMENT: begin
        if (base_count == COUNT_MAX) begin
          saturated = 1'b1;
        end else begin
          new_count = base_count + 25'd1;
        end
      end
      KIND_DECREMENT: begin
        if (base_count != COUNT_MIN) begin
          new_count = base_count - 25'd1;
        end
      end
      KIND_FLOOR: begin
        if (!base_count[24] && (base_count != 25'd0)) begin
          new_count = base_count - 25'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // The new status bit is taken from the base count, beside the adder
  assign base_above_one = !base_count[24] && (base_count[23:1] != 23'd0);
  assign base_above_zero = base_above_one || (base_count == 25'd1);

  always_comb begin
    case (update_kind)
      KIND_INCREMENT: new_positive = !base_count[24];
      KIND_DECREMENT: new_positive = base_above_one;
      KIND_FLOOR: new_positive = base_above_one;
      default: new_positive = base_above_zero;
    endcase
  end

  // Result registers, then the write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_addr <= 8'd0;
      recent_count <= 25'd0;
      older_valid <= 1'b0;
      older_addr <= 8'd0;
      older_count <= 25'd0;
      oldest_valid <= 1'b0;
      oldest_addr <= 8'd0;
      oldest_count <= 25'd0;
    end else begin
      recent_valid <= update_valid;
      recent_addr <= update_addr;
      recent_count <= new_count;
      older_valid <= recent_valid;
      older_addr <= recent_addr;
      older_count <= recent_count;
      oldest_valid <= older_valid;
      oldest_addr <= older_addr;
      oldest_count <= older_count;
    end
  end

  // Write stage, with error injection
  logic [5:0]  new_check;
  logic [31:0] clean_word;
  logic        inject_used;
  logic        inject_now;

  secded_enc u_encode (
    .count(recent_count),
    .check(new_check)
  );

  assign write_enable = filling || recent_valid;
  assign write_addr = filling ? fill_addr : recent_addr;
  assign inject_now = write_enable && (inject != 2'b00) && !inject_used;

  assign clean_word = filling ? 32'd0 : {1'b0, new_check, recent_count};
  assign write_word = clean_word ^ {30'd0, inject_now && inject[1], inject_now};

  // An armed injection is used once and stays spent until the request drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_now;
      if (inject == 2'b00) begin
        inject_used <= 1'b0;
      end else if (inject_now) begin
        inject_used <= 1'b1;
      end
    end
  end

  // Status and events, presented while the word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_set <= 1'b0;
      rd_valid <= 1'b0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
      sat <= 1'b0;
    end else begin
      st_valid <= update_valid && (int'(update_addr[2:0]) < NCLASS);
      st_set <= update_valid && new_positive;
      rd_valid <= update_valid && !update_scrub && (update_kind == KIND_READ);
      ecc_single <= update_single;
      ecc_double <= update_double;
      sat <= update_valid && saturated;
    end
  end

  assign st_addr = recent_addr;
  assign rd_data = recent_count;

  // Operations in flight
  logic read_taken;
  logic correct_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      correct_taken <= 1'b0;
    end else begin
      read_taken <= op_take;
      correct_taken <= read_taken;
    end
  end

  // Blind to increments, so that a burst of requests does not hold it low,
  // and to operations not yet taken, which the core adds. It rises one cycle
  // before the last taken operation's status update, because the voter's
  // class query that waits for it is registered.
  assign ops_idle = !op_take && !read_taken && !correct_taken;

endmodule
