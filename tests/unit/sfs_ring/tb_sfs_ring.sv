// Ring segment, load, and publication into clk_quarter after loads and resets
module tb_sfs_ring;

  logic clk_fast = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [3:0] unused_fast, unused_half, unused_quarter;
  wire clk_half, clk_quarter, ring_clk;

  sfs_clock_ctrl u_clock (
    .clk_fast           (clk_fast),
    .clk_scan           (1'b0),
    .clk_ring           (clk_ring),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .search_clk_fast    (unused_fast),
    .search_clk_half    (unused_half),
    .search_clk_quarter (unused_quarter),
    .top_clk_half       (clk_half),
    .top_clk_quarter    (clk_quarter),
    .ring_clk           (ring_clk)
  );

  wire rst_quarter_n, rst_ring_n;

  sfs_reset_sync #(.STAGES(2)) u_reset_quarter (
    .clk(clk_quarter), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(rst_quarter_n));

  sfs_reset_sync #(.STAGES(2)) u_reset_ring (
    .clk(ring_clk), .rst_n(ring_rst_n), .test_mode(1'b0), .rst_n_out(rst_ring_n));

  logic         ring_in_data = 1'b0;
  logic         ring_in_load = 1'b0;
  wire          ring_out_data, ring_out_load;
  wire  [291:0] settings;

  sfs_ring dut (
    .clk_ring      (ring_clk),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_load  (ring_in_load),
    .ring_out_data (ring_out_data),
    .ring_out_load (ring_out_load),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .settings      (settings)
  );

  // 180 MHz against 25 MHz, not a ratio of small integers
  always #5 clk_fast = ~clk_fast;
  always #36 clk_ring = ~clk_ring;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Quarter cycles until the settings equal the value
  task automatic expect_settings(input logic [291:0] value, input string message);
    int cycles = 0;
    while (settings !== value && cycles < 20) begin
      @(posedge clk_quarter);
      cycles++;
    end
    check(settings === value && cycles <= 4, $sformatf("%s: %0d quarter cycles", message, cycles));
  endtask

  // Send a 292-bit group, bit 0 first, with the load on the last bit
  task automatic send(input logic [291:0] value);
    for (int n = 0; n < 292; n++) begin
      @(negedge clk_ring);
      ring_in_data = value[n];
      ring_in_load = (n == 291);
    end
    @(negedge clk_ring);
    ring_in_load = 1'b0;
  endtask

  // Segment and output register as the next block sees them
  logic [292:0] shifted = 293'd0;
  logic         load_seen = 1'b0;
  int           output_errors = 0;

  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      shifted   <= 293'd0;
      load_seen <= 1'b0;
    end else begin
      shifted   <= {ring_in_data, shifted[292:1]};
      load_seen <= ring_in_load;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_data !== shifted[0] || ring_out_load !== load_seen) begin
      output_errors++;
    end
  end

  logic [291:0] first_value, second_value;

  initial begin
    for (int n = 0; n < 292; n++) begin
      first_value[n]  = 1'($urandom_range(0, 1));
      second_value[n] = 1'($urandom_range(0, 1));
    end
    repeat (40) @(negedge clk_fast);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge clk_ring);

    send(first_value);
    expect_settings(first_value, "first load");
    send(second_value);
    expect_settings(second_value, "second load");

    // rst_n alone: the settings come back
    @(negedge clk_fast);
    rst_n = 1'b0;
    repeat (16) @(negedge clk_fast);
    check(settings === 292'd0, "settings during rst_n");
    rst_n = 1'b1;
    wait (rst_quarter_n);
    expect_settings(second_value, "after rst_n");

    // ring_rst_n alone: both domains return to zero
    @(negedge clk_ring);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge clk_ring);
    ring_rst_n = 1'b1;
    wait (rst_ring_n);
    expect_settings(292'd0, "after ring_rst_n");
    check(ring_out_data === 1'b0 && ring_out_load === 1'b0, "output registers after ring_rst_n");

    send(first_value);
    expect_settings(first_value, "load after ring_rst_n");

    check(output_errors == 0, $sformatf("%0d cycles with a wrong ring output", output_errors));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "sfs_ring bench failed");
    $finish;
  end

endmodule
