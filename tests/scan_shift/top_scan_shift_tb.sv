// Scan shift through the twenty chains of the routed top with its four routed partitions
`timescale 1ns/1ps

module top_scan_shift_tb;

  logic        clk_scan = 1'b0;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  always #20.0 clk_scan = ~clk_scan;

  // The functional clocks stay low: in test mode the scan muxes pass clk_scan alone
  firenzo_sfs dut (
    .clk_fast        (1'b0),
    .clk_scan        (clk_scan),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample0_valid   (1'b0),
    .sample0_i       (8'd0),
    .sample0_q       (8'd0),
    .sample0_dwell   (1'b0),
    .sample1_valid   (1'b0),
    .sample1_i       (8'd0),
    .sample1_q       (8'd0),
    .sample1_dwell   (1'b0),
    .sample2_valid   (1'b0),
    .sample2_i       (8'd0),
    .sample2_q       (8'd0),
    .sample2_dwell   (1'b0),
    .sample3_valid   (1'b0),
    .sample3_i       (8'd0),
    .sample3_q       (8'd0),
    .sample3_dwell   (1'b0),
    .hop_valid       (1'b0),
    .hop_data        (16'd0),
    .hop_ready       (),
    .report_valid    (),
    .report_data     (),
    .report_ready    (1'b0),
    .clk_quarter_out (),
    .clk_ring        (1'b0),
    .ring_rst_n      (1'b1),
    .ring_in_data    (1'b0),
    .ring_in_load    (1'b0),
    .ring_out_data   (),
    .ring_out_load   ()
  );

  scan_shift_checker #(.CHAINS(20)) u_checker (
    .clk      (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
