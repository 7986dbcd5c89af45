// Dwell bank memory, one port, output register on the memory clock
module sfs_sram_sp512x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [31:0] wdata,
  output reg  [31:0] rdata
);

  wire [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The memory's clock-to-output is most of a half-rate period, so nothing sits ahead of this register
  always @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
