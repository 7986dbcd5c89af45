// Scan shift through the four chains of the routed partition netlist
`timescale 1ns/1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  always #20.0 clk = ~clk;

  // Every clock pin shifts on the scan clock, as the top's gates give it in shift mode
  sfs_search dut (
    .clk_fast     (clk),
    .clk_half     (clk),
    .clk_quarter  (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_valid (1'b0),
    .sample_i     (8'd0),
    .sample_q     (8'd0),
    .sample_dwell (1'b0),
    .window_valid (1'b0),
    .window_bank  (1'b0),
    .window_freq  (16'd0),
    .window_step  (12'd0),
    .window_beam  (8'd0),
    .ref_chips    (64'd0),
    .dwell_start  (),
    .dwell_cancel (),
    .dwell_bank   (),
    .window_ready (),
    .ref_pass     (),
    .peak_valid   (),
    .peak_bank    (),
    .peak_hyp     (),
    .peak_offset  (),
    .peak_i       (),
    .peak_q       (),
    .sffi_valid   (),
    .sffi_bank    (),
    .sffi_last    (),
    .sffi_data    (),
    .status       ()
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
