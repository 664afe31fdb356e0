// SPI register block: configuration, status, alarms, queue access, BIST start
// and the event counters, all on clk, behind the spi_shift logic on spi_sck.
// Each command crosses as a toggle through a synchronizer, and the held address
// and data are copied into clk registers on its edge and acted on a cycle
// later. A read loads the holding register that spi_shift sends out.
module spi_regs #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  output logic        soft_core,
  output logic        soft_req,
  output logic        soft_pa,
  output logic        soft_pb,
  output logic        scrub_en,
  output logic        bist_start,
  output logic [1:0]  inject,
  output logic [2:0]  inject_bank,
  output logic        q_req,
  output logic        q_write,
  output logic [2:0]  q_bank,
  output logic [7:0]  q_addr,
  output logic [24:0] q_wdata,
  input  logic        inject_taken,
  input  logic        q_done,
  input  logic [24:0] q_rdata,
  input  logic        st_fill_done,
  input  logic        st_counting,
  input  logic        st_peer_a_valid,
  input  logic        st_peer_b_valid,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_fail_banks,
  input  logic        ev_overrun,
  input  logic        ev_no_peer,
  input  logic        ev_ecc_double,
  input  logic        ev_bist_fail,
  input  logic        ev_parity,
  input  logic        ev_class,
  input  logic        ev_dropped,
  input  logic        ev_saturated,
  input  logic        ev_peer_a_crc,
  input  logic        ev_peer_b_crc,
  input  logic        ev_peer_a_missing,
  input  logic        ev_peer_b_missing,
  input  logic        ev_slots,
  input  logic [3:0]  ev_ecc_single,
  input  logic [3:0]  ev_ecc_double_count,
  input  logic [4:0]  ev_mismatch,
  input  logic [4:0]  ev_no_majority,
  input  logic [4:0]  ev_repairs,
  output logic        alarm
);

  localparam int COUNTERS = 15;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_ALARM = 7'h04;
  localparam logic [6:0] ADDR_BIST = 7'h05;
  localparam logic [6:0] ADDR_INJECT = 7'h06;
  localparam logic [6:0] ADDR_QADDR = 7'h07;
  localparam logic [6:0] ADDR_QDATA_LO = 7'h08;
  localparam logic [6:0] ADDR_QDATA_HI = 7'h09;
  localparam logic [6:0] ADDR_QCMD = 7'h0A;
  localparam logic [6:0] ADDR_COUNTER = 7'h10;

  logic [6:0]  shift_address;
  logic [15:0] shift_write_data;
  logic        read_toggle;
  logic        write_toggle;
  logic [15:0] read_hold;
  logic        read_ack;

  logic        read_sync;
  logic        write_sync;
  logic        read_seen;
  logic        write_seen;
  logic        read_edge;
  logic        write_edge;
  logic        read_go;
  logic        write_go;
  logic [6:0]  address;
  logic [15:0] write_data;

  logic [4:0]  ctrl;
  logic [3:0]  alarm_bits;
  logic [3:0]  alarm_events;
  logic        q_busy;
  logic        q_idle;
  logic        core_held;
  logic        write_ctrl;
  logic        write_alarm;
  logic        write_bist;
  logic        write_inject;
  logic        write_qaddr;
  logic        write_qdata_lo;
  logic        write_qdata_hi;
  logic        write_qcmd;
  logic [15:0] read_value;

  logic [15:0] counter [COUNTERS];
  logic [4:0]  amount [COUNTERS];

  // SCK-domain shifter
  spi_shift u_shift (
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .address(shift_address),
    .write_data(shift_write_data),
    .read_toggle(read_toggle),
    .write_toggle(write_toggle),
    .read_data(read_hold),
    .read_ack(read_ack)
  );

  // Command handoff
  sync_2ff u_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_toggle),
    .q(read_sync)
  );

  sync_2ff u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_toggle),
    .q(write_sync)
  );

  assign read_edge = read_sync ^ read_seen;
  assign write_edge = write_sync ^ write_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      write_seen <= 1'b0;
      read_go <= 1'b0;
      write_go <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      read_seen <= read_sync;
      write_seen <= write_sync;
      read_go <= read_edge;
      write_go <= write_edge;
      if (read_edge | write_edge) begin
        address <= shift_address;
      end
      if (write_edge) begin
        write_data <= shift_write_data;
      end
    end
  end

  // Write decode
  assign write_ctrl = write_go & (address == ADDR_CTRL);
  assign write_alarm = write_go & (address == ADDR_ALARM);
  assign write_bist = write_go & (address == ADDR_BIST);
  assign write_inject = write_go & (address == ADDR_INJECT);
  assign write_qaddr = write_go & (address == ADDR_QADDR) & ~q_busy;
  assign write_qdata_lo = write_go & (address == ADDR_QDATA_LO) & ~q_busy;
  assign write_qdata_hi = write_go & (address == ADDR_QDATA_HI) & ~q_busy;
  assign write_qcmd = write_go & (address == ADDR_QCMD) & q_idle;

  // Control, BIST and injection
  assign soft_core = ctrl[0];
  assign soft_req = ctrl[1];
  assign soft_pa = ctrl[2];
  assign soft_pb = ctrl[3];
  assign scrub_en = ctrl[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 5'b10000;
      bist_start <= 1'b0;
      inject <= '0;
      inject_bank <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl <= write_data[4:0];
      end
      bist_start <= write_bist & write_data[0];
      if (write_inject) begin
        inject <= write_data[1:0];
        inject_bank <= write_data[6:4];
      end else if (inject_taken) begin
        inject <= '0;
      end
    end
  end

  // Alarms, a new event wins over a clear of the same cycle
  assign alarm_events = {ev_bist_fail, ev_ecc_double, ev_no_peer, ev_overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_bits <= '0;
      alarm <= 1'b0;
    end else begin
      alarm_bits <= (alarm_bits & ~({4{write_alarm}} & write_data[3:0])) | alarm_events;
      alarm <= |alarm_bits;
    end
  end

  // Queue access. A core in soft reset answers no command, so QCMD takes none
  // then and drops one in flight instead of staying busy.
  assign core_held = ctrl[0] | ctrl[1];
  assign q_idle = ~q_busy & ~core_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_busy <= 1'b0;
      q_req <= 1'b0;
      q_write <= 1'b0;
      q_bank <= '0;
      q_addr <= '0;
      q_wdata <= '0;
    end else begin
      q_req <= write_qcmd & (write_data[1:0] != 2'b00) & (write_data[1:0] != 2'b11);
      if (write_qcmd & (write_data[1:0] == 2'b01)) begin
        q_busy <= 1'b1;
        q_write <= 1'b0;
      end else if (write_qcmd & (write_data[1:0] == 2'b10)) begin
        q_busy <= 1'b1;
        q_write <= 1'b1;
      end else if (q_done | core_held) begin
        q_busy <= 1'b0;
      end
      if (write_qaddr) begin
        q_bank <= write_data[10:8];
        q_addr <= write_data[7:0];
      end
      if (q_busy & q_done & ~q_write) begin
        q_wdata <= q_rdata;
      end else begin
        if (write_qdata_lo) begin
          q_wdata[15:0] <= write_data;
        end
        if (write_qdata_hi) begin
          q_wdata[24:16] <= write_data[8:0];
        end
      end
    end
  end

  // Event counters, 16 bits, saturating. A write clears, and an event of the
  // same cycle still counts after the clear.
  assign amount[0] = {4'd0, ev_parity};
  assign amount[1] = {4'd0, ev_class};
  assign amount[2] = {4'd0, ev_overrun};
  assign amount[3] = {4'd0, ev_dropped};
  assign amount[4] = {4'd0, ev_saturated};
  assign amount[5] = ev_mismatch;
  assign amount[6] = ev_no_majority;
  assign amount[7] = {4'd0, ev_peer_a_crc};
  assign amount[8] = {4'd0, ev_peer_b_crc};
  assign amount[9] = {4'd0, ev_peer_a_missing};
  assign amount[10] = {4'd0, ev_peer_b_missing};
  assign amount[11] = {1'b0, ev_ecc_single};
  assign amount[12] = {1'b0, ev_ecc_double_count};
  assign amount[13] = {4'd0, ev_slots};
  assign amount[14] = ev_repairs;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear;
    logic [16:0] sum;

    assign clear = write_go & (address == ADDR_COUNTER + 7'(i));
    assign sum = {1'b0, clear ? 16'd0 : counter[i]} + {12'd0, amount[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Read mux and holding register
  always_comb begin
    read_value = 16'd0;
    case (address)
      ADDR_ID: read_value = 16'h4B53;
      ADDR_CONFIG: read_value = 16'(NCLASS);
      ADDR_CTRL: read_value = {11'd0, ctrl};
      ADDR_STATUS: read_value = {8'd0, alarm, bist_fail, bist_done, bist_busy, st_peer_b_valid, st_peer_a_valid, st_counting, st_fill_done};
      ADDR_ALARM: read_value = {12'd0, alarm_bits};
      ADDR_BIST: read_value = {bist_fail_banks, 8'd0};
      ADDR_INJECT: read_value = {9'd0, inject_bank, 2'd0, inject};
      ADDR_QADDR: read_value = {5'd0, q_bank, q_addr};
      ADDR_QDATA_LO: read_value = q_wdata[15:0];
      ADDR_QDATA_HI: read_value = {7'd0, q_wdata[24:16]};
      ADDR_QCMD: read_value = {15'd0, q_busy};
      default: begin
        if ((address >= ADDR_COUNTER) && (address < ADDR_COUNTER + 7'(COUNTERS))) begin
          read_value = counter[address[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
      read_ack <= 1'b0;
    end else if (read_go) begin
      read_hold <= read_value;
      read_ack <= read_seen;
    end
  end

endmodule
