// Self-checking testbench of sfs_search at its own ports, driven by the runs in tests/partition/
`timescale 1ns/1ps

module sfs_search_tb;

  import sfs_pkg::*;

  localparam int MAX_OPS = 64;
  localparam int MAX_BLOCKS = 40;
  localparam int MAX_ENTRIES = 64;
  localparam int ENTRY_WORDS = 41;
  localparam int MAX_DWELLS = 64;
  localparam int MAX_EXPECT = 64;
  localparam int MAX_REPORTED = 40;
  localparam int RESET_CYCLES = 20;
  localparam int STORE_AFTER_RELEASE = 28;
  localparam int MARKER_SPACING = 64;
  localparam int EVENT_CYCLES = 200;
  localparam int GUARD_CYCLES = 64;
  localparam int SEARCH_LIMIT = 34000;
  localparam int PEAK_LATENCY = 24;
  localparam int LAST_PASS_SAMPLES = 1023;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int RUN_CYCLES = 1000000;

  localparam int AFTER_PREVIOUS = 0;
  localparam int PEAKS = 1;
  localparam int SYMBOLS = 2;
  localparam int SEARCHES = 3;
  localparam int STARTS = 4;
  localparam int RELEASES = 5;
  localparam int CANCELS = 6;
  localparam int SAMPLES = 7;

  localparam int OP_MARKER = 1;
  localparam int OP_STRAY = 2;
  localparam int OP_RESET = 3;
  localparam int OP_REFERENCE = 4;
  localparam int OP_SERVE = 5;
  localparam int OP_END = 6;

  localparam int NEW_DWELL = 0;
  localparam int CUT_SHORT = 1;
  localparam int OVERRUN = 2;
  localparam int IGNORED = 3;

  localparam int ANY_BANK = 0;
  localparam int ONE_FREE = 1;
  localparam int BOTH_FREE = 2;
  localparam int AFTER_RESET = 3;

  localparam int EXPECT_START = 0;
  localparam int EXPECT_CANCEL = 1;

  // Ports
  logic            clk_fast;
  logic            clk_half;
  logic            clk_quarter;
  logic            rst_n;
  logic            sample_valid;
  logic [7:0]      sample_i;
  logic [7:0]      sample_q;
  logic            sample_dwell;
  wire             dwell_start;
  wire             dwell_cancel;
  wire             dwell_bank;
  logic            window_valid;
  logic            window_bank;
  logic [15:0]     window_freq;
  logic [11:0]     window_step;
  logic [7:0]      window_beam;
  wire             window_ready;
  wire [1:0]       ref_pass;
  logic [TAPS-1:0] ref_chips;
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
    .window_beam  (window_beam),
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

  // Run data
  string        test_name;
  logic [127:0] ops [MAX_OPS + 1];
  logic [15:0]  samples [MAX_BLOCKS * 1024];
  logic [255:0] references [4];
  logic [63:0]  table_words [MAX_ENTRIES * ENTRY_WORDS];
  int           op_count;

  // Run state
  real period_ns;
  real tick_delay;
  int  cycle;
  int  quarters;
  int  errors;
  bit  finished;
  bit  judging;
  int  last_progress;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Clocks, gated from clk_fast as at the top
  int clock_phase;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 5.555;
    tick_delay = period_ns / 5.0;
    clock_phase = 0;
    clk_fast = 1'b0;
    clk_half = 1'b0;
    clk_quarter = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_fast = 1'b1;
      clk_half = clock_phase % 2 == 0;
      clk_quarter = clock_phase == 0;
      #(period_ns / 2.0);
      clk_fast = 1'b0;
      clk_half = 1'b0;
      clk_quarter = 1'b0;
      clock_phase = (clock_phase + 1) % 4;
    end
  end

  // Loading
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "searches";
    for (int index = 0; index <= MAX_OPS; index++)
      ops[index] = 128'd0;
    $readmemh({"tests/partition/", test_name, ".hex"}, ops);
    $readmemh("tests/partition/blocks.hex", samples);
    $readmemh("tests/partition/references.hex", references);
    $readmemh("tests/partition/dwells.hex", table_words);
    op_count = int'(ops[0][95:64]);
    $display("run %s: %0d ops, %0d blocks, %0d dwell entries", test_name, op_count, ops[0][63:32], ops[0][31:0]);
    if (op_count == 0 || op_count > MAX_OPS)
      fail({"no ops for run ", test_name});
    if (ops[0][63:32] > MAX_BLOCKS || ops[0][31:0] > MAX_ENTRIES)
      fail("data larger than the bench's arrays");
    if (ops[0][127:96] != 32'(TAPS))
      fail($sformatf("data written for TAPS = %0d, the package has %0d", ops[0][127:96], TAPS));
  end

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // Dwells as the top sees them
  int dwell_count;
  int dwell_entry [MAX_DWELLS];
  int dwell_bank_of [MAX_DWELLS];
  int dwell_window_delay [MAX_DWELLS];
  int dwell_withdraw [MAX_DWELLS];
  bit dwell_announced [MAX_DWELLS];
  int dwell_announce_quarter [MAX_DWELLS];
  bit dwell_windowed [MAX_DWELLS];
  bit dwell_filled [MAX_DWELLS];
  int dwell_fill_end [MAX_DWELLS];
  bit dwell_cancelled [MAX_DWELLS];
  bit dwell_ended [MAX_DWELLS];
  bit dwell_lost [MAX_DWELLS];
  bit dwell_prompt [MAX_DWELLS];

  int bank_owner [2];
  int last_taken;
  int bank_free_cycle [2];

  function automatic bit dwell_open(input int dwell);
    return !dwell_cancelled[dwell] && !dwell_ended[dwell] && !dwell_lost[dwell];
  endfunction

  function automatic bit dwell_eligible(input int dwell);
    return dwell_open(dwell) && dwell_announced[dwell] && dwell_windowed[dwell] && dwell_filled[dwell];
  endfunction

  // Expected dwell events, in order
  int expect_kind [MAX_EXPECT];
  int expect_dwell [MAX_EXPECT];
  int expect_deadline [MAX_EXPECT];
  int expect_head;
  int expect_tail;
  int overruns_due;
  int overrun_deadline;
  int cancel_quarter [2];

  task automatic expect_event(input int kind, input int dwell);
    expect_kind[expect_tail % MAX_EXPECT] = kind;
    expect_dwell[expect_tail % MAX_EXPECT] = dwell;
    expect_deadline[expect_tail % MAX_EXPECT] = cycle + EVENT_CYCLES;
    expect_tail++;
  endtask

  // Counts that ops wait for
  int seen [8];

  // Peak latency. ref_pass returns to 0 on the first clk_quarter edge after the correlator loads the
  // last pass, which is 1 to 4 clk_fast cycles after that load, and the hypothesis's last sample follows
  // the load by 1,023 cycles. So the bound below takes the load at its earliest.
  int last_pass_edge [$];
  int latency_checked;
  int latency_worst;

  // Search in progress, from its first peak
  int  search_dwell;
  int  search_peaks;
  int  search_symbols;
  int  search_figure;
  int  searches_checked;
  int  reference_now;

  // Reset
  bit reset_waiting;
  int reset_at;
  int reset_length;
  int release_at;
  int since_quarter;
  int release_cycle;
  int assert_cycle;

  // Windows
  int windows_taken;
  int windows_dropped;
  int windows_withdrawn;
  int offered;
  int withdraw_left;
  bit window_taken_now;
  int hold_left;
  logic [15:0] beam_lfsr;

  // Reference serving
  int          serve_lag;
  bit          serve_junk;
  int          serve_pass;
  int          serve_left;
  int          pass_seen;
  int          pass_held;
  logic [15:0] junk_lfsr;

  // Samples
  bit          stream_active;
  int          stream_index;
  int          stream_count;
  int          stream_idle;
  int          stream_block;
  int          stream_dwell;
  int          stream_probability;
  int          stream_mask;
  logic [15:0] stream_lfsr;
  int          stray_left;
  int          last_marker;
  int          marker_occupied;
  int          marker_filling;
  int          marker_result;
  int          marker_bank;
  logic [15:0] idle_lfsr;

  // Op sequencing
  int op_head;
  int op_armed;
  int op_previous;

  // Outputs just before each clk_fast edge
  logic       pre_dwell_start;
  logic       pre_dwell_cancel;
  logic       pre_dwell_bank;
  logic       pre_window_ready;
  logic [1:0] pre_ref_pass;
  logic       pre_peak_valid;
  logic       pre_peak_bank;
  logic [2:0] pre_peak_hyp;
  logic [9:0] pre_peak_offset;
  logic [15:0] pre_peak_i;
  logic [15:0] pre_peak_q;
  logic       pre_sffi_valid;
  logic       pre_sffi_bank;
  logic       pre_sffi_last;
  logic [11:0] pre_sffi_data;
  logic [1:0] pre_status;
  logic       pre_rst_n;

  always @(negedge clk_fast) begin
    pre_dwell_start = dwell_start;
    pre_dwell_cancel = dwell_cancel;
    pre_dwell_bank = dwell_bank;
    pre_window_ready = window_ready;
    pre_ref_pass = ref_pass;
    pre_peak_valid = peak_valid;
    pre_peak_bank = peak_bank;
    pre_peak_hyp = peak_hyp;
    pre_peak_offset = peak_offset;
    pre_peak_i = peak_i;
    pre_peak_q = peak_q;
    pre_sffi_valid = sffi_valid;
    pre_sffi_bank = sffi_bank;
    pre_sffi_last = sffi_last;
    pre_sffi_data = sffi_data;
    pre_status = status;
    pre_rst_n = rst_n;
  end

  initial begin
    cycle = 0;
    quarters = 0;
    errors = 0;
    finished = 1'b0;
    judging = 1'b0;
    last_progress = 0;
    dwell_count = 0;
    for (int dwell = 0; dwell < MAX_DWELLS; dwell++) begin
      dwell_entry[dwell] = 0;
      dwell_bank_of[dwell] = -1;
      dwell_window_delay[dwell] = 0;
      dwell_withdraw[dwell] = 0;
      dwell_announced[dwell] = 1'b0;
      dwell_announce_quarter[dwell] = 0;
      dwell_windowed[dwell] = 1'b0;
      dwell_filled[dwell] = 1'b0;
      dwell_fill_end[dwell] = 0;
      dwell_cancelled[dwell] = 1'b0;
      dwell_ended[dwell] = 1'b0;
      dwell_lost[dwell] = 1'b0;
      dwell_prompt[dwell] = 1'b0;
    end
    bank_owner = '{-1, -1};
    last_taken = -1;
    bank_free_cycle = '{-1000, -1000};
    expect_head = 0;
    expect_tail = 0;
    overruns_due = 0;
    overrun_deadline = 0;
    cancel_quarter = '{-100, -100};
    for (int kind = 0; kind < 8; kind++)
      seen[kind] = 0;
    search_dwell = -1;
    search_peaks = 0;
    search_symbols = 0;
    search_figure = 0;
    latency_checked = 0;
    latency_worst = 0;
    searches_checked = 0;
    reference_now = 0;
    reset_waiting = 1'b0;
    reset_at = 0;
    reset_length = 0;
    release_at = RESET_CYCLES;
    since_quarter = 0;
    release_cycle = 0;
    assert_cycle = 0;
    windows_taken = 0;
    windows_dropped = 0;
    windows_withdrawn = 0;
    offered = -1;
    withdraw_left = 0;
    window_taken_now = 1'b0;
    hold_left = 0;
    beam_lfsr = 16'h3C5A;
    serve_lag = 2;
    serve_junk = 1'b0;
    serve_pass = 0;
    serve_left = 0;
    pass_seen = -1;
    pass_held = 0;
    junk_lfsr = 16'h6B1D;
    stream_active = 1'b0;
    stream_index = 0;
    stream_count = 0;
    stream_idle = 0;
    stream_block = 0;
    stream_dwell = -1;
    stream_probability = 0;
    stream_mask = 0;
    stream_lfsr = 16'h0001;
    stray_left = 0;
    last_marker = -1000;
    marker_occupied = 0;
    marker_filling = -1;
    marker_result = IGNORED;
    marker_bank = -1;
    idle_lfsr = 16'h2F11;
    op_head = 1;
    op_armed = -1;
    op_previous = 0;
    pre_dwell_start = 1'b0;
    pre_dwell_cancel = 1'b0;
    pre_dwell_bank = 1'b0;
    pre_window_ready = 1'b0;
    pre_ref_pass = 2'd0;
    pre_peak_valid = 1'b0;
    pre_peak_bank = 1'b0;
    pre_peak_hyp = 3'd0;
    pre_peak_offset = 10'd0;
    pre_peak_i = 16'd0;
    pre_peak_q = 16'd0;
    pre_sffi_valid = 1'b0;
    pre_sffi_bank = 1'b0;
    pre_sffi_last = 1'b0;
    pre_sffi_data = 12'd0;
    pre_status = 2'd0;
    pre_rst_n = 1'b0;

    // rst_n falls 1 ps in, so that an asynchronous clear sees an edge whatever value it starts from
    rst_n = 1'b1;
    sample_valid = 1'b0;
    sample_i = 8'd0;
    sample_q = 8'd0;
    sample_dwell = 1'b0;
    window_valid = 1'b0;
    window_bank = 1'b0;
    window_freq = 16'd0;
    window_step = 12'd0;
    window_beam = 8'd0;
    ref_chips = '0;
    #1ps;
    rst_n = 1'b0;
  end

  // One step a little after every clk_fast edge
  always @(posedge clk_fast) begin
    #(tick_delay);
    if (!finished)
      fast_tick();
  end

  task automatic fast_tick();
    bit quarter;
    cycle++;
    quarter = clk_quarter === 1'b1;
    if (quarter) begin
      quarters++;
      since_quarter = 0;
    end else begin
      since_quarter++;
    end

    if (cycle - last_progress > WATCHDOG_CYCLES || cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: op %0d of %0d still waits at cycle %0d, the last event was at %0d", op_head,
                     op_count, cycle, last_progress));
      finish_run();
      return;
    end

    if (quarter)
      quarter_edge();
    else
      between_edges();
    check_deadlines();
    step_reset();
    run_ops();
    if (quarter)
      quarter_drive();
    drive_samples();
  endtask

  // Outputs of the clk_quarter domain move only on its edges
  task automatic between_edges();
    if (!judging || rst_n !== pre_rst_n)
      return;
    if (dwell_start !== pre_dwell_start || dwell_cancel !== pre_dwell_cancel || dwell_bank !== pre_dwell_bank
        || window_ready !== pre_window_ready || ref_pass !== pre_ref_pass || peak_valid !== pre_peak_valid
        || peak_bank !== pre_peak_bank || peak_hyp !== pre_peak_hyp || peak_offset !== pre_peak_offset
        || peak_i !== pre_peak_i || peak_q !== pre_peak_q || sffi_valid !== pre_sffi_valid
        || sffi_bank !== pre_sffi_bank || sffi_last !== pre_sffi_last || sffi_data !== pre_sffi_data
        || status !== pre_status)
      fail("an output of the clk_quarter domain changed between its edges");
  endtask

  task automatic check_deadlines();
    if (expect_head < expect_tail && cycle > expect_deadline[expect_head % MAX_EXPECT]) begin
      fail($sformatf("no %s for dwell %0d within %0d cycles of its marker",
                     expect_kind[expect_head % MAX_EXPECT] == EXPECT_START ? "dwell_start" : "dwell_cancel",
                     expect_dwell[expect_head % MAX_EXPECT], EVENT_CYCLES));
      expect_head++;
    end
    if (overruns_due > 0 && cycle > overrun_deadline) begin
      fail($sformatf("%0d overrun markers without a status[1] pulse", overruns_due));
      overruns_due = 0;
    end
  endtask

  // Transfers and outputs at the clk_quarter edge just passed
  task automatic quarter_edge();
    bit ended_now;
    int pending;
    int waiting;

    window_taken_now = 1'b0;
    if (!rst_n || !judging) begin
      if (judging && cycle - assert_cycle > 2 && (pre_dwell_start !== 1'b0 || pre_dwell_cancel !== 1'b0
          || pre_window_ready !== 1'b0 || pre_peak_valid !== 1'b0 || pre_sffi_valid !== 1'b0
          || pre_status !== 2'b00))
        fail("an event, a transfer or status while rst_n is low");
      return;
    end

    if ($isunknown({pre_dwell_start, pre_dwell_cancel, pre_window_ready, pre_peak_valid, pre_sffi_valid,
                    pre_status, pre_ref_pass}))
      fail("unknown value on a control output");

    dwell_events();

    // window_ready against the dwells waiting for a window
    pending = 0;
    for (int dwell = 0; dwell < dwell_count; dwell++)
      if (dwell_open(dwell) && dwell_announced[dwell] && !dwell_windowed[dwell])
        pending++;
    if (hold_left > 0) begin
      if (pre_window_ready !== 1'b0)
        fail($sformatf("window_ready high %0d cycles after a dwell_cancel", 4 - hold_left));
    end else if (pre_window_ready !== (pending > 0)) begin
      fail($sformatf("window_ready is %b with %0d announced dwells waiting for a window", pre_window_ready,
                     pending));
    end

    if (window_valid && pre_window_ready === 1'b1) begin
      window_taken_now = 1'b1;
      windows_taken++;
      if (dwell_cancelled[offered])
        windows_dropped++;
      dwell_windowed[offered] = 1'b1;
      seen_progress();
    end

    reference_request();

    if (pre_peak_valid && pre_sffi_valid)
      fail("peak and SFFI transfers in one cycle");
    if (pre_peak_valid)
      take_peak();
    ended_now = 1'b0;
    if (pre_sffi_valid)
      take_symbol(ended_now);

    // busy against the search in progress
    waiting = 0;
    for (int dwell = 0; dwell < dwell_count; dwell++)
      if (dwell_eligible(dwell))
        waiting++;
    if (!ended_now && search_dwell < 0 && waiting == 0 && pre_status[0] !== 1'b0)
      fail("status[0] (busy) high with no dwell to search");

    if (pre_status[1] === 1'b1) begin
      if (overruns_due == 0)
        fail("status[1] (overrun) pulse without an overrun");
      else
        overruns_due--;
    end

    if (hold_left > 0)
      hold_left--;
  endtask

  task automatic seen_progress();
    last_progress = cycle;
  endtask

  task automatic dwell_events();
    int kind;
    int dwell;
    if (pre_dwell_start && pre_dwell_cancel)
      fail("dwell_start and dwell_cancel in one cycle");
    if (pre_dwell_cancel) begin
      seen[CANCELS]++;
      seen_progress();
      if (expect_head == expect_tail || expect_kind[expect_head % MAX_EXPECT] != EXPECT_CANCEL) begin
        fail($sformatf("unexpected dwell_cancel for bank %0d", pre_dwell_bank));
      end else begin
        dwell = expect_dwell[expect_head % MAX_EXPECT];
        expect_head++;
        if (pre_dwell_bank !== 1'(dwell_bank_of[dwell]))
          fail($sformatf("dwell_cancel names bank %0d, dwell %0d fills bank %0d", pre_dwell_bank, dwell,
                         dwell_bank_of[dwell]));
        dwell_cancelled[dwell] = 1'b1;
        if (dwell_windowed[dwell])
          windows_dropped++;
        cancel_quarter[pre_dwell_bank] = quarters;
        hold_left = 4;
        if (window_valid && offered == dwell)
          withdraw_left = dwell_withdraw[dwell];
      end
    end
    if (pre_dwell_start) begin
      seen[STARTS]++;
      seen_progress();
      if (expect_head == expect_tail || expect_kind[expect_head % MAX_EXPECT] != EXPECT_START) begin
        fail($sformatf("unexpected dwell_start for bank %0d", pre_dwell_bank));
      end else begin
        dwell = expect_dwell[expect_head % MAX_EXPECT];
        expect_head++;
        if (dwell_bank_of[dwell] < 0) begin
          if (bank_owner[pre_dwell_bank] >= 0)
            fail($sformatf("dwell %0d started in bank %0d, which holds dwell %0d", dwell, pre_dwell_bank,
                           bank_owner[pre_dwell_bank]));
          dwell_bank_of[dwell] = int'(pre_dwell_bank);
          bank_owner[pre_dwell_bank] = dwell;
          last_taken = int'(pre_dwell_bank);
        end else if (pre_dwell_bank !== 1'(dwell_bank_of[dwell])) begin
          fail($sformatf("dwell %0d started in bank %0d, expected bank %0d", dwell, pre_dwell_bank,
                         dwell_bank_of[dwell]));
        end
        if (quarters - cancel_quarter[pre_dwell_bank] < 4)
          fail($sformatf("dwell_start of bank %0d %0d cycles after its cancel", pre_dwell_bank,
                         quarters - cancel_quarter[pre_dwell_bank]));
        dwell_announced[dwell] = 1'b1;
        dwell_announce_quarter[dwell] = quarters;
      end
    end
  endtask

  // ref_pass in order, held at least eight cycles
  task automatic reference_request();
    if (int'(pre_ref_pass) >= PASSES)
      fail($sformatf("ref_pass %0d, with %0d passes", pre_ref_pass, PASSES));
    if (int'(pre_ref_pass) != pass_seen) begin
      if (pass_seen == PASSES - 1 && pre_ref_pass == 2'd0)
        last_pass_edge.push_back(cycle - 4);
      if (pass_seen >= 0 && int'(pre_ref_pass) != (pass_seen + 1) % PASSES)
        fail($sformatf("ref_pass went from %0d to %0d", pass_seen, pre_ref_pass));
      if (pass_seen >= 0 && pass_held < 8)
        fail($sformatf("ref_pass %0d held for %0d cycles", pass_seen, pass_held));
      pass_seen = int'(pre_ref_pass);
      pass_held = 0;
      serve_left = serve_lag;
    end
    pass_held++;
  endtask

  task automatic take_peak();
    int base;
    logic [63:0] want;
    seen[PEAKS]++;
    seen_progress();
    if (last_pass_edge.size() == 0) begin
      fail("peak transfer before ref_pass showed the last pass of its hypothesis");
    end else begin
      int latency;
      latency = cycle - (last_pass_edge.pop_front() - 4 + LAST_PASS_SAMPLES);
      latency_checked++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > PEAK_LATENCY)
        fail($sformatf("peak registered up to %0d clk_fast cycles after the last sample of its hypothesis",
                       latency));
    end
    if (search_dwell < 0) begin
      // The oldest dwell that is full and windowed is searched first
      for (int dwell = dwell_count - 1; dwell >= 0; dwell--)
        if (dwell_eligible(dwell))
          search_dwell = dwell;
      if (search_dwell < 0) begin
        fail($sformatf("peak transfer for bank %0d with no dwell full and windowed", pre_peak_bank));
        return;
      end
      search_peaks = 0;
      search_symbols = 0;
      if (table_words[dwell_entry[search_dwell] * ENTRY_WORDS][47:40] != 8'(reference_now))
        fail($sformatf("dwell %0d is searched on reference %0d, its entry was written for %0d", search_dwell,
                       reference_now, table_words[dwell_entry[search_dwell] * ENTRY_WORDS][47:40]));
    end
    if (search_peaks >= 8) begin
      fail($sformatf("ninth peak transfer for dwell %0d", search_dwell));
      return;
    end
    base = dwell_entry[search_dwell] * ENTRY_WORDS;
    want = table_words[base + 1 + search_peaks];
    if (pre_peak_bank !== 1'(dwell_bank_of[search_dwell]))
      fail($sformatf("dwell %0d peak %0d names bank %0d, its bank is %0d", search_dwell, search_peaks,
                     pre_peak_bank, dwell_bank_of[search_dwell]));
    if (pre_peak_hyp !== want[50:48] || pre_peak_offset !== want[41:32] || pre_peak_i !== want[31:16]
        || pre_peak_q !== want[15:0])
      fail($sformatf("dwell %0d: peak hypothesis %0d offset %0d I %0d Q %0d, expected %0d %0d %0d %0d",
                     search_dwell, pre_peak_hyp, pre_peak_offset, $signed(pre_peak_i), $signed(pre_peak_q),
                     want[50:48], want[41:32], $signed(want[31:16]), $signed(want[15:0])));
    if (pre_status[0] !== 1'b1)
      fail($sformatf("status[0] (busy) low at peak %0d of dwell %0d", search_peaks, search_dwell));
    search_peaks++;
    if (search_peaks == 8 && dwell_prompt[search_dwell]) begin
      if (cycle - dwell_fill_end[search_dwell] > search_figure)
        search_figure = cycle - dwell_fill_end[search_dwell];
      if (cycle - dwell_fill_end[search_dwell] > SEARCH_LIMIT)
        fail($sformatf("dwell %0d: eighth peak %0d cycles after the bank was full", search_dwell,
                       cycle - dwell_fill_end[search_dwell]));
    end
  endtask

  task automatic take_symbol(inout bit ended_now);
    int base;
    int transfers;
    logic [11:0] want;
    bit want_last;
    seen[SYMBOLS]++;
    seen_progress();
    if (search_dwell < 0 || search_peaks != 8) begin
      fail($sformatf("SFFI transfer for bank %0d before the eighth peak", pre_sffi_bank));
      return;
    end
    base = dwell_entry[search_dwell] * ENTRY_WORDS;
    transfers = int'(table_words[base][5:0]);
    want = table_words[base + 9 + search_symbols][11:0];
    want_last = search_symbols == transfers - 1;
    if (pre_sffi_bank !== 1'(dwell_bank_of[search_dwell]))
      fail($sformatf("dwell %0d SFFI transfer %0d names bank %0d, its bank is %0d", search_dwell,
                     search_symbols, pre_sffi_bank, dwell_bank_of[search_dwell]));
    if (pre_sffi_data !== want || pre_sffi_last !== want_last)
      fail($sformatf("dwell %0d SFFI transfer %0d: %03h last %b, expected %03h last %b", search_dwell,
                     search_symbols, pre_sffi_data, pre_sffi_last, want, want_last));
    if (!want_last && pre_status[0] !== 1'b1)
      fail($sformatf("status[0] (busy) low at SFFI transfer %0d of dwell %0d", search_symbols, search_dwell));
    search_symbols++;
    if (pre_sffi_last === 1'b1 || search_symbols == transfers) begin
      if (table_words[base][47:40] != 8'(reference_now))
        fail($sformatf("the reference changed during the search of dwell %0d", search_dwell));
      dwell_ended[search_dwell] = 1'b1;
      bank_owner[dwell_bank_of[search_dwell]] = -1;
      bank_free_cycle[dwell_bank_of[search_dwell]] = cycle;
      if (cycle - last_marker < GUARD_CYCLES && marker_result != IGNORED) begin
        int other_bank;
        int other_rule;
        if (marker_outcome(marker_occupied & ~(1 << dwell_bank_of[search_dwell]), marker_filling, other_bank,
                           other_rule) != marker_result || other_bank != marker_bank)
          fail("marker too close to the end of a search for its outcome to be known");
      end
      seen[SEARCHES]++;
      searches_checked++;
      search_dwell = -1;
      ended_now = 1'b1;
    end
  endtask

  task automatic quarter_drive();
    int candidate;

    // Windows in dwell order
    if (window_valid) begin
      if (window_taken_now) begin
        window_valid = 1'b0;
        offered = -1;
      end else if (!dwell_open(offered) && dwell_cancelled[offered]) begin
        if (withdraw_left == 0) begin
          window_valid = 1'b0;
          offered = -1;
          windows_withdrawn++;
        end else begin
          withdraw_left--;
        end
      end
    end
    if (!window_valid && rst_n) begin
      candidate = -1;
      for (int dwell = dwell_count - 1; dwell >= 0; dwell--)
        if (dwell_open(dwell) && dwell_announced[dwell] && !dwell_windowed[dwell])
          candidate = dwell;
      if (candidate >= 0 && quarters >= dwell_announce_quarter[candidate] + dwell_window_delay[candidate]) begin
        int base;
        base = dwell_entry[candidate] * ENTRY_WORDS;
        offered = candidate;
        window_valid = 1'b1;
        window_bank = 1'(dwell_bank_of[candidate]);
        window_freq = table_words[base][39:24];
        window_step = table_words[base][23:12];
        beam_lfsr = lfsr_step(beam_lfsr);
        window_beam = beam_lfsr[7:0];
      end
    end

    // Reference chips after the lag
    if (serve_left > 0)
      serve_left--;
    if (serve_left == 0) begin
      serve_pass = pass_seen < 0 ? 0 : pass_seen;
      for (int k = 0; k < TAPS; k++)
        ref_chips[k] = serve_pass * TAPS + k < 256 ? references[reference_now][serve_pass * TAPS + k] : 1'b0;
    end else if (serve_junk) begin
      for (int k = 0; k < TAPS; k++) begin
        junk_lfsr = lfsr_step(junk_lfsr);
        ref_chips[k] = junk_lfsr[0];
      end
    end
  endtask

  // Ops
  function automatic bit op_ready(input logic [127:0] op);
    int trigger;
    trigger = int'(op[127:124]);
    if (trigger == AFTER_PREVIOUS)
      return 1'b1;
    return seen[trigger] >= int'(op[123:108]);
  endfunction

  task automatic run_ops();
    bit again;
    again = 1'b1;
    while (again && op_head <= op_count && !finished) begin
      logic [127:0] op;
      again = 1'b0;
      op = ops[op_head];
      if (op_armed < 0 && op_ready(op))
        op_armed = int'(op[127:124]) == AFTER_PREVIOUS ? op_previous : cycle;
      if (op_armed >= 0 && cycle >= op_armed + int'(op[107:88])) begin
        op_armed = -1;
        op_previous = cycle;
        op_head++;
        seen_progress();
        fire(op);
        again = 1'b1;
      end
    end
  endtask

  task automatic fire(input logic [127:0] op);
    case (int'(op[87:84]))
      OP_MARKER: marker(op);
      OP_STRAY: begin
        if (stream_active)
          fail("stray samples asked for while a dwell streams");
        stray_left = int'(op[71:60]);
      end
      OP_RESET: begin
        reset_waiting = 1'b1;
        reset_length = int'(op[83:72]);
        reset_at = cycle + 4 - since_quarter + int'(op[71:70]);
      end
      OP_REFERENCE: begin
        if (search_dwell >= 0)
          fail("reference changed during a search");
        reference_now = int'(op[83:76]);
      end
      OP_SERVE: begin
        serve_lag = int'(op[83:82]);
        serve_junk = op[81];
      end
      OP_END: finish_run();
      default: fail($sformatf("unknown op %032h", op));
    endcase
  endtask

  // Marker outcome from the bank states
  function automatic int marker_outcome(input int occupied_mask, input int filling, output int bank,
                                        output int rule);
    bit free0;
    bit free1;
    bank = -1;
    rule = ANY_BANK;
    if (filling >= 0) begin
      bank = dwell_bank_of[filling];
      return CUT_SHORT;
    end
    free0 = !occupied_mask[0];
    free1 = !occupied_mask[1];
    if (free0 && free1) begin
      if (last_taken < 0) begin
        rule = AFTER_RESET;
        bank = 0;
      end else begin
        rule = BOTH_FREE;
        bank = 1 - last_taken;
      end
      return NEW_DWELL;
    end
    if (free0 || free1) begin
      rule = ONE_FREE;
      bank = free0 ? 0 : 1;
      return NEW_DWELL;
    end
    return OVERRUN;
  endfunction

  task automatic marker(input logic [127:0] op);
    int outcome;
    int rule;
    int bank;
    int filling;
    int occupied;
    int dwell;

    if (cycle - last_marker < MARKER_SPACING)
      fail($sformatf("markers %0d cycles apart", cycle - last_marker));
    last_marker = cycle;
    filling = -1;
    if (stream_dwell >= 0 && dwell_open(stream_dwell) && !dwell_filled[stream_dwell])
      filling = stream_dwell;
    occupied = (bank_owner[0] >= 0 ? 1 : 0) | (bank_owner[1] >= 0 ? 2 : 0);

    if (reset_waiting)
      fail("marker while a reset is due");
    if (!rst_n) begin
      outcome = IGNORED;
      rule = ANY_BANK;
      bank = -1;
    end else begin
      if (cycle < release_cycle + STORE_AFTER_RELEASE - 1)
        fail("marker before the partition must store samples after reset");
      if (filling >= 0 && dwell_bank_of[filling] < 0)
        fail("marker while the bank of the filling dwell is not known yet");
      outcome = marker_outcome(occupied, filling, bank, rule);

      // A bank freed just before the marker may still look taken to the partition, and one freed
      // just after it may already look free
      for (int freed = 0; freed < 2; freed++) begin
        if (cycle - bank_free_cycle[freed] < GUARD_CYCLES) begin
          int other_bank;
          int other_rule;
          if (marker_outcome(occupied | (1 << freed), filling, other_bank, other_rule) != outcome
              || other_bank != bank)
            fail("marker too close to the end of a search for its outcome to be known");
        end
      end
      marker_occupied = occupied;
      marker_filling = filling;
      marker_result = outcome;
      marker_bank = bank;
    end
    if (outcome != int'(op[17:15]) || (int'(op[14:13]) != ANY_BANK && rule != int'(op[14:13])))
      fail($sformatf("marker %0d was written for outcome %0d rule %0d, the banks give outcome %0d rule %0d",
                     op_head - 1, op[17:15], op[14:13], outcome, rule));

    dwell = -1;
    if (outcome == NEW_DWELL || outcome == CUT_SHORT) begin
      if (dwell_count == MAX_DWELLS) begin
        fail("more dwells than the bench holds");
      end else begin
        dwell = dwell_count;
        dwell_count++;
        dwell_entry[dwell] = int'(op[83:72]);
        dwell_window_delay[dwell] = int'(op[31:20]);
        dwell_withdraw[dwell] = int'(op[19:18]);
        dwell_bank_of[dwell] = bank;
        if (bank >= 0) begin
          bank_owner[bank] = dwell;
          last_taken = bank;
        end
        if (outcome == CUT_SHORT)
          expect_event(EXPECT_CANCEL, filling);
        expect_event(EXPECT_START, dwell);
      end
    end else if (outcome == OVERRUN) begin
      overruns_due++;
      overrun_deadline = cycle + EVENT_CYCLES;
    end

    stream_active = 1'b1;
    stream_index = 0;
    stream_idle = 0;
    stream_dwell = dwell;
    stream_block = int'(table_words[int'(op[83:72]) * ENTRY_WORDS][63:48]);
    stream_count = int'(op[71:60]);
    stream_probability = int'(op[59:52]);
    stream_mask = int'(op[51:48]);
    stream_lfsr = op[47:32];
    seen[SAMPLES] = 0;
  endtask

  // Samples, with gaps from the stream's LFSR
  task automatic drive_samples();
    idle_lfsr = lfsr_step(idle_lfsr);
    if (stream_active && stream_idle > 0) begin
      sample_valid = 1'b0;
      sample_i = idle_lfsr[7:0];
      sample_q = idle_lfsr[15:8];
      sample_dwell = idle_lfsr[3:0] == 4'd0;
      stream_idle--;
    end else if (stream_active) begin
      sample_valid = 1'b1;
      sample_dwell = stream_index == 0;
      if (stream_index < 1024) begin
        sample_i = samples[stream_block * 1024 + stream_index][7:0];
        sample_q = samples[stream_block * 1024 + stream_index][15:8];
      end else begin
        sample_i = idle_lfsr[7:0];
        sample_q = idle_lfsr[15:8];
      end
      if (stream_index == 1023 && stream_dwell >= 0 && dwell_open(stream_dwell)) begin
        dwell_filled[stream_dwell] = 1'b1;
        dwell_fill_end[stream_dwell] = cycle + 1;
        dwell_prompt[stream_dwell] = dwell_windowed[stream_dwell] && search_dwell < 0;
        for (int dwell = 0; dwell < dwell_count; dwell++)
          if (dwell != stream_dwell && dwell_eligible(dwell))
            dwell_prompt[stream_dwell] = 1'b0;
      end
      stream_index++;
      seen[SAMPLES] = stream_index;
      if (stream_index == stream_count) begin
        stream_active = 1'b0;
      end else begin
        stream_lfsr = lfsr_step(stream_lfsr);
        if (int'(stream_lfsr[7:0]) < stream_probability)
          stream_idle = 1 + (int'(stream_lfsr[11:8]) & stream_mask);
      end
    end else if (stray_left > 0) begin
      sample_valid = 1'b1;
      sample_dwell = 1'b0;
      sample_i = idle_lfsr[7:0];
      sample_q = idle_lfsr[15:8];
      stray_left--;
    end else begin
      sample_valid = 1'b0;
      sample_dwell = idle_lfsr[4:0] == 5'd0;
      sample_i = idle_lfsr[7:0];
      sample_q = idle_lfsr[15:8];
    end
  endtask

  // rst_n pulses, each a number of cycles after a clk_quarter edge
  task automatic step_reset();
    if (!rst_n) begin
      if (cycle >= release_at) begin
        rst_n = 1'b1;
        release_cycle = cycle;
        seen[RELEASES]++;
        seen_progress();
        judging = 1'b1;
      end
      return;
    end
    if (!reset_waiting || cycle < reset_at)
      return;
    reset_waiting = 1'b0;
    rst_n = 1'b0;
    assert_cycle = cycle;
    release_at = cycle + reset_length;

    // Everything in flight is lost
    for (int dwell = 0; dwell < dwell_count; dwell++)
      if (dwell_open(dwell))
        dwell_lost[dwell] = 1'b1;
    bank_owner = '{-1, -1};
    last_taken = -1;
    expect_head = expect_tail;
    overruns_due = 0;
    search_dwell = -1;
    window_valid = 1'b0;
    offered = -1;
    hold_left = 0;
    pass_seen = -1;
    last_pass_edge.delete();
    stream_dwell = -1;
  endtask

  task automatic finish_run();
    int open;
    open = 0;
    for (int dwell = 0; dwell < dwell_count; dwell++)
      if (dwell_open(dwell) && dwell_announced[dwell])
        open++;
    if (expect_head < expect_tail)
      fail($sformatf("%0d dwell events never came", expect_tail - expect_head));
    if (overruns_due > 0)
      fail($sformatf("%0d overruns without a status[1] pulse", overruns_due));
    if (open > 0)
      fail($sformatf("%0d announced dwells never ended", open));
    if (op_head <= op_count)
      fail($sformatf("run ended at op %0d of %0d", op_head, op_count));
    if (search_figure > 0)
      $display("FIGURE search_cycles %0d", search_figure);
    $display("peak latency: %0d peaks, at most %0d clk_fast cycles after the last sample", latency_checked,
             latency_worst);
    $display("run %s: %0d dwells, %0d searches checked, %0d peaks, %0d SFFI transfers, %0d cancels, %0d errors",
             test_name, dwell_count, searches_checked, seen[PEAKS], seen[SYMBOLS], seen[CANCELS], errors);
    $display("windows: %0d taken, %0d of them for a cancelled dwell, %0d withdrawn", windows_taken,
             windows_dropped, windows_withdrawn);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
