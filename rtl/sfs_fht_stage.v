// One radix-2 stage of the streaming Hadamard transform
module sfs_fht_stage #(
  parameter DELAY = 16,
  parameter WIDTH = 6
) (
  input  wire             clk,
  input  wire             step,
  input  wire             second_half,
  input  wire [WIDTH-1:0] in_i,
  input  wire [WIDTH-1:0] in_q,
  output wire [WIDTH:0]   out_i,
  output wire [WIDTH:0]   out_q
);

  reg [WIDTH:0] line_i [0:DELAY-1];
  reg [WIDTH:0] line_q [0:DELAY-1];

  wire [WIDTH:0] wide_i = {in_i[WIDTH-1], in_i};
  wire [WIDTH:0] wide_q = {in_q[WIDTH-1], in_q};
  wire [WIDTH:0] head_i = line_i[DELAY-1];
  wire [WIDTH:0] head_q = line_q[DELAY-1];

  // Butterfly: the sum leaves now, the difference waits one block
  assign out_i = second_half ? head_i + wide_i : head_i;
  assign out_q = second_half ? head_q + wide_q : head_q;

  wire [WIDTH:0] push_i = second_half ? head_i - wide_i : wide_i;
  wire [WIDTH:0] push_q = second_half ? head_q - wide_q : wide_q;

  integer k;

  always @(posedge clk) begin
    if (step) begin
      line_i[0] <= push_i;
      line_q[0] <= push_q;
      for (k = 1; k < DELAY; k = k + 1) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

endmodule
