// Search partition: one carrier's dwell buffer, search datapath and quarter-rate interface
module sfs_search (
  input  wire                     clk_fast,
  input  wire                     clk_half,
  input  wire                     clk_quarter,
  input  wire                     rst_n,
  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [3:0]               scan_in,
  output wire [3:0]               scan_out,
  input  wire                     sample_valid,
  input  wire [7:0]               sample_i,
  input  wire [7:0]               sample_q,
  input  wire                     sample_dwell,
  output wire                     dwell_start,
  output wire                     dwell_cancel,
  output wire                     dwell_bank,
  input  wire                     window_valid,
  input  wire                     window_bank,
  input  wire [15:0]              window_freq,
  input  wire [11:0]              window_step,
  input  wire [7:0]               window_beam,
  output wire                     window_ready,
  output wire [1:0]               ref_pass,
  input  wire [sfs_pkg::TAPS-1:0] ref_chips,
  output wire                     peak_valid,
  output wire                     peak_bank,
  output wire [2:0]               peak_hyp,
  output wire [9:0]               peak_offset,
  output wire [15:0]              peak_i,
  output wire [15:0]              peak_q,
  output wire                     sffi_valid,
  output wire                     sffi_bank,
  output wire                     sffi_last,
  output wire [11:0]              sffi_data,
  output wire [1:0]               status
);

  import sfs_pkg::*;

  // The scan chains are stitched after synthesis. The beam number is used at the top only.
  assign scan_out = 4'b0000;

  wire unused = &{1'b0, scan_en, scan_in, window_beam};

  // Reset synchronizers
  wire rst_fast_n;
  wire rst_half_n;
  wire rst_quarter_n;

  // Release order quarter, half, fast: a marker can then only reach a bank
  // once the dwell events it starts are out of reset
  sfs_reset_sync #(.STAGES(3)) u_reset_quarter (
    .clk       (clk_quarter),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_quarter_n)
  );

  sfs_reset_sync #(.STAGES(3)) u_reset_half (
    .clk       (clk_half),
    .rst_n     (rst_quarter_n),
    .test_mode (test_mode),
    .rst_n_out (rst_half_n)
  );

  sfs_reset_sync #(.STAGES(3)) u_reset_fast (
    .clk       (clk_fast),
    .rst_n     (rst_half_n),
    .test_mode (test_mode),
    .rst_n_out (rst_fast_n)
  );

  // Capture
  wire [1:0]  bank_busy;
  wire [1:0]  bank_full;
  wire        word_toggle;
  wire        word_bank;
  wire [8:0]  word_addr;
  wire [31:0] word_data;
  wire        event_toggle;
  wire [1:0]  event_kind;
  wire        event_bank;

  sfs_packer u_packer (
    .clk          (clk_fast),
    .rst_n        (rst_fast_n),
    .sample_valid (sample_valid),
    .sample_dwell (sample_dwell),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .bank_busy    (bank_busy),
    .word_toggle  (word_toggle),
    .word_bank    (word_bank),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .bank_full    (bank_full),
    .event_toggle (event_toggle),
    .event_kind   (event_kind),
    .event_bank   (event_bank)
  );

  wire        read_enable;
  wire        read_bank;
  wire [8:0]  read_addr;
  wire [31:0] read_data;

  sfs_dwell_buffer u_dwell_buffer (
    .clk         (clk_half),
    .rst_n       (rst_half_n),
    .word_toggle (word_toggle),
    .word_bank   (word_bank),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .read_enable (read_enable),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // Replay and derotation. From the replay output to the correlator output
  // the datapath is ten fast cycles deep (derotator 3, differential product 2,
  // correlator 5). It must stay even, or the odd sum of each pair would be
  // written on a half-rate edge instead of just before it.
  wire        search_go;
  wire        search_bank;
  wire [15:0] search_freq;
  wire [11:0] search_step;
  wire        sffi_go;
  wire [9:0]  sffi_start;
  wire [15:0] sffi_freq;
  wire        elem_valid;
  wire        elem_first;
  wire        elem_sffi;
  wire [7:0]  elem_i;
  wire [7:0]  elem_q;
  wire [15:0] elem_freq;

  sfs_replay u_replay (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_n),
    .clk_fast    (clk_fast),
    .rst_fast_n  (rst_fast_n),
    .search_go   (search_go),
    .search_bank (search_bank),
    .search_freq (search_freq),
    .search_step (search_step),
    .sffi_go     (sffi_go),
    .sffi_start  (sffi_start),
    .sffi_freq   (sffi_freq),
    .read_enable (read_enable),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .elem_valid  (elem_valid),
    .elem_first  (elem_first),
    .elem_sffi   (elem_sffi),
    .elem_i      (elem_i),
    .elem_q      (elem_q),
    .elem_freq   (elem_freq)
  );

  wire        rot_valid;
  wire        rot_first;
  wire        rot_sffi;
  wire [7:0]  rot_i;
  wire [7:0]  rot_q;

  sfs_derotator u_derotator (
    .clk       (clk_fast),
    .rst_n     (rst_fast_n),
    .in_valid  (elem_valid),
    .in_first  (elem_first),
    .in_sffi   (elem_sffi),
    .in_i      (elem_i),
    .in_q      (elem_q),
    .in_freq   (elem_freq),
    .out_valid (rot_valid),
    .out_first (rot_first),
    .out_sffi  (rot_sffi),
    .out_i     (rot_i),
    .out_q     (rot_q)
  );

  // Correlation
  wire        d_valid;
  wire        d_first;
  wire [7:0]  d_i;
  wire [7:0]  d_q;

  sfs_diff_product u_diff_product (
    .clk      (clk_fast),
    .rst_n    (rst_fast_n),
    .in_valid (rot_valid),
    .in_first (rot_first),
    .in_sffi  (rot_sffi),
    .in_i     (rot_i),
    .in_q     (rot_q),
    .d_valid  (d_valid),
    .d_first  (d_first),
    .d_i      (d_i),
    .d_q      (d_q)
  );

  wire [TAPS-1:0] coef_signs;
  wire [6:0]      coef_inverted;
  wire            load_toggle;
  wire            pair_valid;
  wire            pair_first;
  wire [15:0]     even_i;
  wire [15:0]     even_q;
  wire [15:0]     odd_i;
  wire [15:0]     odd_q;

  sfs_correlator u_correlator (
    .clk           (clk_fast),
    .rst_n         (rst_fast_n),
    .d_valid       (d_valid),
    .d_first       (d_first),
    .d_i           (d_i),
    .d_q           (d_q),
    .next_signs    (coef_signs),
    .next_inverted (coef_inverted),
    .load_toggle   (load_toggle),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .even_i        (even_i),
    .even_q        (even_q),
    .odd_i         (odd_i),
    .odd_q         (odd_q)
  );

  wire        acc_toggle;
  wire [9:0]  acc_offset;
  wire [15:0] acc_i;
  wire [15:0] acc_q;

  sfs_accumulator u_accumulator (
    .clk         (clk_half),
    .rst_n       (rst_half_n),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .even_i      (even_i),
    .even_q      (even_q),
    .odd_i       (odd_i),
    .odd_q       (odd_q),
    .peak_toggle (acc_toggle),
    .peak_offset (acc_offset),
    .peak_i      (acc_i),
    .peak_q      (acc_q)
  );

  // Quarter-rate interface
  sfs_search_ctl u_ctl (
    .clk           (clk_quarter),
    .rst_n         (rst_quarter_n),
    .clk_fast      (clk_fast),
    .rst_fast_n    (rst_fast_n),
    .event_toggle  (event_toggle),
    .event_kind    (event_kind),
    .event_bank    (event_bank),
    .bank_full     (bank_full),
    .bank_busy     (bank_busy),
    .dwell_start   (dwell_start),
    .dwell_cancel  (dwell_cancel),
    .dwell_bank    (dwell_bank),
    .window_valid  (window_valid),
    .window_bank   (window_bank),
    .window_freq   (window_freq),
    .window_step   (window_step),
    .window_ready  (window_ready),
    .ref_pass      (ref_pass),
    .ref_chips     (ref_chips),
    .peak_valid    (peak_valid),
    .peak_bank     (peak_bank),
    .peak_hyp      (peak_hyp),
    .peak_offset   (peak_offset),
    .peak_i        (peak_i),
    .peak_q        (peak_q),
    .sffi_valid    (sffi_valid),
    .sffi_bank     (sffi_bank),
    .sffi_last     (sffi_last),
    .sffi_data     (sffi_data),
    .status        (status),
    .coef_signs    (coef_signs),
    .coef_inverted (coef_inverted),
    .load_toggle   (load_toggle),
    .acc_toggle    (acc_toggle),
    .acc_offset    (acc_offset),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .search_go     (search_go),
    .search_bank   (search_bank),
    .search_freq   (search_freq),
    .search_step   (search_step),
    .sffi_go       (sffi_go),
    .sffi_start    (sffi_start),
    .sffi_freq     (sffi_freq),
    .rot_valid     (rot_valid),
    .rot_sffi      (rot_sffi),
    .rot_i         (rot_i[7:2]),
    .rot_q         (rot_q[7:2])
  );

endmodule
