// Partition smoke bench: two dwells searched end to end against the golden model
module tb_sfs_search;

  import sfs_pkg::*;

  localparam int DWELLS = 2;
  localparam int LINES = 41;

  // Clocks: the divided clocks come from gates on clk_fast, as at the top
  logic       clk_fast = 1'b0;
  logic [1:0] divider = 2'd0;
  logic       half_latch;
  logic       quarter_latch;
  wire        clk_half;
  wire        clk_quarter;

  always #5 clk_fast = ~clk_fast;

  always @(posedge clk_fast) begin
    divider <= divider + 2'd1;
  end

  always @(*) begin
    if (!clk_fast) begin
      half_latch = divider[0];
      quarter_latch = (divider == 2'd3);
    end
  end

  assign clk_half = clk_fast & half_latch;
  assign clk_quarter = clk_fast & quarter_latch;

  int errors = 0;

  // Partition
  logic            rst_n = 1'b0;
  logic            sample_valid = 1'b0;
  logic [7:0]      sample_i = '0;
  logic [7:0]      sample_q = '0;
  logic            sample_dwell = 1'b0;
  logic            window_valid = 1'b0;
  logic            window_bank = 1'b0;
  logic [15:0]     window_freq = '0;
  logic [11:0]     window_step = '0;
  logic [TAPS-1:0] ref_chips = '0;
  wire             dwell_start;
  wire             dwell_cancel;
  wire             dwell_bank;
  wire             window_ready;
  wire [1:0]       ref_pass;
  wire             peak_valid;
  wire             peak_bank;
  wire [2:0]       peak_hyp;
  wire [9:0]       peak_offset;
  wire [15:0]      peak_i;
  wire [15:0]      peak_q;
  wire             sffi_valid;
  wire             sffi_bank;
  wire             sffi_last;
  wire [11:0]      sffi_data;
  wire [1:0]       status;
  wire [3:0]       scan_out;

  sfs_search dut (
    .clk_fast     (clk_fast),
    .clk_half     (clk_half),
    .clk_quarter  (clk_quarter),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_dwell (sample_dwell),
    .dwell_start  (dwell_start),
    .dwell_cancel (dwell_cancel),
    .dwell_bank   (dwell_bank),
    .window_valid (window_valid),
    .window_bank  (window_bank),
    .window_freq  (window_freq),
    .window_step  (window_step),
    .window_beam  (8'd0),
    .window_ready (window_ready),
    .ref_pass     (ref_pass),
    .ref_chips    (ref_chips),
    .peak_valid   (peak_valid),
    .peak_bank    (peak_bank),
    .peak_hyp     (peak_hyp),
    .peak_offset  (peak_offset),
    .peak_i       (peak_i),
    .peak_q       (peak_q),
    .sffi_valid   (sffi_valid),
    .sffi_bank    (sffi_bank),
    .sffi_last    (sffi_last),
    .sffi_data    (sffi_data),
    .status       (status)
  );

  // Test data
  logic [15:0]  samples [DWELLS*1024];
  logic [27:0]  windows [DWELLS];
  logic [47:0]  expected [DWELLS*LINES];
  logic [255:0] reference;
  logic [255:0] reference_file [1];

  initial begin
    $readmemh({`DATA, "/dwells.hex"}, samples);
    $readmemh({`DATA, "/windows.hex"}, windows);
    $readmemh({`DATA, "/expected.hex"}, expected);
    $readmemb({`DATA, "/reference.bin"}, reference_file);
    reference = reference_file[0];
  end

  longint cycle = 0;
  always @(posedge clk_fast) cycle <= cycle + 1;

  // Reference served two quarter cycles after ref_pass
  logic [1:0] pass_seen;

  always @(posedge clk_quarter) begin
    pass_seen <= ref_pass;
    for (int k = 0; k < TAPS; k++) begin
      ref_chips[k] <= (pass_seen * TAPS + k < 256) ? reference[pass_seen * TAPS + k] : 1'b0;
    end
  end

  // Windows in dwell order; a window offered for a cancelled dwell is withdrawn
  int  announced = 0;
  int  windowed = 0;
  int  bank_dwell [2];
  int  pending_bank [8];
  int  dwell_data [8];
  int  quarter = 0;
  int  cancel_quarter = -100;
  int  cancel_bank_seen = -1;
  int  cancels = 0;
  int  overruns = 0;
  int  window_delay = 0;
  int  announce_quarter [8];

  always @(posedge clk_quarter) begin
    quarter <= quarter + 1;
    if (!rst_n) begin
      announced <= 0;
      windowed <= 0;
      window_valid <= 1'b0;
    end
    if (rst_n && dwell_start) begin
      $display("dwell_start for bank %0d, %0d cycles after the marker", dwell_bank, cycle - marker_cycle);
      pending_bank[announced] <= dwell_bank;
      announce_quarter[announced] <= quarter;
      bank_dwell[dwell_bank] <= announced;
      announced <= announced + 1;
      if (dwell_bank == cancel_bank_seen && quarter - cancel_quarter < 4) begin
        $display("FAIL dwell_start %0d cycles after the cancel", quarter - cancel_quarter);
        errors++;
      end
    end
    if (window_ready && quarter - cancel_quarter < 4) begin
      $display("FAIL window_ready %0d cycles after the cancel", quarter - cancel_quarter);
      errors++;
    end
    if (dwell_cancel) begin
      cancels <= cancels + 1;
      cancel_quarter <= quarter;
      cancel_bank_seen <= dwell_bank;
    end
    if (status[1]) begin
      overruns <= overruns + 1;
    end
    if (window_valid && window_ready) begin
      window_valid <= 1'b0;
      windowed <= windowed + 1;
    end else if (window_valid && dwell_cancel && window_bank == dwell_bank) begin
      window_valid <= 1'b0;
      windowed <= windowed + 1;
    end else if (rst_n && !window_valid && windowed < announced
                 && quarter >= announce_quarter[windowed] + window_delay) begin
      window_valid <= 1'b1;
      window_bank <= pending_bank[windowed];
      window_freq <= windows[dwell_data[windowed]][27:12];
      window_step <= windows[dwell_data[windowed]][11:0];
    end
  end

  // Results, registered as the top would
  int     peaks [2];
  int     symbols [2];
  longint full_cycle [8];
  int     searched = 0;

  always @(posedge clk_quarter) begin
    if (!rst_n) begin
      peaks <= '{0, 0};
      symbols <= '{0, 0};
    end
    if (rst_n && peak_valid) begin
      automatic int d = dwell_data[bank_dwell[peak_bank]];
      automatic logic [47:0] want = expected[d * LINES + peaks[peak_bank]];
      automatic logic [47:0] got = {1'b0, peak_hyp, 2'b0, peak_offset, peak_i, peak_q};
      $display("dwell %0d peak %0d: offset %0d I %0d Q %0d, %0d cycles after bank full",
               d, peak_hyp, peak_offset, $signed(peak_i), $signed(peak_q), cycle - full_cycle[bank_dwell[peak_bank]]);
      if (got !== want) begin
        $display("FAIL dwell %0d peak: got %h, expected %h", d, got, want);
        errors++;
      end
      if (status[0] !== 1'b1) begin
        $display("FAIL busy low during a search");
        errors++;
      end
      peaks[peak_bank] <= peaks[peak_bank] + 1;
      symbols[peak_bank] <= 0;
    end
    if (sffi_valid) begin
      automatic int d = dwell_data[bank_dwell[sffi_bank]];
      automatic int count = int'(expected[d * LINES + 8]);
      automatic int n = symbols[sffi_bank];
      automatic logic [11:0] want = (count == 0) ? 12'd0 : expected[d * LINES + 9 + n][11:0];
      automatic bit want_last = (count == 0) || (n == 31);
      if (peaks[sffi_bank] != 8 || sffi_data !== want || sffi_last !== want_last) begin
        $display("FAIL dwell %0d symbol %0d: got %h last %b, expected %h last %b",
                 d, n, sffi_data, sffi_last, want, want_last);
        errors++;
      end
      if (n == 0) begin
        $display("dwell %0d first SFFI transfer %0d cycles after bank full", d,
                 cycle - full_cycle[bank_dwell[sffi_bank]]);
      end
      symbols[sffi_bank] <= n + 1;
      if (sffi_last) begin
        $display("dwell %0d SFFI done, %0d transfers, last %0d cycles after bank full", d, n + 1,
                 cycle - full_cycle[bank_dwell[sffi_bank]]);
        searched++;
        peaks[sffi_bank] <= 0;
      end
    end
  end

  // Every replayed search element against the bank's samples; element -1 of a stream is
  // sample 1023, the last one written, so this also checks that the fill ends before the replay
  int replay_index = 0;
  int replay_checked = 0;

  always @(posedge clk_fast) begin
    if (rst_n && dut.u_replay.elem_valid && !dut.u_replay.elem_sffi) begin
      automatic int d = dwell_data[bank_dwell[dut.u_replay.read_bank]];
      automatic int n = dut.u_replay.elem_first ? 1023 : replay_index % 1024;
      if ({dut.u_replay.elem_q, dut.u_replay.elem_i} !== samples[d * 1024 + n]) begin
        $display("FAIL replay of sample %0d: got %h, expected %h", n,
                 {dut.u_replay.elem_q, dut.u_replay.elem_i}, samples[d * 1024 + n]);
        errors++;
      end
      replay_index <= dut.u_replay.elem_first ? 0 : replay_index + 1;
      replay_checked++;
    end
  end

  // Latency from the correlator taking a hypothesis's last product to the top registering its peak
  longint last_product;
  int     worst_latency = 0;

  always @(posedge clk_fast) begin
    if (dut.u_correlator.sum_due && dut.u_correlator.pass_next == PASSES - 1
        && dut.u_correlator.position_next == 10'd1023) begin
      last_product <= cycle;
    end
  end

  always @(posedge clk_quarter) begin
    if (peak_valid && cycle - last_product > worst_latency) begin
      worst_latency = int'(cycle - last_product);
    end
  end

  // Samples
  longint marker_cycle;

  task automatic send_dwell(int slot, int d, int length, int gap_percent);
    for (int n = 0; n < length; n++) begin
      while ($urandom_range(99) < gap_percent) begin
        sample_valid = 1'b0;
        @(negedge clk_fast);
      end
      sample_valid = 1'b1;
      sample_dwell = (n == 0);
      sample_i = samples[d * 1024 + n][7:0];
      sample_q = samples[d * 1024 + n][15:8];
      if (n == 0) marker_cycle = cycle;
      if (n == 1023) full_cycle[slot] = cycle;
      @(negedge clk_fast);
    end
    sample_valid = 1'b0;
    sample_dwell = 1'b0;
  endtask

  task automatic finish(int searches, int want_cancels, int want_overruns);
    int waited = 0;
    while (searched != searches && waited < 200000) begin
      @(negedge clk_fast);
      waited++;
    end
    if (searched != searches) begin
      $display("FAIL time-out");
      errors++;
    end
    repeat (10) @(negedge clk_fast);
    $display("longest peak latency %0d fast cycles (limit 24), %0d replayed elements checked",
             worst_latency, replay_checked);
    if (worst_latency > 24) begin
      $display("FAIL peak latency");
      errors++;
    end
    if (cancels != want_cancels || overruns != want_overruns) begin
      $display("FAIL %0d cancels and %0d overruns, expected %0d and %0d",
               cancels, overruns, want_cancels, want_overruns);
      errors++;
    end
    if (windowed != announced) begin
      $display("FAIL %0d dwells announced, %0d windows offered", announced, windowed);
      errors++;
    end
    if (errors == 0) $display("PASS sfs_search");
    else $fatal(1, "sfs_search: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string scenario = "searches";
    void'($value$plusargs("scenario=%s", scenario));
    repeat (20) @(negedge clk_fast);
    rst_n = 1'b1;
    repeat (37) @(negedge clk_fast);

    if (scenario == "searches" || scenario == "late") begin
      // The late windows arrive after their banks are full
      if (scenario == "late") window_delay = 600;
      // Full-rate dwell, then one with gaps marked during the first search
      dwell_data = '{0, 1, 0, 0, 0, 0, 0, 0};
      send_dwell(0, 0, 1024, 0);
      repeat (3000) @(negedge clk_fast);
      send_dwell(1, 1, 1024, 30);
      finish(2, 0, 0);
    end else if (scenario == "reset") begin
      // Reset in the middle of a search, then a new dwell from a clean state
      dwell_data = '{0, 1, 0, 0, 0, 0, 0, 0};
      send_dwell(0, 0, 1024, 0);
      repeat (9000) @(negedge clk_fast);
      rst_n = 1'b0;
      repeat (16) @(negedge clk_fast);
      dwell_data = '{1, 0, 0, 0, 0, 0, 0, 0};
      rst_n = 1'b1;
      if (peak_valid || sffi_valid || dwell_start || window_ready || status !== 2'b00) begin
        $display("FAIL outputs active in reset");
        errors++;
      end
      // The fast domain leaves reset last, within 28 cycles
      repeat (28) @(negedge clk_fast);
      send_dwell(0, 1, 1024, 0);
      finish(1, 0, 0);
    end else begin
      // A dwell cut short after its window, its replacement, then an overrun
      dwell_data = '{0, 1, 1, 0, 0, 0, 0, 0};
      send_dwell(0, 0, 1024, 0);
      repeat (2000) @(negedge clk_fast);
      send_dwell(1, 1, 600, 0);
      send_dwell(2, 1, 1024, 10);
      while (searched == 0) @(negedge clk_fast);
      send_dwell(3, 0, 1024, 0);
      repeat (100) @(negedge clk_fast);
      send_dwell(4, 0, 200, 0);
      finish(3, 1, 1);
    end
  end

endmodule
