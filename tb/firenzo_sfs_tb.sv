// Self-checking top-level testbench of firenzo_sfs, driven by the cases in tests/cases/
`timescale 1ns/1ps

module firenzo_sfs_tb;

  localparam int MAX_EVENTS = 4096;
  localparam int MAX_SAMPLES = 64 * 1024;
  localparam int MAX_SETTINGS = 16;
  localparam int MAX_EXPECT = 2048;
  localparam int MAX_DWELLS = 4096;
  localparam int MAX_RESETS = 16;
  localparam int MAX_HOPS = 4096;
  localparam int MAX_RING_OPS = 64;
  localparam int MAX_REPORTED = 40;
  localparam int SCHEDULE_DEPTH = 4;
  localparam int REPORT_DEPTH = 256;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [3:0] OP_MARKER = 4'd1;
  localparam logic [3:0] OP_STRAY = 4'd2;
  localparam logic [3:0] OP_HOP = 4'd3;
  localparam logic [3:0] OP_READY = 4'd4;
  localparam logic [3:0] OP_RING_LOAD = 4'd5;
  localparam logic [3:0] OP_RING_RESET = 4'd6;
  localparam logic [3:0] OP_FAST_RESET = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;

  // Ports
  logic clk_fast;
  logic clk_scan;
  logic clk_ring;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  logic sample_valid [4];
  logic [7:0] sample_i [4];
  logic [7:0] sample_q [4];
  logic sample_dwell [4];
  logic hop_valid;
  logic [15:0] hop_data;
  wire hop_ready;
  wire report_valid;
  wire [63:0] report_data;
  logic report_ready;
  wire clk_quarter_out;
  logic ring_in_data;
  logic ring_in_load;
  wire ring_out_data;
  wire ring_out_load;

  firenzo_sfs dut (
    .clk_fast(clk_fast),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample0_valid(sample_valid[0]),
    .sample0_i(sample_i[0]),
    .sample0_q(sample_q[0]),
    .sample0_dwell(sample_dwell[0]),
    .sample1_valid(sample_valid[1]),
    .sample1_i(sample_i[1]),
    .sample1_q(sample_q[1]),
    .sample1_dwell(sample_dwell[1]),
    .sample2_valid(sample_valid[2]),
    .sample2_i(sample_i[2]),
    .sample2_q(sample_q[2]),
    .sample2_dwell(sample_dwell[2]),
    .sample3_valid(sample_valid[3]),
    .sample3_i(sample_i[3]),
    .sample3_q(sample_q[3]),
    .sample3_dwell(sample_dwell[3]),
    .hop_valid(hop_valid),
    .hop_data(hop_data),
    .hop_ready(hop_ready),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready),
    .clk_quarter_out(clk_quarter_out),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_load(ring_in_load),
    .ring_out_data(ring_out_data),
    .ring_out_load(ring_out_load)
  );

  // Case data
  string test_name;
  string folder;
  logic [31:0] meta [8];
  logic [127:0] events [MAX_EVENTS];
  logic [15:0] samples [MAX_SAMPLES];
  logic [291:0] settings [MAX_SETTINGS];
  logic [159:0] expected [MAX_EXPECT];
  int event_count;
  int expect_count;
  int end_cycle;

  // Run state
  real period_ns;
  real tick_delay;
  int cycle;
  int errors;
  bit finished;
  int event_head;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Clocks
  initial begin
    clk_fast = 1'b0;
    forever #(period_ns / 2.0) clk_fast = ~clk_fast;
  end

  // clk_ring is 25 MHz with a phase that never meets a clk_fast tick
  initial begin
    clk_ring = 1'b0;
    #13.0;
    forever #20.0 clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    #7.0;
    forever #20.0 clk_scan = ~clk_scan;
  end

  // Loading
  initial begin
    period_ns = 5.555;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 5.555;
    tick_delay = period_ns / 5.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < 8; index++)
      meta[index] = 32'd0;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "blocks.hex"}, samples);
    $readmemh({folder, "settings.hex"}, settings);
    $readmemh({folder, "expect.hex"}, expected);
    event_count = meta[1];
    expect_count = meta[4];
    end_cycle = meta[5];
    $display("case %s: %0d events, %0d blocks, %0d expected records, end at cycle %0d", test_name,
             event_count, meta[2], expect_count, end_cycle);
  end

  // Expected records, one queue for each carrier
  int queue_entry [4][MAX_EXPECT];
  int queue_head [4];
  int queue_tail [4];
  int drop_budget;
  int delivered;
  int search_figure;
  int dwell_figure;
  int fill_end [MAX_DWELLS];

  initial begin
    #0.001;
    if (event_count == 0 || end_cycle == 0)
      fail({"no case data in ", folder});
    if (event_count > MAX_EVENTS || meta[2] > MAX_SAMPLES / 1024 || meta[3] > MAX_SETTINGS
        || expect_count > MAX_EXPECT)
      fail("case larger than the bench's arrays");
    if (meta[0] != 32'(sfs_pkg::TAPS))
      fail($sformatf("case written for TAPS = %0d, the package has %0d", meta[0], sfs_pkg::TAPS));
    for (int carrier = 0; carrier < 4; carrier++) begin
      queue_head[carrier] = 0;
      queue_tail[carrier] = 0;
    end
    for (int index = 0; index < expect_count; index++) begin
      int carrier;
      carrier = int'(expected[index][151:144]);
      queue_entry[carrier][queue_tail[carrier]] = index;
      queue_tail[carrier]++;
    end
  end

  function automatic string describe(input logic [63:0] record);
    case (record[63:62])
      2'd0: return $sformatf("result c%0d beam %0d hyp %0d offset %0d sffi %0d row %0d locked %0d peak %0d freq %0d",
                             record[61:60], record[59:52], record[51:49], record[48:39], record[38], record[37:33],
                             record[32], $signed(record[31:16]), $signed(record[15:0]));
      2'd1: return $sformatf("cancelled c%0d beam %0d", record[61:60], record[59:52]);
      2'd2: return $sformatf("overrun c%0d", record[61:60]);
      default: return $sformatf("dropped %0d", record[15:0]);
    endcase
  endfunction

  task automatic take_record(input logic [63:0] record);
    int carrier;
    bit matched;
    delivered++;
    if (record[63:62] == 2'd3) begin
      if (record[61:16] != 46'd0 || record[15:0] == 16'd0)
        fail($sformatf("malformed dropped-count record %016h", record));
      drop_budget += int'(record[15:0]);
      capacity_seen();
      return;
    end
    carrier = int'(record[61:60]);
    matched = 1'b0;
    while (!matched && queue_head[carrier] < queue_tail[carrier]) begin
      int index;
      logic [159:0] entry;
      index = queue_entry[carrier][queue_head[carrier]];
      entry = expected[index];
      if (((record ^ entry[63:0]) & entry[127:64]) == 64'd0) begin
        matched = 1'b1;
        queue_head[carrier]++;
        if (entry[153] || entry[154]) begin
          int latency;
          latency = cycle - fill_end[int'(entry[143:128])];
          if (entry[153] && latency > search_figure)
            search_figure = latency;
          if (entry[154] && latency > dwell_figure)
            dwell_figure = latency;
        end
      end else if (entry[152]) begin
        queue_head[carrier]++;
      end else if (drop_budget > 0) begin
        drop_budget--;
        queue_head[carrier]++;
      end else begin
        fail($sformatf("dwell %0d: got %s, expected %s (mask %016h)", entry[143:128], describe(record),
                       describe(entry[63:0]), entry[127:64]));
        queue_head[carrier]++;
        matched = 1'b1;
      end
    end
    if (!matched)
      fail($sformatf("record with nothing left to expect: %s", describe(record)));
  endtask

  // Report memory capacity and drain rate
  bit capacity_armed;
  int capacity_base;
  int drain_left;
  int drain_gap;

  task automatic capacity_seen();
    if (capacity_armed) begin
      capacity_armed = 1'b0;
      if (delivered - 1 - capacity_base < REPORT_DEPTH)
        fail($sformatf("records dropped after only %0d were held", delivered - 1 - capacity_base));
    end
  endtask

  // Values just before each clk_fast edge
  logic pre_hop_valid;
  logic pre_hop_ready;
  logic [15:0] pre_hop_data;
  logic pre_report_valid;
  logic pre_report_ready;
  logic [63:0] pre_report_data;

  // A reset must clear hop_ready and report_valid before the next edge, and a low rst_n from time zero
  // acts only at the first edge of each clock in a netlist, so the first cycles are not judged.
  always @(negedge clk_fast) begin
    if (!rst_n && cycle > 8 && (hop_ready !== 1'b0 || report_valid !== 1'b0))
      fail("hop_ready or report_valid still high after rst_n fell");
    pre_hop_valid = hop_valid;
    pre_hop_ready = hop_ready;
    pre_hop_data = hop_data;
    pre_report_valid = report_valid;
    pre_report_ready = report_ready;
    pre_report_data = report_data;
  end

  // Fast-domain reset
  int reset_phase_left;
  bit reset_waiting;
  bit reset_aligned;
  bit reset_both;
  int reset_low_left;
  int reset_index;
  int release_tick [MAX_RESETS];
  int releases;
  int last_release;

  // Hop feeder
  logic [15:0] hop_queue [MAX_HOPS];
  int hop_queue_head;
  int hop_queue_tail;

  // hop_ready model. Each started dwell takes the entry of the same rank, and its take lies in a
  // window of clk_quarter edges. Edges are numbered from the start of the run.
  localparam int SYNC_STAGES = 2;
  localparam int CLEAR_ENTRIES = 256;
  localparam int READY_EDGE = SYNC_STAGES + CLEAR_ENTRIES + 1;
  localparam int EVENT_CYCLES = 200;
  localparam int REACTION_EDGES = 2;

  int quarter_edges;
  int quarter_cycle;
  int release_edges;
  int transfers [4];
  int starts [4];
  int taken [4];
  int take_floor [4];
  int entry_edge [4][MAX_DWELLS];
  int take_earliest [4][MAX_DWELLS];
  int take_latest [4][MAX_DWELLS];
  int take_marker [4][MAX_DWELLS];
  int ready_judged;
  int ready_open;

  // Report port
  int ready_mode;
  logic [15:0] ready_lfsr;

  // Samples
  bit stream_active [4];
  int stream_index [4];
  int stream_count [4];
  int stream_idle [4];
  int stream_block [4];
  int stream_dwell [4];
  int stream_probability [4];
  int stream_mask [4];
  logic [15:0] stream_lfsr [4];
  logic [15:0] junk_lfsr [4];
  int stray_left [4];

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // Ring
  logic [3:0] ring_queue_kind [MAX_RING_OPS];
  int ring_queue_argument [MAX_RING_OPS];
  int ring_queue_head;
  int ring_queue_tail;
  bit ring_both_pending;
  realtime ring_both_time;

  initial begin
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    event_head = 0;
    drop_budget = 0;
    delivered = 0;
    search_figure = 0;
    dwell_figure = 0;
    capacity_armed = 1'b0;
    capacity_base = 0;
    drain_left = 0;
    drain_gap = 0;
    reset_phase_left = 0;
    reset_waiting = 1'b0;
    reset_aligned = 1'b0;
    reset_both = 1'b0;
    reset_low_left = RESET_CYCLES;
    reset_index = 0;
    releases = 0;
    last_release = 0;
    hop_queue_head = 0;
    hop_queue_tail = 0;
    quarter_edges = 0;
    quarter_cycle = 0;
    release_edges = 0;
    ready_judged = 0;
    ready_open = 0;
    ready_mode = 1;
    ready_lfsr = 16'h1D2B;
    ring_queue_head = 0;
    ring_queue_tail = 0;
    ring_both_pending = 1'b0;
    ring_both_time = 0;
    pre_hop_valid = 1'b0;
    pre_hop_ready = 1'b0;
    pre_hop_data = 16'd0;
    pre_report_valid = 1'b0;
    pre_report_ready = 1'b1;
    pre_report_data = 64'd0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      transfers[carrier] = 0;
      starts[carrier] = 0;
      taken[carrier] = 0;
      take_floor[carrier] = 0;
      stream_active[carrier] = 1'b0;
      stream_index[carrier] = 0;
      stream_count[carrier] = 0;
      stream_idle[carrier] = 0;
      stream_block[carrier] = 0;
      stream_dwell[carrier] = 0;
      stream_probability[carrier] = 0;
      stream_mask[carrier] = 0;
      stream_lfsr[carrier] = 16'h0001;
      junk_lfsr[carrier] = 16'(16'h5A00 + carrier + 1);
      stray_left[carrier] = 0;
      sample_valid[carrier] = 1'b0;
      sample_i[carrier] = 8'd0;
      sample_q[carrier] = 8'd0;
      sample_dwell[carrier] = 1'b0;
    end
    for (int index = 0; index < MAX_DWELLS; index++)
      fill_end[index] = 0;

    // Both resets from time zero, at their minimum lengths. They fall 1 ps in, so
    // that an asynchronous clear sees an edge whatever value they start from.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    hop_valid = 1'b0;
    hop_data = 16'd0;
    report_ready = 1'b1;
    ring_in_data = 1'b0;
    ring_in_load = 1'b0;
  end

  // Event list
  function automatic bit event_due(input logic [127:0] entry);
    int time_field;
    time_field = int'(entry[127:96]);
    if (entry[95:92] == OP_MARKER && entry[89]) begin
      int index;
      index = int'(entry[88:84]);
      return releases > index && cycle >= release_tick[index] + time_field;
    end
    return cycle >= time_field;
  endfunction

  task automatic run_event(input logic [127:0] entry);
    case (entry[95:92])
      OP_MARKER: begin
        int carrier;
        int ident;
        carrier = int'(entry[91:90]);
        ident = int'(entry[26:11]);
        stream_active[carrier] = 1'b1;
        stream_index[carrier] = 0;
        stream_idle[carrier] = 0;
        stream_block[carrier] = int'(entry[83:68]);
        stream_count[carrier] = int'(entry[67:56]);
        stream_probability[carrier] = int'(entry[55:48]);
        stream_mask[carrier] = int'(entry[47:44]);
        stream_lfsr[carrier] = entry[43:28];
        stream_dwell[carrier] = ident;
        stray_left[carrier] = 0;
        if (entry[27])
          window_of_take(carrier);
      end
      OP_STRAY: begin
        stray_left[int'(entry[91:90])] = int'(entry[67:56]);
      end
      OP_HOP: begin
        hop_queue[hop_queue_tail % MAX_HOPS] = entry[15:0];
        hop_queue_tail++;
      end
      OP_READY: begin
        ready_mode = int'(entry[1:0]);
        if (entry[2]) begin
          capacity_armed = 1'b1;
          capacity_base = delivered;
        end
        if (entry[3]) begin
          drain_left = REPORT_DEPTH;
          drain_gap = 0;
        end
      end
      OP_RING_LOAD, OP_RING_RESET: begin
        ring_queue_kind[ring_queue_tail % MAX_RING_OPS] = entry[95:92];
        ring_queue_argument[ring_queue_tail % MAX_RING_OPS] = int'(entry[31:0]);
        ring_queue_tail++;
      end
      OP_FAST_RESET: begin
        reset_waiting = 1'b1;
        reset_phase_left = int'(entry[1:0]);
        reset_both = entry[2];
        reset_low_left = int'(entry[11:4]);
      end
      OP_END: begin
        finish_run();
      end
      default: fail($sformatf("unknown event %032h", entry));
    endcase
  endtask

  task automatic finish_run();
    int remaining;
    int required;
    remaining = 0;
    required = 0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      for (int position = queue_head[carrier]; position < queue_tail[carrier]; position++) begin
        logic [159:0] entry;
        entry = expected[queue_entry[carrier][position]];
        remaining++;
        if (!entry[152]) begin
          required++;
          if (required > drop_budget && required - drop_budget <= 10)
            $display("missing record of dwell %0d: %s", entry[143:128], describe(entry[63:0]));
        end
      end
    end
    if (required > drop_budget)
      fail($sformatf("%0d expected records never came", required - drop_budget));
    if (drop_budget > remaining)
      fail($sformatf("%0d more records counted as dropped than were expected", drop_budget - remaining));
    if (capacity_armed)
      fail("the report memory never dropped a record");
    if (next_pending > 0)
      fail($sformatf("%0d loads never reached the next block", next_pending));
    if (next_loads > 0)
      $display("next block loaded and checked %0d times", next_loads);
    $display("hop_ready judged in %0d cycles, %0d of them inside a take window", ready_judged, ready_open);
    if (search_figure > 0)
      $display("FIGURE search_cycles %0d", search_figure);
    if (dwell_figure > 0)
      $display("FIGURE dwell_cycles %0d", dwell_figure);
    $display("case %s: %0d records taken, %0d errors", test_name, delivered, errors);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // One step a little after every clk_fast edge
  always @(posedge clk_fast) begin
    #(tick_delay);
    fast_tick();
  end

  task automatic fast_tick();
    bit quarter;
    cycle++;
    quarter = clk_quarter_out === 1'b1;

    if (cycle > end_cycle + WATCHDOG_CYCLES && !finished) begin
      fail("watchdog");
      finish_run();
    end

    // Outputs of the quarter domain move only on its edges
    if (!quarter && cycle > 8 && (hop_ready !== pre_hop_ready || report_valid !== pre_report_valid
                     || (report_valid && report_data !== pre_report_data)))
      fail("hop or report output changed between clk_quarter edges");
    if (quarter)
      quarter_edge();

    while (event_head < event_count && event_due(events[event_head])) begin
      run_event(events[event_head]);
      event_head++;
    end

    if (quarter)
      quarter_drive();
    drive_samples();
    step_reset(quarter);
  endtask

  // Transfers at the clk_quarter edge just passed
  task automatic quarter_edge();
    quarter_edges++;
    quarter_cycle = cycle;
    if (rst_n)
      release_edges++;

    if (rst_n && cycle - last_release > 4 && $isunknown({hop_ready, report_valid, ring_out_data, ring_out_load}))
      fail("unknown value on a control output");

    if (pre_hop_valid && pre_hop_ready) begin
      int carrier;
      carrier = int'(pre_hop_data[15:14]);
      entry_edge[carrier][transfers[carrier] % MAX_DWELLS] = quarter_edges;
      transfers[carrier]++;
      hop_queue_head++;
      if (transfers[carrier] - taken[carrier] > SCHEDULE_DEPTH)
        fail($sformatf("carrier %0d schedule took a fifth entry", carrier));
    end

    if (cycle > 8)
      judge_hop_ready();

    if (pre_report_valid && pre_report_ready) begin
      if ($isunknown(pre_report_data))
        fail("unknown report record");
      take_record(pre_report_data);
      if (drain_left > 0) begin
        drain_left--;
        drain_gap = 0;
      end
    end else if (drain_left > 0 && pre_report_ready) begin
      drain_gap++;
      if (drain_gap == 4) begin
        fail("four clk_quarter cycles without a record while records wait");
        drain_left = 0;
      end
    end

    // A record on offer stays until it is taken
    if (pre_report_valid && !pre_report_ready && rst_n
        && (report_valid !== 1'b1 || report_data !== pre_report_data))
      fail("report record withdrawn or changed before its transfer");
  endtask

  // Take window of the dwell whose marker is driven in this cycle, in clk_quarter edges
  task automatic window_of_take(input int carrier);
    int slot;
    int marker_cycle;
    int last_event_edge;
    slot = starts[carrier] % MAX_DWELLS;
    marker_cycle = cycle + 1;

    // Earliest: the partition's dwell_start register, then the top's input register (Interface,
    // Partition ports), so the count can change two edges after the first edge that sees the marker
    take_earliest[carrier][slot] = quarter_edges + 3;

    // Latest: dwell_start within 200 cycles of the marker (Partition testbench), registered by the
    // top, and acted on within two cycles as for a registered cancel (Interface, Window transfer)
    last_event_edge = quarter_edges + (marker_cycle + EVENT_CYCLES - quarter_cycle) / 4;
    take_latest[carrier][slot] = last_event_edge + 1 + REACTION_EDGES;

    take_marker[carrier][slot] = marker_cycle;
    starts[carrier]++;
  endtask

  // hop_ready launched at this edge: out of reset, table cleared, room after this edge's transfers
  task automatic judge_hop_ready();
    bit full;
    bit undecided [4];
    int undecided_count;
    int held [4];
    int least [4];
    string holding;
    string closing;

    ready_judged++;

    if (!rst_n) begin
      if (hop_ready !== 1'b0)
        fail($sformatf("hop_ready %b while rst_n is low", hop_ready));
      return;
    end

    // Two synchronizer stages (Interface, Resets), then one clear write a cycle for 256 cycles
    // (Design plan, Power), and hop_ready is registered
    if (release_edges < READY_EDGE) begin
      if (hop_ready !== 1'b0)
        fail($sformatf("hop_ready %b at clk_quarter edge %0d after release, before the clear ends (edge %0d)",
                       hop_ready, release_edges, READY_EDGE));
      return;
    end

    full = 1'b0;
    undecided_count = 0;
    holding = "";
    closing = "";
    for (int carrier = 0; carrier < 4; carrier++) begin
      int possible;
      int earliest;

      // Takes whose window has closed
      while (taken[carrier] < starts[carrier] && taken[carrier] < transfers[carrier]
             && quarter_edges >= latest_take(carrier, taken[carrier])) begin
        if (quarter_edges == latest_take(carrier, taken[carrier]))
          closing = {closing, $sformatf(", take window of carrier %0d's marker at cycle %0d closed", carrier,
                                        take_marker[carrier][taken[carrier] % MAX_DWELLS])};
        taken[carrier]++;
      end

      // Takes whose window is open, in dwell order
      possible = 0;
      earliest = take_floor[carrier];
      while (taken[carrier] + possible < starts[carrier] && taken[carrier] + possible < transfers[carrier]) begin
        int slot;
        slot = (taken[carrier] + possible) % MAX_DWELLS;
        earliest = max3(earliest, take_earliest[carrier][slot], entry_edge[carrier][slot]);
        if (quarter_edges < earliest)
          break;
        possible++;
      end

      held[carrier] = transfers[carrier] - taken[carrier];
      least[carrier] = held[carrier] - possible;
      undecided[carrier] = least[carrier] < SCHEDULE_DEPTH && held[carrier] >= SCHEDULE_DEPTH;
      if (least[carrier] >= SCHEDULE_DEPTH)
        full = 1'b1;
      if (undecided[carrier])
        undecided_count++;
      holding = {holding, $sformatf(" %0d", held[carrier])};
      if (least[carrier] != held[carrier])
        holding = {holding, $sformatf("-%0d", least[carrier])};
    end

    if (full || undecided_count == 0) begin
      if (hop_ready !== !full)
        fail($sformatf("hop_ready %b, expected %b, entries held per carrier%s%s", hop_ready, !full, holding, closing));
      return;
    end

    // A take inside its window decides the value. A high hop_ready shows the takes done, and a low
    // one with a single carrier undecided shows that carrier's take still to come.
    ready_open++;
    if (hop_ready === 1'b1) begin
      for (int carrier = 0; carrier < 4; carrier++)
        if (undecided[carrier])
          taken[carrier] = transfers[carrier] - SCHEDULE_DEPTH + 1;
    end else if (hop_ready === 1'b0) begin
      for (int carrier = 0; carrier < 4; carrier++)
        if (undecided[carrier] && undecided_count == 1 && held[carrier] == SCHEDULE_DEPTH)
          take_floor[carrier] = quarter_edges + 1;
    end else begin
      fail($sformatf("hop_ready %b inside a take window, entries held per carrier%s", hop_ready, holding));
    end
  endtask

  // An entry that comes after its dwell is taken within two cycles of its transfer, as above
  function automatic int latest_take(input int carrier, input int rank);
    int slot;
    slot = rank % MAX_DWELLS;
    return take_latest[carrier][slot] > entry_edge[carrier][slot] + REACTION_EDGES
           ? take_latest[carrier][slot] : entry_edge[carrier][slot] + REACTION_EDGES;
  endfunction

  function automatic int max3(input int first, input int second, input int third);
    int result;
    result = first > second ? first : second;
    return result > third ? result : third;
  endfunction

  task automatic quarter_drive();
    if (hop_valid && pre_hop_valid && pre_hop_ready)
      hop_valid = 1'b0;
    if (!hop_valid && hop_queue_head < hop_queue_tail) begin
      hop_valid = 1'b1;
      hop_data = hop_queue[hop_queue_head % MAX_HOPS];
    end
    case (ready_mode)
      0: report_ready = 1'b0;
      1: report_ready = 1'b1;
      default: begin
        ready_lfsr = lfsr_step(ready_lfsr);
        report_ready = ready_lfsr[0] & ready_lfsr[3];
      end
    endcase
  endtask

  task automatic drive_samples();
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (stream_active[carrier]) begin
        if (stream_idle[carrier] > 0) begin
          junk_lfsr[carrier] = lfsr_step(junk_lfsr[carrier]);
          sample_valid[carrier] = 1'b0;
          sample_i[carrier] = junk_lfsr[carrier][7:0];
          sample_q[carrier] = junk_lfsr[carrier][15:8];
          sample_dwell[carrier] = junk_lfsr[carrier][3:0] == 4'd0;
          stream_idle[carrier]--;
        end else begin
          int index;
          index = stream_index[carrier];
          sample_valid[carrier] = 1'b1;
          sample_dwell[carrier] = index == 0;
          if (index < 1024) begin
            sample_i[carrier] = samples[stream_block[carrier] * 1024 + index][7:0];
            sample_q[carrier] = samples[stream_block[carrier] * 1024 + index][15:8];
          end else begin
            junk_lfsr[carrier] = lfsr_step(junk_lfsr[carrier]);
            sample_i[carrier] = junk_lfsr[carrier][7:0];
            sample_q[carrier] = junk_lfsr[carrier][15:8];
          end
          if (index == 1023)
            fill_end[stream_dwell[carrier]] = cycle + 1;
          stream_index[carrier]++;
          if (stream_index[carrier] == stream_count[carrier]) begin
            stream_active[carrier] = 1'b0;
          end else begin
            stream_lfsr[carrier] = lfsr_step(stream_lfsr[carrier]);
            if (int'(stream_lfsr[carrier][7:0]) < stream_probability[carrier])
              stream_idle[carrier] = 1 + (int'(stream_lfsr[carrier][11:8]) & stream_mask[carrier]);
          end
        end
      end else if (stray_left[carrier] > 0) begin
        junk_lfsr[carrier] = lfsr_step(junk_lfsr[carrier]);
        sample_valid[carrier] = 1'b1;
        sample_dwell[carrier] = 1'b0;
        sample_i[carrier] = junk_lfsr[carrier][7:0];
        sample_q[carrier] = junk_lfsr[carrier][15:8];
        stray_left[carrier]--;
      end else begin
        sample_valid[carrier] = 1'b0;
        sample_dwell[carrier] = 1'b0;
        sample_i[carrier] = 8'd0;
        sample_q[carrier] = 8'd0;
      end
    end
  endtask

  // rst_n: the initial pulse, then those of the case, each aligned to a phase of clk_quarter
  task automatic step_reset(input bit quarter);
    if (!rst_n) begin
      reset_low_left--;
      if (reset_low_left == 0) begin
        rst_n = 1'b1;
        last_release = cycle;
        release_edges = 0;
        if (reset_index > 0) begin
          release_tick[releases] = cycle;
          releases++;
        end
      end
      return;
    end
    if (!reset_waiting)
      return;
    if (!reset_aligned && quarter)
      reset_aligned = 1'b1;
    if (!reset_aligned)
      return;
    if (reset_phase_left > 0) begin
      reset_phase_left--;
      return;
    end
    reset_waiting = 1'b0;
    reset_aligned = 1'b0;
    rst_n = 1'b0;
    reset_index++;
    for (int carrier = 0; carrier < 4; carrier++) begin
      transfers[carrier] = 0;
      starts[carrier] = 0;
      taken[carrier] = 0;
      take_floor[carrier] = 0;
    end
    drain_left = 0;
    if (reset_both) begin
      ring_rst_n = 1'b0;
      ring_both_pending = 1'b1;
      ring_both_time = $realtime;
    end
  endtask

  // Ring: a model of the segment and output registers, and the host that shifts settings in
  logic [291:0] ring_segment;
  logic ring_model_data;
  logic ring_model_load;
  int ring_sync;
  bit ring_low_seen;
  logic ring_rst_at_edge;
  realtime ring_edge_time;
  int ring_state;
  int ring_bit;
  int ring_settings;
  int ring_following;
  int ring_length;
  int ring_count;

  // Next block of the ring, a plain segment with its own output registers
  logic [291:0] next_segment;
  logic [291:0] next_settings;
  logic [291:0] next_expected [MAX_RING_OPS];
  logic next_out_data;
  logic next_out_load;
  logic next_captured;
  int next_pending;
  int next_loads;

  initial begin
    next_pending = 0;
    next_loads = 0;
  end

  always @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      next_segment <= '0;
      next_settings <= '0;
      next_out_data <= 1'b0;
      next_out_load <= 1'b0;
      next_captured <= 1'b0;
    end else begin
      next_segment <= {ring_out_data, next_segment[291:1]};
      next_out_data <= next_segment[0];
      next_out_load <= ring_out_load;
      next_captured <= next_out_load;
      if (next_out_load)
        next_settings <= next_segment;
    end
  end

  localparam int RING_IDLE = 0;
  localparam int RING_LOAD = 1;
  localparam int RING_RESET = 2;
  localparam int RING_SYNC = 3;

  initial begin
    ring_segment = '0;
    ring_model_data = 1'b0;
    ring_model_load = 1'b0;
    ring_sync = 0;
    ring_low_seen = 1'b1;
    ring_rst_at_edge = 1'b0;
    ring_edge_time = 0;
    ring_state = RING_RESET;
    ring_bit = 0;
    ring_settings = 0;
    ring_following = -1;
    ring_length = 292;
    ring_count = 2;
  end

  always @(negedge ring_rst_n)
    ring_low_seen = 1'b1;

  always @(posedge clk_ring) begin
    ring_rst_at_edge = ring_rst_n;
    ring_edge_time = $realtime;
    #5.0;
    ring_tick();
  end

  task automatic ring_tick();
    bit again;

    // Segment and output registers at the edge just passed
    if (ring_low_seen || !ring_rst_at_edge) begin
      ring_segment = '0;
      ring_model_data = 1'b0;
      ring_model_load = 1'b0;
      ring_sync = 0;
    end else if (ring_sync < 2) begin
      ring_sync++;
    end else begin
      ring_model_data = ring_segment[0];
      ring_model_load = ring_in_load;
      ring_segment = {ring_in_data, ring_segment[291:1]};
    end
    ring_low_seen = 1'b0;
    if (next_captured && next_pending > 0) begin
      if (next_settings !== next_expected[next_loads % MAX_RING_OPS])
        fail($sformatf("next block's settings %073h, expected %073h", next_settings,
                       next_expected[next_loads % MAX_RING_OPS]));
      next_pending--;
      next_loads++;
    end
    if (ring_out_data !== ring_model_data || ring_out_load !== ring_model_load)
      fail($sformatf("ring output %b%b, expected %b%b", ring_out_data, ring_out_load, ring_model_data,
                     ring_model_load));

    // Host side
    if (ring_both_pending) begin
      ring_both_pending = 1'b0;
      ring_state = RING_RESET;
      ring_count = ring_both_time < ring_edge_time ? 1 : 2;
      ring_in_data = 1'b0;
      ring_in_load = 1'b0;
      return;
    end
    again = 1'b1;
    while (again) begin
      again = 1'b0;
      case (ring_state)
        RING_IDLE: begin
          ring_in_data = 1'b0;
          ring_in_load = 1'b0;
          if (ring_queue_head < ring_queue_tail) begin
            int argument;
            argument = ring_queue_argument[ring_queue_head % MAX_RING_OPS];
            if (ring_queue_kind[ring_queue_head % MAX_RING_OPS] == OP_RING_LOAD) begin
              ring_state = RING_LOAD;
              ring_bit = 0;
              ring_settings = argument & 8'hFF;
              ring_following = argument[9] ? (argument >> 16) & 8'hFF : -1;
              ring_length = argument[9] ? 2 * 292 : 292;
              if (argument[9]) begin
                next_expected[(next_loads + next_pending) % MAX_RING_OPS] = settings[ring_following];
                next_pending++;
              end
              again = 1'b1;
            end else begin
              ring_state = RING_RESET;
              ring_count = argument & 8'hFF;
              ring_rst_n = 1'b0;
            end
            ring_queue_head++;
          end
        end
        RING_LOAD: begin
          if (ring_bit == ring_length) begin
            ring_state = RING_IDLE;
            again = 1'b1;
          end else begin
            // The next block's bits go first, so that they have passed through Firenzo at the load
            if (ring_bit < ring_length - 292)
              ring_in_data = settings[ring_following][ring_bit];
            else
              ring_in_data = settings[ring_settings][ring_bit - (ring_length - 292)];
            ring_in_load = ring_bit == ring_length - 1;
            ring_bit++;
          end
        end
        RING_RESET: begin
          ring_count--;
          if (ring_count == 0) begin
            ring_rst_n = 1'b1;
            ring_state = RING_SYNC;
            ring_count = 2;
          end
        end
        default: begin
          ring_count--;
          if (ring_count == 0) begin
            ring_state = RING_IDLE;
            again = 1'b1;
          end
        end
      endcase
    end
  endtask
endmodule
