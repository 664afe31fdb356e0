// Two-port 256x32 SRAM with the BIST port mux and the read capture flop
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [7:0]  bist_waddr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [7:0]  bist_raddr
);

  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] macro_dout;

  // Test mux
  assign write_enable = bist_sel ? bist_wen : wr_en;
  assign write_addr   = bist_sel ? bist_waddr : wr_addr;
  assign write_data   = bist_sel ? bist_wdata : wr_data;
  assign read_enable  = bist_sel ? bist_ren : rd_en;
  assign read_addr    = bist_sel ? bist_raddr : rd_addr;

  // Port A writes and port B reads. The macro's own BIST inputs are tied off.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // The read takes most of the cycle, and the capture flop has nothing in
  // front of it. It runs on the chip reset because BIST uses it while the core
  // is held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
