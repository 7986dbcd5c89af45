// Streaming Hadamard transform of one partition's SFFI symbols
//
// Five single-path delay-feedback stages, distances 16 down to 1, transform
// the 32 symbols as they arrive and keep every result in natural order. The
// step counter drives all stages, and after the last symbol it steps 31 more
// times to flush them, so the row is ready a fixed 33 cycles after the last
// symbol. A stream that ends early (the single zero transfer) runs the same
// flush and comes out with row_valid low.
module sfs_fht (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        symbol_valid,
  input  wire        symbol_last,
  input  wire [11:0] symbol_data,
  output reg         done,
  output reg  [4:0]  row,
  output reg         row_valid
);

  reg  [5:0] count;
  reg        flushing;
  reg        complete;

  wire step = symbol_valid | flushing;
  wire final_step = flushing && (count == 6'd62);

  // Step counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 6'd0;
      flushing <= 1'b0;
      complete <= 1'b0;
    end else if (step) begin
      if (symbol_valid && symbol_last) begin
        count    <= 6'd32;
        flushing <= 1'b1;
        complete <= (count == 6'd31);
      end else if (final_step) begin
        count    <= 6'd0;
        flushing <= 1'b0;
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  // Stages
  wire [6:0]  stage1_i, stage1_q;
  wire [7:0]  stage2_i, stage2_q;
  wire [8:0]  stage3_i, stage3_q;
  wire [9:0]  stage4_i, stage4_q;
  wire [10:0] stage5_i, stage5_q;

  sfs_fht_stage #(.DELAY(16), .WIDTH(6)) u_stage1 (
    .clk(clk), .step(step), .second_half(count[4]),
    .in_i(symbol_data[5:0]), .in_q(symbol_data[11:6]),
    .out_i(stage1_i), .out_q(stage1_q)
  );

  sfs_fht_stage #(.DELAY(8), .WIDTH(7)) u_stage2 (
    .clk(clk), .step(step), .second_half(count[3]),
    .in_i(stage1_i), .in_q(stage1_q),
    .out_i(stage2_i), .out_q(stage2_q)
  );

  sfs_fht_stage #(.DELAY(4), .WIDTH(8)) u_stage3 (
    .clk(clk), .step(step), .second_half(count[2]),
    .in_i(stage2_i), .in_q(stage2_q),
    .out_i(stage3_i), .out_q(stage3_q)
  );

  sfs_fht_stage #(.DELAY(2), .WIDTH(9)) u_stage4 (
    .clk(clk), .step(step), .second_half(count[1]),
    .in_i(stage3_i), .in_q(stage3_q),
    .out_i(stage4_i), .out_q(stage4_q)
  );

  sfs_fht_stage #(.DELAY(1), .WIDTH(10)) u_stage5 (
    .clk(clk), .step(step), .second_half(count[0]),
    .in_i(stage4_i), .in_q(stage4_q),
    .out_i(stage5_i), .out_q(stage5_q)
  );

  // Result register, one row per step from the last symbol on
  wire       result_step = flushing || (symbol_valid && symbol_last);
  wire [4:0] result_index = flushing ? count[4:0] - 5'd31 : 5'd0;

  reg        result_valid;
  reg [4:0]  result_row;
  reg [10:0] result_i;
  reg [10:0] result_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_step;
    end
  end

  always @(posedge clk) begin
    if (result_step) begin
      result_row <= result_index;
      result_i   <= stage5_i;
      result_q   <= stage5_q;
    end
  end

  // Largest |I| + |Q|, lowest row on a tie
  wire [10:0] magnitude_i = result_i[10] ? -result_i : result_i;
  wire [10:0] magnitude_q = result_q[10] ? -result_q : result_q;
  wire [11:0] magnitude = {1'b0, magnitude_i} + {1'b0, magnitude_q};

  reg [11:0] best;

  always @(posedge clk) begin
    if (result_valid && ((result_row == 5'd0) || (magnitude > best))) begin
      best <= magnitude;
      row  <= result_row;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      done <= result_valid && (result_row == 5'd31);
      if (result_valid && (result_row == 5'd31)) begin
        row_valid <= complete;
      end
    end
  end

endmodule
