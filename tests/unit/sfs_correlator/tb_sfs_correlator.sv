// Correlator unit bench: two streams with a gap, every segment sum checked in order
module tb_sfs_correlator;

  import sfs_pkg::*;

  localparam int LENGTH = PASSES * 1024 + TAPS - 1;
  localparam int SUMS = PASSES * 1024;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            d_valid = 1'b0;
  logic            d_first = 1'b0;
  logic [7:0]      d_i = '0;
  logic [7:0]      d_q = '0;
  logic [TAPS-1:0] next_signs = '0;
  logic [6:0]      next_inverted = '0;
  wire             load_toggle;
  wire             pair_valid;
  wire             pair_first;
  wire [15:0]      even_i;
  wire [15:0]      even_q;
  wire [15:0]      odd_i;
  wire [15:0]      odd_q;

  sfs_correlator dut (
    .clk (clk), .rst_n (rst_n), .d_valid (d_valid), .d_first (d_first), .d_i (d_i), .d_q (d_q),
    .next_signs (next_signs), .next_inverted (next_inverted), .load_toggle (load_toggle),
    .pair_valid (pair_valid), .pair_first (pair_first),
    .even_i (even_i), .even_q (even_q), .odd_i (odd_i), .odd_q (odd_q)
  );

  always #5 clk = ~clk;

  logic [23:0]  products [2 * LENGTH];
  logic [41:0]  sums [2 * SUMS];
  logic [255:0] reference_file [1];
  logic [255:0] reference;

  initial begin
    $readmemh({`DATA, "/products.hex"}, products);
    $readmemh({`DATA, "/sums.hex"}, sums);
    $readmemb({`DATA, "/reference.bin"}, reference_file);
    reference = reference_file[0];
  end

  // Chips of the next pass, changed a few cycles after each load as the control would
  int  pass_next = 0;
  logic load_seen = 1'b0;

  task automatic serve(int pass);
    automatic int ones = 0;
    for (int k = 0; k < TAPS; k++) begin
      automatic bit used = (pass * TAPS + k < 256);
      next_signs[k] = used ? reference[pass * TAPS + k] : 1'b1;
      ones += (used && reference[pass * TAPS + k]) ? 1 : 0;
    end
    next_inverted = 7'(ones);
  endtask

  always @(negedge clk) begin
    if (load_toggle != load_seen) begin
      load_seen <= load_toggle;
      pass_next = (pass_next + 1) % PASSES;
      repeat (5) @(negedge clk);
      serve(pass_next);
    end
  end

  // Output check
  int checked = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (pair_valid) begin
      automatic logic [41:0] even_want = sums[checked];
      automatic logic [41:0] odd_want = sums[checked + 1];
      if (even_want[31:0] !== {even_i, even_q} || odd_want[31:0] !== {odd_i, odd_q}
          || pair_first !== (checked % SUMS == 0) || even_want[32] !== 1'b0) begin
        $display("FAIL pair %0d (offset %0d): got %h %h, expected %h %h", checked / 2,
                 even_want[41:32], {even_i, even_q}, {odd_i, odd_q}, even_want[31:0], odd_want[31:0]);
        errors++;
      end
      checked += 2;
    end
  end

  initial begin
    serve(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < LENGTH; m++) begin
        d_valid = 1'b1;
        d_first = products[s * LENGTH + m][16];
        d_i = products[s * LENGTH + m][15:8];
        d_q = products[s * LENGTH + m][7:0];
        @(negedge clk);
      end
      // The replay leaves a few cycles between streams
      d_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (checked != 2 * SUMS) begin
      $display("FAIL %0d sums seen, expected %0d", checked, 2 * SUMS);
      errors++;
    end
    if (errors == 0) $display("PASS sfs_correlator TAPS %0d, %0d sums", TAPS, checked);
    else $fatal(1, "sfs_correlator: %0d errors", errors);
    $finish;
  end

endmodule
