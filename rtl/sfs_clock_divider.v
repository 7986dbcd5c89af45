// Enables for the half-rate and quarter-rate clock gates
module sfs_clock_divider (
  input  wire clk,
  output wire half_enable,
  output reg  quarter_enable
);

  // The counter has no reset because all four states are legal and the
  // divided clocks must keep their period through rst_n.
  reg [1:0] count;

  always @(posedge clk) begin
    count <= count + 2'd1;
  end

  // Quarter enable is registered from the count, so it lands with bit 0
  always @(posedge clk) begin
    quarter_enable <= (count == 2'd2);
  end

  assign half_enable = count[0];

endmodule
