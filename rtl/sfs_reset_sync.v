// Reset synchronizer, asynchronous assertion and synchronous release
module sfs_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  reg [STAGES-1:0] chain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= {STAGES{1'b0}};
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // Held inactive in test mode, so that shifting through the chain resets nothing
  assign rst_n_out = chain[STAGES-1] | test_mode;

endmodule
