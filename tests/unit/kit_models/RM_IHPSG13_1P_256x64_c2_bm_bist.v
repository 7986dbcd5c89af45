// Behavioural 256x64 one-port memory for the unit benches, functional pins only
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] store [0:255];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      store[A_ADDR] <= (store[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= store[A_ADDR];
    end
  end

endmodule
