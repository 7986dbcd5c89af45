// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_fast = 1'b0;
  logic        clk_scan = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [3:0]  sample_valid = '0;
  logic [3:0]  sample_dwell = '0;
  wire         hop_ready;
  wire         report_valid;
  wire  [63:0] report_data;
  wire         clk_quarter_out;
  wire         ring_out_data;
  wire         ring_out_load;
  wire  [19:0] scan_out;
  int          errors = 0;

  // A speed grade passes its clk_fast period in +period_ns
  real         half_period = 2.7775;
  real         period_ns;
  initial if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
  always #(half_period) clk_fast = ~clk_fast;
  always #20.0 clk_ring = ~clk_ring;

  firenzo_sfs dut (
    .clk_fast        (clk_fast),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .sample0_valid   (sample_valid[0]),
    .sample0_i       (8'd0),
    .sample0_q       (8'd0),
    .sample0_dwell   (sample_dwell[0]),
    .sample1_valid   (sample_valid[1]),
    .sample1_i       (8'd0),
    .sample1_q       (8'd0),
    .sample1_dwell   (sample_dwell[1]),
    .sample2_valid   (sample_valid[2]),
    .sample2_i       (8'd0),
    .sample2_q       (8'd0),
    .sample2_dwell   (sample_dwell[2]),
    .sample3_valid   (sample_valid[3]),
    .sample3_i       (8'd0),
    .sample3_q       (8'd0),
    .sample3_dwell   (sample_dwell[3]),
    .hop_valid       (1'b0),
    .hop_data        (16'd0),
    .hop_ready       (hop_ready),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .report_ready    (1'b1),
    .clk_quarter_out (clk_quarter_out),
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (1'b0),
    .ring_in_load    (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_load   (ring_out_load)
  );

  // Control outputs of the top and of every partition
  wire [15:0] partition_controls = {
    dut.u_search0.dwell_start, dut.u_search0.dwell_cancel, dut.u_search0.window_ready, dut.u_search0.peak_valid,
    dut.u_search1.dwell_start, dut.u_search1.dwell_cancel, dut.u_search1.window_ready, dut.u_search1.peak_valid,
    dut.u_search2.dwell_start, dut.u_search2.dwell_cancel, dut.u_search2.window_ready, dut.u_search2.peak_valid,
    dut.u_search3.dwell_start, dut.u_search3.dwell_cancel, dut.u_search3.window_ready, dut.u_search3.peak_valid
  };
  wire [15:0] partition_status = {
    dut.u_search0.sffi_valid, dut.u_search0.status, dut.u_search0.sffi_last,
    dut.u_search1.sffi_valid, dut.u_search1.status, dut.u_search1.sffi_last,
    dut.u_search2.sffi_valid, dut.u_search2.status, dut.u_search2.sffi_last,
    dut.u_search3.sffi_valid, dut.u_search3.status, dut.u_search3.sffi_last
  };
  wire [4:0] top_controls = {hop_ready, report_valid, ring_out_load, ring_out_data, clk_quarter_out};

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Minimum lengths: 16 clk_fast cycles and two clk_ring cycles
    repeat (16) @(posedge clk_fast);
    repeat (2) @(posedge clk_ring);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Every synchronizer has released after 28 clk_fast cycles and three ring cycles
    repeat (4) @(posedge clk_ring);
    repeat (2000) begin
      @(negedge clk_fast);
      if ($isunknown(top_controls) || $isunknown(partition_controls) || $isunknown(partition_status)
          || $isunknown(scan_out)) begin
        errors++;
        if (errors < 5)
          $display("unknown control output at %0t: top %b partitions %b %b", $time, top_controls,
                   partition_controls, partition_status);
      end
    end

    if (errors == 0)
      $display("reset_x: no control output unknown over 2,000 cycles after reset, beam table clear included, clk_fast period %.3f ns",
               2.0 * half_period);
    else
      $error("reset_x: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
