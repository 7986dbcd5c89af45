// Differential product of each derotated element with the one before it, two register stages
module sfs_diff_product (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       in_valid,
  input  wire       in_first,
  input  wire       in_sffi,
  input  wire [7:0] in_i,
  input  wire [7:0] in_q,
  output reg        d_valid,
  output reg        d_first,
  output reg  [7:0] d_i,
  output reg  [7:0] d_q
);

  reg [7:0] previous_i;
  reg [7:0] previous_q;
  reg       after_first;

  // The SFFI symbols go to the top undifferentiated, so they bypass this unit
  wire take = in_valid && !in_sffi;

  // Products
  reg        product_valid;
  reg        product_first;
  reg [15:0] product_ii;
  reg [15:0] product_qq;
  reg [15:0] product_qi;
  reg [15:0] product_iq;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= take && !in_first;
      product_first <= take && after_first;
      if (take) begin
        after_first <= in_first;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      previous_i <= in_i;
      previous_q <= in_q;
    end
    product_ii <= $signed(in_i) * $signed(previous_i);
    product_qq <= $signed(in_q) * $signed(previous_q);
    product_qi <= $signed(in_q) * $signed(previous_i);
    product_iq <= $signed(in_i) * $signed(previous_q);
  end

  // Both sums fit 17 bits and the result fits 8 bits after the shift by 8
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] real_part = {product_ii[15], product_ii} + {product_qq[15], product_qq};
  wire [16:0] imag_part = {product_qi[15], product_qi} - {product_iq[15], product_iq};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
    end else begin
      d_valid <= product_valid;
      d_first <= product_first;
    end
  end

  always @(posedge clk) begin
    d_i <= real_part[15:8];
    d_q <= imag_part[15:8];
  end

endmodule
