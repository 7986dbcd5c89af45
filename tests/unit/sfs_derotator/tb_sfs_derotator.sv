// Derotator and differential product unit bench, outputs checked in order
module tb_sfs_derotator;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_sffi = 1'b0;
  logic [7:0]  in_i = '0;
  logic [7:0]  in_q = '0;
  logic [15:0] in_freq = '0;
  wire         rot_valid;
  wire         rot_first;
  wire         rot_sffi;
  wire  [7:0]  rot_i;
  wire  [7:0]  rot_q;
  wire         d_valid;
  wire         d_first;
  wire  [7:0]  d_i;
  wire  [7:0]  d_q;

  sfs_derotator u_derotator (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_first (in_first), .in_sffi (in_sffi),
    .in_i (in_i), .in_q (in_q), .in_freq (in_freq), .out_valid (rot_valid), .out_first (rot_first),
    .out_sffi (rot_sffi), .out_i (rot_i), .out_q (rot_q)
  );

  sfs_diff_product u_diff_product (
    .clk (clk), .rst_n (rst_n), .in_valid (rot_valid), .in_first (rot_first), .in_sffi (rot_sffi),
    .in_i (rot_i), .in_q (rot_q), .d_valid (d_valid), .d_first (d_first), .d_i (d_i), .d_q (d_q)
  );

  always #5 clk = ~clk;

  logic [35:0] inputs [2000];
  logic [19:0] rotated [800];
  logic [19:0] products [800];
  int          counts [3];
  int          input_count = 0;
  int          rotated_count = 0;
  int          product_count = 0;

  initial begin
    $readmemh({`DATA, "/inputs.hex"}, inputs);
    $readmemh({`DATA, "/rotated.hex"}, rotated);
    $readmemh({`DATA, "/products.hex"}, products);
    $readmemh({`DATA, "/counts.hex"}, counts);
    input_count = counts[0];
    rotated_count = counts[1];
    product_count = counts[2];
  end

  int errors = 0;
  int rotated_seen = 0;
  int products_seen = 0;

  always @(negedge clk) begin
    if (rot_valid) begin
      if ({3'd0, rot_sffi, rot_i, rot_q} !== rotated[rotated_seen]) begin
        $display("FAIL element %0d: got %b %h %h, expected %h", rotated_seen, rot_sffi, rot_i, rot_q,
                 rotated[rotated_seen]);
        errors++;
      end
      rotated_seen++;
    end
    if (d_valid) begin
      if ({3'd0, d_first, d_i, d_q} !== products[products_seen]) begin
        $display("FAIL product %0d: got %b %h %h, expected %h", products_seen, d_first, d_i, d_q,
                 products[products_seen]);
        errors++;
      end
      products_seen++;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < input_count; n++) begin
      in_valid = inputs[n][34];
      in_first = inputs[n][33];
      in_sffi = inputs[n][32];
      in_freq = inputs[n][31:16];
      in_i = inputs[n][15:8];
      in_q = inputs[n][7:0];
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (rotated_seen != rotated_count || products_seen != product_count) begin
      $display("FAIL %0d elements and %0d products seen", rotated_seen, products_seen);
      errors++;
    end
    if (errors == 0) $display("PASS sfs_derotator and sfs_diff_product, %0d elements, %0d products",
                              rotated_seen, products_seen);
    else $fatal(1, "sfs_derotator: %0d errors", errors);
    $finish;
  end

endmodule
