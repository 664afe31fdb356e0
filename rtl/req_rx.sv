// Requests and marks are captured on req_clk, checked, tagged and written
// into a 32-entry asynchronous FIFO that clk reads one entry a cycle. The
// write pointer advances on the capture edge and the entry lands in memory one
// req_clk cycle later, so the read side passes the Gray pointer through a
// third flop before it reads the entry. That keeps the mark-to-pop latency
// within four clk cycles at worst phase.
module req_rx #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic        req_clk,
  input  logic        req_rst_n,
  input  logic [11:0] req_data,
  input  logic        req_valid,
  input  logic        req_mark,
  input  logic        clk,
  input  logic        rd_rst_n,
  input  logic        hold,
  output logic        rx_valid,
  output logic        rx_request,
  output logic [3:0]  rx_input,
  output logic [3:0]  rx_output,
  output logic [2:0]  rx_class,
  output logic        rx_parity_error,
  output logic        rx_class_error,
  output logic        rx_mark,
  output logic        rx_overrun,
  // The entry that rx_valid and the rx_ fields show in the next cycle, for
  // registers that copy them elsewhere on the die
  output logic        rx_next_valid,
  output logic        rx_next_request,
  output logic [3:0]  rx_next_input,
  output logic [3:0]  rx_next_output,
  output logic [2:0]  rx_next_class,
  output logic        rx_next_parity_error,
  output logic        rx_next_class_error,
  output logic        rx_next_mark
);

  localparam int DEPTH = 32;
  localparam int ENTRY_WIDTH = 16;
  localparam logic [4:0] MARK_SPACING = 5'd23;
  localparam logic [3:0] CLASS_LIMIT = 4'(NCLASS);

  // Pointers, 5 address bits and a wrap bit
  logic [5:0] write_bin;
  logic [5:0] write_gray;
  logic [5:0] write_bin_next;
  logic [5:0] write_gray_next;
  logic [5:0] read_gray_sync;
  logic       full;
  logic       advance;

  assign write_bin_next = write_bin + 6'd1;
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full = write_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]};
  assign advance = (req_valid | req_mark) & ~full;

  // Capture
  logic [11:0] capture_data;
  logic        capture_valid;
  logic        capture_mark;
  logic        capture_write;
  logic [4:0]  capture_addr;

  always_ff @(posedge req_clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_mark <= 1'b0;
      capture_write <= 1'b0;
      capture_addr <= '0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      capture_data <= req_data;
      capture_valid <= req_valid;
      capture_mark <= req_mark;
      capture_write <= advance;
      capture_addr <= write_bin[4:0];
      if (advance) begin
        write_bin <= write_bin_next;
        write_gray <= write_gray_next;
      end
    end
  end

  // Mark spacing in request cycles, saturating at the legal minimum
  logic [4:0] since_mark;
  logic       overrun;

  assign overrun = capture_mark & (since_mark != MARK_SPACING);

  always_ff @(posedge req_clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      since_mark <= MARK_SPACING;
    end else if (capture_mark) begin
      since_mark <= 5'd1;
    end else if (since_mark != MARK_SPACING) begin
      since_mark <= since_mark + 5'd1;
    end
  end

  // Checks and entry
  logic                   parity_error;
  logic                   class_error;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign parity_error = capture_valid & (^capture_data);
  assign class_error = capture_valid & ({1'b0, capture_data[3:1]} >= CLASS_LIMIT);
  assign write_entry = {capture_valid, capture_data[11:1], parity_error, class_error, capture_mark, overrun};

  // Entry memory
  logic [ENTRY_WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge req_clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (capture_write) begin
      memory[capture_addr] <= write_entry;
    end
  end

  // Read pointer into req_clk
  logic [5:0] read_bin;
  logic [5:0] read_gray;

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk(req_clk),
      .rst_n(req_rst_n),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  // Write pointer into clk, plus the third stage
  logic [5:0] write_gray_sync;
  logic [5:0] write_gray_late;

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rd_rst_n),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_sync;
    end
  end

  // Pop
  logic [5:0]             read_bin_next;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] read_entry;

  assign read_bin_next = read_bin + 6'd1;
  assign pop = (read_gray != write_gray_late) & ~hold;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      rx_valid <= 1'b0;
      read_entry <= '0;
    end else begin
      rx_valid <= pop;
      if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_entry <= memory[read_bin[4:0]];
      end
    end
  end

  assign {rx_request, rx_input, rx_output, rx_class, rx_parity_error, rx_class_error, rx_mark, rx_overrun} = read_entry;

  // A copy loaded with pop as enable from these holds what rx_valid and the
  // fields hold, cycle for cycle, once it shares their reset
  logic rx_next_overrun;

  assign rx_next_valid = pop;
  assign {rx_next_request, rx_next_input, rx_next_output, rx_next_class, rx_next_parity_error, rx_next_class_error,
          rx_next_mark, rx_next_overrun} = memory[read_bin[4:0]];

endmodule
