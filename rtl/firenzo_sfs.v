// Firenzo-SFS top: four search partitions and the shared loop, reference,
// hop sequencer, SFFI decoder, reports and configuration ring
module firenzo_sfs
  import sfs_pkg::*;
(
  input  wire        clk_fast,
  input  wire        clk_scan,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out,

  input  wire        sample0_valid,
  input  wire [7:0]  sample0_i,
  input  wire [7:0]  sample0_q,
  input  wire        sample0_dwell,
  input  wire        sample1_valid,
  input  wire [7:0]  sample1_i,
  input  wire [7:0]  sample1_q,
  input  wire        sample1_dwell,
  input  wire        sample2_valid,
  input  wire [7:0]  sample2_i,
  input  wire [7:0]  sample2_q,
  input  wire        sample2_dwell,
  input  wire        sample3_valid,
  input  wire [7:0]  sample3_i,
  input  wire [7:0]  sample3_q,
  input  wire        sample3_dwell,

  input  wire        hop_valid,
  input  wire [15:0] hop_data,
  output wire        hop_ready,

  output wire        report_valid,
  output wire [63:0] report_data,
  input  wire        report_ready,

  output wire        clk_quarter_out,

  input  wire        clk_ring,
  input  wire        ring_rst_n,
  input  wire        ring_in_data,
  input  wire        ring_in_load,
  output wire        ring_out_data,
  output wire        ring_out_load
);

  // Clocks
  wire [3:0] search_clk_fast;
  wire [3:0] search_clk_half;
  wire [3:0] search_clk_quarter;
  wire       clk_half;
  wire       clk_quarter;
  wire       ring_clk;

  sfs_clock_ctrl u_clock (
    .clk_fast           (clk_fast),
    .clk_scan           (clk_scan),
    .clk_ring           (clk_ring),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .search_clk_fast    (search_clk_fast),
    .search_clk_half    (search_clk_half),
    .search_clk_quarter (search_clk_quarter),
    .top_clk_half       (clk_half),
    .top_clk_quarter    (clk_quarter),
    .ring_clk           (ring_clk)
  );

  assign clk_quarter_out = clk_quarter;

  // Resets
  wire rst_half_n;
  wire rst_quarter_n;
  wire rst_ring_n;

  sfs_reset_sync #(
    .STAGES (2)
  ) u_reset_quarter (
    .clk       (clk_quarter),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_quarter_n)
  );

  // The half-rate domain leaves reset after the quarter-rate domain, so that
  // nothing it takes can reach a quarter-rate register still in reset
  sfs_reset_sync #(
    .STAGES (2)
  ) u_reset_half (
    .clk       (clk_half),
    .rst_n     (rst_quarter_n),
    .test_mode (test_mode),
    .rst_n_out (rst_half_n)
  );

  sfs_reset_sync #(
    .STAGES (2)
  ) u_reset_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n)
  );

  // Partition signals, carrier c in slice c
  wire [3:0]        dwell_start;
  wire [3:0]        dwell_cancel;
  wire [3:0]        dwell_bank;
  wire [3:0]        window_valid;
  wire [3:0]        window_bank;
  wire [63:0]       window_freq;
  wire [47:0]       window_step;
  wire [31:0]       window_beam;
  wire [3:0]        window_ready;
  wire [7:0]        ref_pass;
  wire [4*TAPS-1:0] ref_chips;
  wire [3:0]        peak_valid;
  wire [3:0]        peak_bank;
  wire [11:0]       peak_hyp;
  wire [39:0]       peak_offset;
  wire [63:0]       peak_i;
  wire [63:0]       peak_q;
  wire [3:0]        sffi_valid;
  wire [3:0]        sffi_bank;
  wire [3:0]        sffi_last;
  wire [47:0]       sffi_data;

  // status[0] is for the partition's own use
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]        search_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]        overrun;

  wire [3:0]        sample_valid = {sample3_valid, sample2_valid, sample1_valid, sample0_valid};
  wire [31:0]       sample_i     = {sample3_i, sample2_i, sample1_i, sample0_i};
  wire [31:0]       sample_q     = {sample3_q, sample2_q, sample1_q, sample0_q};
  wire [3:0]        sample_dwell = {sample3_dwell, sample2_dwell, sample1_dwell, sample0_dwell};

  // Search partitions

  sfs_search u_search0 (
    .clk_fast     (search_clk_fast[0]),
    .clk_half     (search_clk_half[0]),
    .clk_quarter  (search_clk_quarter[0]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .sample_valid (sample_valid[0]),
    .sample_i     (sample_i[7:0]),
    .sample_q     (sample_q[7:0]),
    .sample_dwell (sample_dwell[0]),
    .dwell_start  (dwell_start[0]),
    .dwell_cancel (dwell_cancel[0]),
    .dwell_bank   (dwell_bank[0]),
    .window_valid (window_valid[0]),
    .window_bank  (window_bank[0]),
    .window_freq  (window_freq[15:0]),
    .window_step  (window_step[11:0]),
    .window_beam  (window_beam[7:0]),
    .window_ready (window_ready[0]),
    .ref_pass     (ref_pass[1:0]),
    .ref_chips    (ref_chips[TAPS*0 +: TAPS]),
    .peak_valid   (peak_valid[0]),
    .peak_bank    (peak_bank[0]),
    .peak_hyp     (peak_hyp[2:0]),
    .peak_offset  (peak_offset[9:0]),
    .peak_i       (peak_i[15:0]),
    .peak_q       (peak_q[15:0]),
    .sffi_valid   (sffi_valid[0]),
    .sffi_bank    (sffi_bank[0]),
    .sffi_last    (sffi_last[0]),
    .sffi_data    (sffi_data[11:0]),
    .status       ({overrun[0], search_busy[0]})
  );

  sfs_search u_search1 (
    .clk_fast     (search_clk_fast[1]),
    .clk_half     (search_clk_half[1]),
    .clk_quarter  (search_clk_quarter[1]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .sample_valid (sample_valid[1]),
    .sample_i     (sample_i[15:8]),
    .sample_q     (sample_q[15:8]),
    .sample_dwell (sample_dwell[1]),
    .dwell_start  (dwell_start[1]),
    .dwell_cancel (dwell_cancel[1]),
    .dwell_bank   (dwell_bank[1]),
    .window_valid (window_valid[1]),
    .window_bank  (window_bank[1]),
    .window_freq  (window_freq[31:16]),
    .window_step  (window_step[23:12]),
    .window_beam  (window_beam[15:8]),
    .window_ready (window_ready[1]),
    .ref_pass     (ref_pass[3:2]),
    .ref_chips    (ref_chips[TAPS*1 +: TAPS]),
    .peak_valid   (peak_valid[1]),
    .peak_bank    (peak_bank[1]),
    .peak_hyp     (peak_hyp[5:3]),
    .peak_offset  (peak_offset[19:10]),
    .peak_i       (peak_i[31:16]),
    .peak_q       (peak_q[31:16]),
    .sffi_valid   (sffi_valid[1]),
    .sffi_bank    (sffi_bank[1]),
    .sffi_last    (sffi_last[1]),
    .sffi_data    (sffi_data[23:12]),
    .status       ({overrun[1], search_busy[1]})
  );

  sfs_search u_search2 (
    .clk_fast     (search_clk_fast[2]),
    .clk_half     (search_clk_half[2]),
    .clk_quarter  (search_clk_quarter[2]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .sample_valid (sample_valid[2]),
    .sample_i     (sample_i[23:16]),
    .sample_q     (sample_q[23:16]),
    .sample_dwell (sample_dwell[2]),
    .dwell_start  (dwell_start[2]),
    .dwell_cancel (dwell_cancel[2]),
    .dwell_bank   (dwell_bank[2]),
    .window_valid (window_valid[2]),
    .window_bank  (window_bank[2]),
    .window_freq  (window_freq[47:32]),
    .window_step  (window_step[35:24]),
    .window_beam  (window_beam[23:16]),
    .window_ready (window_ready[2]),
    .ref_pass     (ref_pass[5:4]),
    .ref_chips    (ref_chips[TAPS*2 +: TAPS]),
    .peak_valid   (peak_valid[2]),
    .peak_bank    (peak_bank[2]),
    .peak_hyp     (peak_hyp[8:6]),
    .peak_offset  (peak_offset[29:20]),
    .peak_i       (peak_i[47:32]),
    .peak_q       (peak_q[47:32]),
    .sffi_valid   (sffi_valid[2]),
    .sffi_bank    (sffi_bank[2]),
    .sffi_last    (sffi_last[2]),
    .sffi_data    (sffi_data[35:24]),
    .status       ({overrun[2], search_busy[2]})
  );

  sfs_search u_search3 (
    .clk_fast     (search_clk_fast[3]),
    .clk_half     (search_clk_half[3]),
    .clk_quarter  (search_clk_quarter[3]),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .sample_valid (sample_valid[3]),
    .sample_i     (sample_i[31:24]),
    .sample_q     (sample_q[31:24]),
    .sample_dwell (sample_dwell[3]),
    .dwell_start  (dwell_start[3]),
    .dwell_cancel (dwell_cancel[3]),
    .dwell_bank   (dwell_bank[3]),
    .window_valid (window_valid[3]),
    .window_bank  (window_bank[3]),
    .window_freq  (window_freq[63:48]),
    .window_step  (window_step[47:36]),
    .window_beam  (window_beam[31:24]),
    .window_ready (window_ready[3]),
    .ref_pass     (ref_pass[7:6]),
    .ref_chips    (ref_chips[TAPS*3 +: TAPS]),
    .peak_valid   (peak_valid[3]),
    .peak_bank    (peak_bank[3]),
    .peak_hyp     (peak_hyp[11:9]),
    .peak_offset  (peak_offset[39:30]),
    .peak_i       (peak_i[63:48]),
    .peak_q       (peak_q[63:48]),
    .sffi_valid   (sffi_valid[3]),
    .sffi_bank    (sffi_bank[3]),
    .sffi_last    (sffi_last[3]),
    .sffi_data    (sffi_data[47:36]),
    .status       ({overrun[3], search_busy[3]})
  );

  // The top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] top_scan_in = scan_in[19:16];
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration ring
  wire [291:0] settings;

  sfs_ring u_ring (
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

  wire [255:0] reference_bits = settings[255:0];
  wire [15:0]  lock_threshold = settings[271:256];
  wire [11:0]  step_setting   = settings[283:272];
  wire [3:0]   miss_limit     = settings[287:284];
  wire [3:0]   loop_shift     = settings[291:288];

  // Reference chips
  sfs_reference u_reference (
    .clk            (clk_quarter),
    .reference_bits (reference_bits),
    .ref_pass       (ref_pass),
    .ref_chips      (ref_chips)
  );

  // Hop schedules
  wire        cleared;
  wire [3:0]  entry_valid;
  wire [31:0] entry_beam;
  wire [3:0]  entry_take;

  sfs_hop_sequencer u_hop (
    .clk         (clk_quarter),
    .rst_n       (rst_quarter_n),
    .cleared     (cleared),
    .hop_valid   (hop_valid),
    .hop_data    (hop_data),
    .hop_ready   (hop_ready),
    .entry_take  (entry_take),
    .entry_valid (entry_valid),
    .entry_beam  (entry_beam)
  );

  // Loop
  wire        beam_request;
  wire        beam_write;
  wire [7:0]  beam_addr;
  wire [63:0] beam_wdata;
  wire [63:0] beam_rdata;

  // The beam-state word uses bits 30 to 0, the rest is written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] beam_spare = beam_rdata[63:31];
  /* verilator lint_on UNUSEDSIGNAL */
  wire        record_valid;
  wire [63:0] record_data;
  wire        record_ready;

  sfs_loop u_loop (
    .clk            (clk_quarter),
    .rst_n          (rst_quarter_n),
    .dwell_start    (dwell_start),
    .dwell_cancel   (dwell_cancel),
    .dwell_bank     (dwell_bank),
    .window_ready   (window_ready),
    .peak_valid     (peak_valid),
    .peak_bank      (peak_bank),
    .peak_hyp       (peak_hyp),
    .peak_offset    (peak_offset),
    .peak_i         (peak_i),
    .peak_q         (peak_q),
    .sffi_valid     (sffi_valid),
    .sffi_bank      (sffi_bank),
    .sffi_last      (sffi_last),
    .sffi_data      (sffi_data),
    .overrun        (overrun),
    .window_valid   (window_valid),
    .window_bank    (window_bank),
    .window_freq    (window_freq),
    .window_step    (window_step),
    .window_beam    (window_beam),
    .step_setting   (step_setting),
    .lock_threshold (lock_threshold),
    .miss_limit     (miss_limit),
    .loop_shift     (loop_shift),
    .cleared        (cleared),
    .entry_valid    (entry_valid),
    .entry_beam     (entry_beam),
    .entry_take     (entry_take),
    .beam_request   (beam_request),
    .beam_write     (beam_write),
    .beam_addr      (beam_addr),
    .beam_wdata     (beam_wdata),
    .beam_rdata     (beam_rdata[30:0]),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready)
  );

  sfs_memory_port u_beam_memory (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .request       (beam_request),
    .write         (beam_write),
    .addr          (beam_addr),
    .wdata         (beam_wdata),
    .rdata         (beam_rdata)
  );

  // Reports
  wire        report_request;
  wire        report_write;
  wire [7:0]  report_addr;
  wire [63:0] report_wdata;
  wire [63:0] report_rdata;

  sfs_report u_report (
    .clk          (clk_quarter),
    .rst_n        (rst_quarter_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .mem_request  (report_request),
    .mem_write    (report_write),
    .mem_addr     (report_addr),
    .mem_wdata    (report_wdata),
    .mem_rdata    (report_rdata)
  );

  sfs_memory_port u_report_memory (
    .clk_half      (clk_half),
    .rst_half_n    (rst_half_n),
    .clk_quarter   (clk_quarter),
    .rst_quarter_n (rst_quarter_n),
    .request       (report_request),
    .write         (report_write),
    .addr          (report_addr),
    .wdata         (report_wdata),
    .rdata         (report_rdata)
  );

endmodule
