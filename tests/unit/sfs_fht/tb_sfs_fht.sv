// SFFI row and fixed latency of one streaming FHT
module tb_sfs_fht;

  localparam int CASES = 95;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        symbol_valid = 1'b0;
  logic        symbol_last = 1'b0;
  logic [11:0] symbol_data = 12'd0;
  wire         done;
  wire  [4:0]  row;
  wire         row_valid;

  logic [11:0] vectors [0:CASES*33-1];

  sfs_fht dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_valid (symbol_valid),
    .symbol_last  (symbol_last),
    .symbol_data  (symbol_data),
    .done         (done),
    .row          (row),
    .row_valid    (row_valid)
  );

  always #5 clk = ~clk;

  int failures = 0;
  int checks = 0;

  task automatic wait_done(input int expected_row, input bit expected_valid, input int index);
    int cycles = 0;
    @(negedge clk);
    symbol_valid = 1'b0;
    symbol_last  = 1'b0;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (cycles != 32 || row_valid !== expected_valid || (expected_valid && row !== expected_row[4:0])) begin
      failures++;
      $display("FAIL case %0d: row %0d valid %0b after %0d cycles, expected row %0d valid %0b after 32",
               index, row, row_valid, cycles, expected_row, expected_valid);
    end
  endtask

  initial begin
    $readmemh(`VECTORS, vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < CASES; index++) begin
      for (int n = 0; n < 32; n++) begin
        // Gaps between symbols on odd cases
        if (index % 2 == 1) begin
          int gap = $urandom_range(0, 3);
          repeat (gap) begin
            symbol_valid = 1'b0;
            @(negedge clk);
          end
        end
        symbol_valid = 1'b1;
        symbol_last  = (n == 31);
        symbol_data  = vectors[index*33 + n];
        if (n < 31) @(negedge clk);
      end
      wait_done(vectors[index*33 + 32] & 12'h1f, 1'b1, index);
      repeat ($urandom_range(0, 4)) @(negedge clk);
    end

    // A stream with the single zero transfer
    symbol_valid = 1'b1;
    symbol_last  = 1'b1;
    symbol_data  = 12'd0;
    wait_done(0, 1'b0, CASES);

    // A full stream after it
    for (int n = 0; n < 32; n++) begin
      symbol_valid = 1'b1;
      symbol_last  = (n == 31);
      symbol_data  = vectors[40*33 + n];
      if (n < 31) @(negedge clk);
    end
    wait_done(vectors[40*33 + 32] & 12'h1f, 1'b1, 40);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "sfs_fht bench failed");
    $finish;
  end

endmodule
