// Vectoring CORDIC for the angle of a peak
//
// A start pulse folds the vector into the right half plane and loads it, then
// one rotation per cycle runs the 14 iterations on 19-bit x and y. The last
// iteration writes the angle register and pulses done, 15 cycles after start.
module sfs_cordic (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [15:0] in_i,
  input  wire [15:0] in_q,
  output reg         done,
  output reg  [15:0] angle
);

  reg         running;
  reg  [3:0]  step;
  reg  [18:0] x;
  reg  [18:0] y;
  reg  [15:0] z;

  // Half-plane fold
  wire        left = in_i[15];
  wire [18:0] wide_i = {{3{in_i[15]}}, in_i};
  wire [18:0] wide_q = {{3{in_q[15]}}, in_q};
  wire [18:0] fold_x = left ? -wide_i : wide_i;
  wire [18:0] fold_y = left ? -wide_q : wide_q;
  wire [15:0] fold_z = left ? 16'd32768 : 16'd0;

  // Arctangent table
  reg  [15:0] atan;
  always @(*) begin
    case (step)
      4'd0:    atan = 16'd8192;
      4'd1:    atan = 16'd4836;
      4'd2:    atan = 16'd2555;
      4'd3:    atan = 16'd1297;
      4'd4:    atan = 16'd651;
      4'd5:    atan = 16'd326;
      4'd6:    atan = 16'd163;
      4'd7:    atan = 16'd81;
      4'd8:    atan = 16'd41;
      4'd9:    atan = 16'd20;
      4'd10:   atan = 16'd10;
      4'd11:   atan = 16'd5;
      4'd12:   atan = 16'd3;
      default: atan = 16'd1;
    endcase
  end

  // One rotation
  wire [18:0] x_shift = $signed(x) >>> step;
  wire [18:0] y_shift = $signed(y) >>> step;
  wire        y_negative = y[18];
  wire [18:0] x_next = y_negative ? x - y_shift : x + y_shift;
  wire [18:0] y_next = y_negative ? y + x_shift : y - x_shift;
  wire [15:0] z_next = y_negative ? z - atan : z + atan;

  always @(posedge clk) begin
    if (start) begin
      x <= fold_x;
      y <= fold_y;
      z <= fold_z;
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
      angle <= 16'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 4'd0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd13) begin
          running <= 1'b0;
          done <= 1'b1;
          angle <= z_next;
        end
      end
    end
  end

endmodule
