// CORDIC unit bench: every vector's angle, and done exactly 15 cycles after start
module tb_sfs_cordic;

  localparam int COUNT = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  wire         done;
  wire  [15:0] angle;
  logic [47:0] vectors [COUNT];
  int          errors = 0;

  sfs_cordic dut (.clk(clk), .rst_n(rst_n), .start(start), .in_i(in_i), .in_q(in_q),
                  .done(done), .angle(angle));

  always #5 clk = ~clk;

  initial begin
    $readmemh(`VECTORS, vectors);
    // Inputs change on the falling edge, clear of the sampling edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < COUNT; n++) begin
      start = 1'b1;
      in_i = vectors[n][47:32];
      in_q = vectors[n][31:16];
      @(negedge clk);
      start = 1'b0;
      in_i = 'x;
      in_q = 'x;
      for (int c = 1; c < 14; c++) begin
        @(negedge clk);
        if (done) begin
          $display("FAIL vector %0d: done after %0d edges", n, c);
          errors++;
        end
      end
      @(negedge clk);
      if (!done || angle !== vectors[n][15:0]) begin
        $display("FAIL vector %0d: done %b angle %h, expected %h", n, done, angle, vectors[n][15:0]);
        errors++;
      end
      @(negedge clk);
      if (done || angle !== vectors[n][15:0]) begin
        $display("FAIL vector %0d: done not single or angle not held", n);
        errors++;
      end
    end
    if (errors == 0) $display("PASS sfs_cordic %0d vectors", COUNT);
    else $fatal(1, "sfs_cordic: %0d errors", errors);
    $finish;
  end

endmodule
