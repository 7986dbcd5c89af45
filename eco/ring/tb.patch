diff -ruN a/tb/firenzo_sfs_tb.sv b/tb/firenzo_sfs_tb.sv
--- a/tb/firenzo_sfs_tb.sv
+++ b/tb/firenzo_sfs_tb.sv
@@ -995,7 +995,7 @@
               again = 1'b1;
             end else begin
               ring_state = RING_RESET;
-              ring_count = argument & 8'hFF;
+              ring_count = argument[9] ? (argument >> 16) & 12'hFFF : argument & 8'hFF;
               ring_rst_n = 1'b0;
             end
             ring_queue_head++;
diff -ruN a/tb/sfs_ring_tb.sv b/tb/sfs_ring_tb.sv
--- a/tb/sfs_ring_tb.sv
+++ b/tb/sfs_ring_tb.sv
@@ -0,0 +1,579 @@
+// Unit testbench of sfs_ring: loads and both resets against the clk_quarter copy, with a slow settings path
+`timescale 1ns/1ps
+
+module sfs_ring_tb;
+
+  localparam int          WIDTH     = 292;
+  localparam realtime     QUARTER   = 22.22;
+  localparam realtime     RING      = 40.0;
+  localparam realtime     FAST      = 5.555;
+  localparam logic [15:0] THRESHOLD = 16'd1200;
+  localparam int          SHORT     = 16;
+
+  logic             clk_quarter = 1'b0;
+  logic             clk_ring = 1'b0;
+  logic             rst_n = 1'b1;
+  logic             ring_rst_n = 1'b1;
+  logic             ring_in_data = 1'b0;
+  logic             ring_in_load = 1'b0;
+  wire              ring_out_data;
+  wire              ring_out_load;
+  wire [WIDTH-1:0]  settings;
+  wire              rst_quarter_n;
+  wire              rst_ring_n;
+
+  // Reset synchronizers, wired as in firenzo_sfs
+  sfs_reset_sync #(
+    .STAGES (2)
+  ) u_reset_quarter (
+    .clk       (clk_quarter),
+    .rst_n     (rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (rst_quarter_n)
+  );
+
+  sfs_reset_sync #(
+    .STAGES (2)
+  ) u_reset_ring (
+    .clk       (clk_ring),
+    .rst_n     (ring_rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (rst_ring_n)
+  );
+
+`ifdef RING_RELEASED
+  sfs_ring dut (
+    .clk_ring      (clk_ring),
+    .rst_ring_n    (rst_ring_n),
+    .ring_in_data  (ring_in_data),
+    .ring_in_load  (ring_in_load),
+    .ring_out_data (ring_out_data),
+    .ring_out_load (ring_out_load),
+    .clk_quarter   (clk_quarter),
+    .rst_quarter_n (rst_quarter_n),
+    .settings      (settings)
+  );
+`else
+  wire rst_settings_n;
+
+  sfs_reset_sync #(
+    .STAGES (2)
+  ) u_reset_settings (
+    .clk       (clk_quarter),
+    .rst_n     (rst_n | ring_rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (rst_settings_n)
+  );
+
+  sfs_ring dut (
+    .clk_ring      (clk_ring),
+    .rst_ring_n    (rst_ring_n),
+    .ring_in_data  (ring_in_data),
+    .ring_in_load  (ring_in_load),
+    .ring_out_data (ring_out_data),
+    .ring_out_load (ring_out_load),
+    .clk_quarter   (clk_quarter),
+    .rst_copy_n    (rst_settings_n),
+    .ring_rst_n    (ring_rst_n),
+    .settings      (settings)
+  );
+`endif
+
+  // clk_quarter rises at 11.11 ns and every 22.22 ns after
+  always #(QUARTER / 2) clk_quarter = ~clk_quarter;
+
+  function automatic realtime quarter_edge(input longint index);
+    return QUARTER / 2 + index * QUARTER;
+  endfunction
+
+  // Index of the first clk_quarter rising edge at or after a time
+  function automatic longint quarter_after(input realtime at);
+    return longint'($ceil((at - QUARTER / 2) / QUARTER - 1.0e-6));
+  endfunction
+
+  task automatic wait_until(input realtime at);
+    if (at > $realtime)
+      #(at - $realtime);
+  endtask
+
+  // Slow settings path
+  //
+  // ring_model follows the ring side's load rule, and each bit reaches the
+  // shadow after its own transport delay. The shadow is forced onto
+  // dut.ring_settings, which only the clk_quarter copy reads. The toggle keeps
+  // its zero delay.
+  logic [WIDTH-1:0] ring_model = '0;
+  logic [WIDTH-1:0] shadow = '0;
+  realtime          bit_delay [WIDTH];
+
+  always @(posedge clk_ring or negedge rst_ring_n) begin
+    if (!rst_ring_n)
+      ring_model <= '0;
+    else if (ring_in_load)
+      ring_model <= {ring_in_data, dut.segment[WIDTH-1:1]};
+  end
+
+  for (genvar i = 0; i < WIDTH; i++) begin : g_path
+    always @(ring_model[i])
+      shadow[i] <= #(bit_delay[i]) ring_model[i];
+  end
+
+  localparam int KINDS = 6;
+
+  function automatic string delay_name(input int kind);
+    case (kind)
+      0:       return "0 ns";
+      1:       return "1 ns";
+      2:       return "3 ns";
+      3:       return "10 ns";
+      4:       return "21 ns";
+      default: return "split 3/21 ns";
+    endcase
+  endfunction
+
+  // The split delays even bits by 3 ns and odd bits by 21 ns
+  task automatic set_delay(input int kind);
+    realtime value [5] = '{0.0, 1.0, 3.0, 10.0, 21.0};
+    for (int i = 0; i < WIDTH; i++)
+      bit_delay[i] = kind < 5 ? value[kind] : (i % 2 ? 21.0 : 3.0);
+  endtask
+
+  // Results
+  string            run_name;
+  int               case_index;
+  int               checks [4];
+  int               errors [4];
+  int               self_errors;
+  logic [WIDTH-1:0] loads [$];
+
+  function automatic string loads_text(input int count);
+    if (count == 1)
+      return "1 load";
+    return $sformatf("%0d loads", count);
+  endfunction
+
+  function automatic string case_letter(input int index);
+    return index == 0 ? "A" : index == 1 ? "B" : index == 2 ? "C" : "D";
+  endfunction
+
+  function automatic void fail(input string message);
+    errors[case_index]++;
+    $display("ERROR %s: %s (at %0.2f ns)", run_name, message, $realtime);
+  endfunction
+
+  function automatic string describe(input logic [WIDTH-1:0] value, input logic [WIDTH-1:0] expected);
+    return $sformatf("lock_threshold %0d, expected %0d, %0d bits differ", value[271:256],
+                     expected[271:256], $countones(value ^ expected));
+  endfunction
+
+  task automatic expect_value(input string when, input logic [WIDTH-1:0] expected);
+    checks[case_index]++;
+    if (settings !== expected)
+      fail($sformatf("settings %s are wrong, %s", when, describe(settings, expected)));
+  endtask
+
+  // Monitor
+  //
+  // Between clk_quarter edges the settings are sampled against zero and the
+  // run's loads. Nothing is judged while u_reset_quarter holds the rest of
+  // clk_quarter in reset, because the specification leaves the settings open
+  // there. Each monitor reports once a run.
+  logic  judging = 1'b0;
+  string zero_phase = "";
+  logic  mixed_seen;
+  logic  zero_seen;
+
+  function automatic logic is_load(input logic [WIDTH-1:0] value);
+    if (value === '0)
+      return 1'b1;
+    foreach (loads[i])
+      if (value === loads[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  always @(negedge clk_quarter) begin
+    if (judging && rst_quarter_n === 1'b1) begin
+      if (zero_phase != "" && settings !== '0 && !zero_seen) begin
+        zero_seen = 1'b1;
+        fail($sformatf("settings not zero %s, lock_threshold %0d", zero_phase, settings[271:256]));
+      end
+      if (!is_load(settings) && !mixed_seen) begin
+        mixed_seen = 1'b1;
+        fail($sformatf("settings are neither zero nor a load (mixed copy), lock_threshold %0d",
+                       settings[271:256]));
+      end
+    end
+  end
+
+  task automatic watch_zero(input string phase);
+    if (zero_phase != "")
+      checks[case_index]++;
+    zero_phase = phase;
+    zero_seen = 1'b0;
+  endtask
+
+  // Ring host
+  //
+  // Every clk_ring edge is placed by the host, 40 ns apart at least, with data
+  // and load set at the falling edge before it. Between groups the ring clock
+  // is stopped, which the interface allows once the edge after a load has
+  // passed.
+  realtime ring_free = 0.0;
+
+  task automatic ring_edge(input realtime at, input logic data, input logic load);
+    wait_until(at - RING / 2);
+    ring_in_data = data;
+    ring_in_load = load;
+    wait_until(at);
+    clk_ring = 1'b1;
+    ring_free = at + RING;
+    #(RING / 2);
+    clk_ring = 1'b0;
+  endtask
+
+  function automatic realtime ring_start();
+    return ring_free > $realtime + RING / 2 ? ring_free : $realtime + RING / 2;
+  endfunction
+
+  task automatic ring_idle(input realtime first, input int count);
+    for (int i = 0; i < count; i++)
+      ring_edge(first + i * RING, 1'b0, 1'b0);
+  endtask
+
+  // Sends the low bits of a word, bit 0 first, with the load on the last one
+  // at load_at, and one more edge after it
+  task automatic send_group(input logic [WIDTH-1:0] word, input int bits, input realtime load_at,
+                            input logic [WIDTH-1:0] expected);
+    realtime first = load_at - (bits - 1) * RING;
+    if (first < ring_free - 0.001 || first < $realtime + RING / 2 - 0.001)
+      $fatal(1, "%s: group planned for %0.2f ns cannot start in time", run_name, load_at);
+    for (int i = 0; i < bits - 1; i++)
+      ring_edge(first + i * RING, word[i], 1'b0);
+    loads.push_back(expected);
+    ring_edge(load_at, word[bits-1], 1'b1);
+    ring_edge(load_at + RING, 1'b0, 1'b0);
+  endtask
+
+  task automatic load_now(input logic [WIDTH-1:0] word);
+    send_group(word, WIDTH, ring_start() + (WIDTH - 1) * RING, word);
+  endtask
+
+  function automatic logic [WIDTH-1:0] random_word();
+    logic [WIDTH-1:0] word;
+    for (int i = 0; i < WIDTH; i++)
+      word[i] = 1'($urandom_range(1));
+    word[271:256] = THRESHOLD;
+    return word;
+  endfunction
+
+  // Run frame
+  //
+  // The delays change only after 100 ns in reset, when every transport event
+  // of the last run has landed. A host sends from the fourth ring edge after
+  // the release.
+  task automatic reset_both(input int kind);
+    judging = 1'b0;
+    zero_phase = "";
+    mixed_seen = 1'b0;
+    zero_seen = 1'b0;
+    loads.delete();
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    ring_idle(ring_start(), 3);
+    #(100.0);
+    set_delay(kind);
+  endtask
+
+  task automatic begin_run(input int kind);
+    reset_both(kind);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    ring_idle($realtime + RING / 2, 3);
+    wait (rst_quarter_n === 1'b1);
+    repeat (4) @(posedge clk_quarter);
+    judging = 1'b1;
+  endtask
+
+  task automatic end_run();
+    watch_zero("");
+    checks[case_index]++;
+    judging = 1'b0;
+  endtask
+
+  // Self-test
+  //
+  // The force must override the ring side's own writes to ring_settings, and
+  // must follow the shadow with its per-bit transport delays. Without both the
+  // cases below prove nothing, so a failure here ends the run.
+  task automatic self_check(input string what, input logic [WIDTH-1:0] value,
+                            input logic [WIDTH-1:0] expected);
+    if (value !== expected) begin
+      self_errors++;
+      $display("ERROR self-test: %s, %0d bits differ (at %0.2f ns)", what,
+               $countones(value ^ expected), $realtime);
+    end
+  endtask
+
+  localparam logic [WIDTH-1:0] PATTERN = {WIDTH / 4{4'b1010}};
+
+  task automatic self_test();
+    logic [WIDTH-1:0] first;
+    logic [WIDTH-1:0] second;
+    logic [WIDTH-1:0] mix;
+    realtime          load_at;
+
+    run_name = "self-test";
+    force dut.ring_settings = PATTERN;
+    begin_run(0);
+    judging = 1'b0;
+
+    first = random_word();
+    load_now(first);
+    repeat (6) @(posedge clk_quarter);
+    self_check("ring_settings left the force for the ring's own load", dut.ring_settings, PATTERN);
+    self_check("the clk_quarter copy did not take the forced value", settings, PATTERN);
+
+    force dut.ring_settings = shadow;
+    #(1.0);
+    self_check("ring_settings does not follow the shadow", dut.ring_settings, first);
+
+    set_delay(5);
+    second = random_word();
+    load_at = ring_start() + (WIDTH - 1) * RING;
+    fork
+      send_group(second, WIDTH, load_at, second);
+      begin
+        for (int i = 0; i < WIDTH; i++)
+          mix[i] = i % 2 ? first[i] : second[i];
+        wait_until(load_at + 2.0);
+        self_check("a 3 ns bit arrived early", dut.ring_settings, first);
+        wait_until(load_at + 10.0);
+        self_check("the split delay did not hold the odd bits", dut.ring_settings, mix);
+        wait_until(load_at + 22.0);
+        self_check("a 21 ns bit arrived late", dut.ring_settings, second);
+      end
+    join
+
+    // A 4 ns pulse must pass a 10 ns transport delay whole
+    set_delay(3);
+    load_at = ring_start() + (WIDTH - 1) * RING;
+    fork
+      send_group(first, WIDTH, load_at, first);
+      begin
+        wait_until(load_at + 4.0);
+        ring_rst_n = 1'b0;
+        wait_until(load_at + 12.0);
+        self_check("a short pulse was lost on the delayed path", dut.ring_settings, first);
+        wait_until(load_at + 16.0);
+        self_check("the delayed path missed the ring reset", dut.ring_settings, '0);
+      end
+    join
+    ring_rst_n = 1'b1;
+  endtask
+
+  // Case A: a load meets rst_n's release
+  //
+  // rst_n rises 5 ns after edge k-3, so edge k is the first at which release
+  // 1.4's copy is out of reset, and the load edge is placed at edge k plus the
+  // offset.
+  task automatic run_a(input int prior, input int kind, input int offset);
+    logic [WIDTH-1:0] word;
+    realtime          load_at;
+    realtime          release_at;
+    longint           index;
+
+    case_index = 0;
+    run_name = $sformatf("case A, %s before, delay %s, offset %0d ns", loads_text(prior), delay_name(kind),
+                         offset);
+    begin_run(kind);
+    if (prior > 0) begin
+      load_now(random_word());
+      repeat (6) @(posedge clk_quarter);
+    end
+
+    word = random_word();
+    index = quarter_after(ring_start() + RING + (WIDTH - 1) * RING - offset);
+    load_at = quarter_edge(index) + offset;
+    release_at = quarter_edge(index - 3) + 5.0;
+    fork
+      send_group(word, WIDTH, load_at, word);
+      begin
+        wait_until(release_at - 100.0);
+        rst_n = 1'b0;
+        wait_until(release_at);
+        rst_n = 1'b1;
+      end
+    join
+
+    wait_until(load_at + 4 * QUARTER + 0.01);
+    expect_value("four clk_quarter cycles after the load", word);
+    wait_until(load_at + 20000.0);
+    expect_value("20 us after the load", word);
+    end_run();
+  endtask
+
+  // Case B: a load meets ring_rst_n's release
+  //
+  // The release comes at a phase after a clk_quarter edge and 20 ns before the
+  // first ring edge. The host sends from the fourth ring edge.
+  task automatic run_b(input int bits, input int kind, input int phase);
+    logic [WIDTH-1:0] word;
+    logic [WIDTH-1:0] expected;
+    realtime          release_at;
+    realtime          load_at;
+
+    case_index = 1;
+    run_name = $sformatf("case B, %0d-bit group, delay %s, release offset %0d ns", bits, delay_name(kind),
+                         phase);
+    reset_both(kind);
+    rst_n = 1'b1;
+    wait (rst_quarter_n === 1'b1);
+    repeat (2) @(posedge clk_quarter);
+    judging = 1'b1;
+
+    word = random_word();
+    expected = bits == WIDTH ? word : word << (WIDTH - bits);
+    release_at = quarter_edge(quarter_after($realtime + RING)) + phase;
+    load_at = release_at + RING / 2 + (3 + bits - 1) * RING;
+    wait_until(release_at);
+    ring_rst_n = 1'b1;
+    ring_idle(release_at + RING / 2, 3);
+    send_group(word, bits, load_at, expected);
+
+    wait_until(load_at + 4 * QUARTER + 0.01);
+    expect_value("four clk_quarter cycles after the load", expected);
+    wait_until(load_at + 20000.0);
+    expect_value("20 us after the load", expected);
+    end_run();
+  endtask
+
+  // Case C: ring_rst_n alone after one to three loads
+  task automatic run_c(input int count, input int kind);
+    logic [WIDTH-1:0] word;
+    realtime          assert_at;
+    realtime          release_at;
+    realtime          load_at;
+
+    case_index = 2;
+    run_name = $sformatf("case C, %s, delay %s, reset offset 7 ns", loads_text(count), delay_name(kind));
+    begin_run(kind);
+    for (int i = 0; i < count; i++) begin
+      word = random_word();
+      load_now(word);
+    end
+    repeat (6) @(posedge clk_quarter);
+    expect_value("before the ring reset", word);
+
+    assert_at = quarter_edge(quarter_after($realtime + RING)) + 7.0;
+    wait_until(assert_at);
+    ring_rst_n = 1'b0;
+    ring_idle(ring_start(), 3);
+    wait_until(assert_at + 4 * QUARTER + 0.01);
+    expect_value("four clk_quarter cycles into the ring reset", '0);
+    watch_zero("through the ring reset");
+    wait_until(assert_at + 42000.0);
+    expect_value("42 us into the ring reset", '0);
+
+    release_at = $realtime;
+    ring_rst_n = 1'b1;
+    watch_zero("after the ring reset, before the next load");
+    word = random_word();
+    load_at = release_at + RING / 2 + (3 + WIDTH - 1) * RING;
+    ring_idle(release_at + RING / 2, 3);
+    fork
+      send_group(word, WIDTH, load_at, word);
+      begin
+        wait_until(load_at - RING / 2);
+        watch_zero("");
+      end
+    join
+
+    wait_until(load_at + 4 * QUARTER + 0.01);
+    expect_value("four clk_quarter cycles after the load", word);
+    end_run();
+  endtask
+
+  // Case D: rst_n alone, with a load during it or without
+  task automatic run_d(input realtime hold, input int with_load, input int kind);
+    logic [WIDTH-1:0] word;
+    logic [WIDTH-1:0] last;
+    realtime          assert_at;
+    realtime          quarter_release;
+
+    case_index = 3;
+    run_name = $sformatf("case D, rst_n %0.2f ns, %s, delay %s, reset offset 7 ns", hold,
+                         with_load ? "load during it" : "no load", delay_name(kind));
+    begin_run(kind);
+    last = random_word();
+    load_now(last);
+    repeat (6) @(posedge clk_quarter);
+    expect_value("before rst_n", last);
+
+    word = random_word();
+    assert_at = quarter_edge(quarter_after(ring_start() + RING + (WIDTH - 1) * RING - hold / 2)) + 7.0;
+    fork
+      if (with_load) begin
+        send_group(word, WIDTH, assert_at + hold / 2, word);
+        last = word;
+      end
+      begin
+        wait_until(assert_at);
+        rst_n = 1'b0;
+        wait_until(assert_at + hold);
+        rst_n = 1'b1;
+        wait (rst_quarter_n === 1'b1);
+        quarter_release = $realtime;
+      end
+    join
+
+    wait_until(quarter_release + 4 * QUARTER + 0.01);
+    expect_value("four clk_quarter cycles after clk_quarter leaves reset", last);
+    end_run();
+  endtask
+
+  initial begin
+    int failed;
+    int total;
+
+    set_delay(0);
+    self_test();
+    if (self_errors > 0) begin
+      $display("RING BENCH FAIL, %0d self-test checks failed, cases not run", self_errors);
+      $finish;
+    end
+
+    for (int prior = 0; prior < 2; prior++)
+      for (int kind = 0; kind < KINDS; kind++)
+        for (int offset = -44; offset <= 44; offset++)
+          run_a(prior, kind, offset);
+
+    for (int group = 0; group < 2; group++)
+      for (int kind = 0; kind < KINDS; kind++)
+        for (int phase = 0; phase <= 22; phase++)
+          run_b(group ? WIDTH : SHORT, kind, phase);
+
+    for (int count = 1; count <= 3; count++)
+      for (int kind = 0; kind < KINDS; kind++)
+        run_c(count, kind);
+
+    for (int kind = 0; kind < KINDS; kind++) begin
+      run_d(16 * FAST, 0, kind);
+      run_d(16 * FAST, 1, kind);
+      run_d(2000.0, 0, kind);
+      run_d(2000.0, 1, kind);
+    end
+
+    for (int index = 0; index < 4; index++) begin
+      $display("case %s: %0d checks, %0d failed", case_letter(index), checks[index], errors[index]);
+      failed += errors[index];
+      total += checks[index];
+    end
+    if (failed == 0)
+      $display("RING BENCH PASS, %0d checks", total);
+    else
+      $display("RING BENCH FAIL, %0d of %0d checks failed", failed, total);
+    $finish;
+  end
+
+endmodule
