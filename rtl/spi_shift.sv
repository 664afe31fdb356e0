// SPI slave shift logic on spi_sck. The command byte raises a read toggle and
// the last data bit a write toggle, both toward clk; the address and write data
// stay in their holding registers until the next transfer replaces them. Read
// data is loaded from the clk side at the first data bit once the returned
// toggle shows that it is there.
module spi_shift (
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  output logic [6:0]  address,
  output logic [15:0] write_data,
  output logic        read_toggle,
  output logic        write_toggle,
  input  logic [15:0] read_data,
  input  logic        read_ack
);

  logic        select_n;
  logic [5:0]  count;
  logic [14:0] shift;
  logic        write;
  logic        ack_sync;
  logic        command_end;
  logic        data_start;
  logic        data_end;

  // Shifter and bit count, cleared while spi_csn is high. The chip reset also
  // clears them, so a transfer that overlaps it is too short to write.
  assign select_n = ~spi_csn & rst_n;
  assign command_end = (count == 6'd7);
  assign data_start = (count == 6'd15);
  assign data_end = (count == 6'd31);

  sync_2ff u_ack_sync (
    .clk(spi_sck),
    .rst_n(rst_n),
    .d(read_ack),
    .q(ack_sync)
  );

  always_ff @(posedge spi_sck or negedge select_n) begin
    if (!select_n) begin
      count <= '0;
      shift <= '0;
      spi_miso <= 1'b0;
    end else begin
      if (!count[5]) begin
        count <= count + 6'd1;
      end
      if (data_start) begin
        shift <= (ack_sync == read_toggle) ? read_data[14:0] : 15'd0;
        spi_miso <= (ack_sync == read_toggle) & read_data[15];
      end else begin
        shift <= {shift[13:0], spi_mosi};
        spi_miso <= (count > 6'd15) & (count < 6'd31) & shift[14];
      end
    end
  end

  // Held command and data, kept across spi_csn
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write <= 1'b0;
      read_toggle <= 1'b0;
      write_data <= '0;
      write_toggle <= 1'b0;
    end else begin
      if (command_end) begin
        address <= {shift[5:0], spi_mosi};
        write <= shift[6];
        read_toggle <= ~read_toggle;
      end
      if (data_end & write) begin
        write_data <= {shift[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

endmodule
