// Reference chips for each partition's next pass
module sfs_reference
  import sfs_pkg::*;
(
  input  wire              clk,
  input  wire [255:0]      reference_bits,
  input  wire [7:0]        ref_pass,
  output reg  [4*TAPS-1:0] ref_chips
);

  // ref_pass has two bits, so at most four passes can be named
  localparam int SPAN = (4 * TAPS > 256) ? 4 * TAPS : 256;

  assert property (@(posedge clk) PASSES <= 4);

  // Chips beyond 255 carry weight zero
  wire [SPAN-1:0] padded = {{(SPAN - 256){1'b0}}, reference_bits};

  reg [7:0] pass_held;

  always @(posedge clk) begin
    pass_held <= ref_pass;
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_part
      wire [1:0] pass = pass_held[2*part +: 2];

      always @(posedge clk) begin
        ref_chips[TAPS*part +: TAPS] <= padded[pass*TAPS +: TAPS];
      end
    end
  endgenerate

endmodule
