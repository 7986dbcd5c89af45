// Report queue: capacity, dropped-record count and drain rate
module tb_sfs_report;

  logic clk_fast = 1'b0;
  logic rst_n = 1'b0;

  wire [3:0] unused_fast, unused_half, unused_quarter;
  wire clk_half, clk_quarter, ring_clk;

  sfs_clock_ctrl u_clock (
    .clk_fast           (clk_fast),
    .clk_scan           (1'b0),
    .clk_ring           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .search_clk_fast    (unused_fast),
    .search_clk_half    (unused_half),
    .search_clk_quarter (unused_quarter),
    .top_clk_half       (clk_half),
    .top_clk_quarter    (clk_quarter),
    .ring_clk           (ring_clk)
  );

  logic        record_valid = 1'b0;
  logic [63:0] record_data = 64'd0;
  wire         record_ready;
  wire         report_valid;
  wire [63:0]  report_data;
  logic        report_ready = 1'b0;
  wire         mem_request, mem_write;
  wire [7:0]   mem_addr;
  wire [63:0]  mem_wdata, mem_rdata;

  sfs_report dut (
    .clk          (clk_quarter),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .mem_request  (mem_request),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  sfs_memory_port u_memory (
    .clk_half      (clk_half),
    .rst_half_n    (rst_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_n),
    .request       (mem_request),
    .write         (mem_write),
    .addr          (mem_addr),
    .wdata         (mem_wdata),
    .rdata         (mem_rdata)
  );

  always #5 clk_fast = ~clk_fast;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Offer records 0 to count-1, one per accepted cycle
  task automatic offer(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      @(negedge clk_quarter);
      record_valid = 1'b1;
      record_data  = 64'(n);
      @(posedge clk_quarter);
      while (!record_ready) @(posedge clk_quarter);
    end
    @(negedge clk_quarter);
    record_valid = 1'b0;
  endtask

  // Take records and check their order and spacing
  task automatic drain(input int first, input int count, input int dropped);
    int expected = first;
    int gap = 0;
    int taken = 0;
    int total = count + (dropped != 0 ? 1 : 0);
    @(negedge clk_quarter);
    report_ready = 1'b1;
    while (taken < total) begin
      @(posedge clk_quarter);
      if (report_valid) begin
        if (dropped != 0 && taken == count) begin
          check(report_data == {2'd3, 46'd0, 16'(dropped)}, $sformatf("kind 3 record %x", report_data));
        end else begin
          check(report_data == 64'(expected), $sformatf("record %0d came as %x", expected, report_data));
          expected++;
        end
        check(gap <= 4, $sformatf("%0d cycles between records", gap));
        gap = 0;
        taken++;
      end
      gap++;
    end
    @(negedge clk_quarter);
    report_ready = 1'b0;
  endtask

  initial begin
    repeat (40) @(negedge clk_fast);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_quarter);

    // Overfill by 44 with the port stalled
    offer(0, 300);
    repeat (10) @(negedge clk_quarter);
    check(report_valid, "no record offered");
    drain(0, 256, 44);

    // After the kind 3 record the count has restarted
    offer(1000, 5);
    drain(1000, 5, 0);
    repeat (20) @(posedge clk_quarter);
    check(!report_valid, "record left over");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "sfs_report bench failed");
    $finish;
  end

endmodule
