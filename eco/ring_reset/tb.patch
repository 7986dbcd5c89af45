diff -ruN a/tb/sfs_ring_tb.sv b/tb/sfs_ring_tb.sv
--- a/tb/sfs_ring_tb.sv
+++ b/tb/sfs_ring_tb.sv
@@ -98,27 +98,50 @@
 
   // Slow settings path
   //
-  // ring_model follows the ring side's load rule, and each bit reaches the
-  // shadow after its own transport delay. The shadow is forced onto
-  // dut.ring_settings, which only the clk_quarter copy reads. The toggle keeps
-  // its zero delay.
-  logic [WIDTH-1:0] ring_model = '0;
+  // ring_model is the ring side's register in an unforced twin of the design,
+  // so it keeps the load and reset rules of whichever release is under test.
+  // Each bit reaches the shadow after its own transport delay. The shadow is
+  // forced onto dut.ring_settings, which only the clk_quarter copy reads. The
+  // toggle keeps its zero delay.
+`ifdef RING_RELEASED
+  sfs_ring twin (
+    .clk_ring      (clk_ring),
+    .rst_ring_n    (rst_ring_n),
+    .ring_in_data  (ring_in_data),
+    .ring_in_load  (ring_in_load),
+    .ring_out_data (),
+    .ring_out_load (),
+    .clk_quarter   (clk_quarter),
+    .rst_quarter_n (rst_quarter_n),
+    .settings      ()
+  );
+`else
+  sfs_ring twin (
+    .clk_ring      (clk_ring),
+    .rst_ring_n    (rst_ring_n),
+    .ring_in_data  (ring_in_data),
+    .ring_in_load  (ring_in_load),
+    .ring_out_data (),
+    .ring_out_load (),
+    .clk_quarter   (clk_quarter),
+    .rst_copy_n    (rst_settings_n),
+    .ring_rst_n    (ring_rst_n),
+    .settings      ()
+  );
+`endif
+
+  wire  [WIDTH-1:0] ring_model = twin.ring_settings;
   logic [WIDTH-1:0] shadow = '0;
   realtime          bit_delay [WIDTH];
 
-  always @(posedge clk_ring or negedge rst_ring_n) begin
-    if (!rst_ring_n)
-      ring_model <= '0;
-    else if (ring_in_load)
-      ring_model <= {ring_in_data, dut.segment[WIDTH-1:1]};
-  end
-
   for (genvar i = 0; i < WIDTH; i++) begin : g_path
     always @(ring_model[i])
       shadow[i] <= #(bit_delay[i]) ring_model[i];
   end
 
-  localparam int KINDS = 6;
+  // Cases A to D run the first six settings, case E the low byte one too
+  localparam int KINDS    = 6;
+  localparam int LOW_BYTE = 6;
 
   function automatic string delay_name(input int kind);
     case (kind)
@@ -127,22 +150,32 @@
       2:       return "3 ns";
       3:       return "10 ns";
       4:       return "21 ns";
-      default: return "split 3/21 ns";
+      5:       return "split 3/21 ns";
+      default: return "low byte 2/10 ns";
     endcase
   endfunction
 
-  // The split delays even bits by 3 ns and odd bits by 21 ns
+  // The split delays even bits by 3 ns and odd bits by 21 ns. The low byte
+  // setting brings lock_threshold's bits 7:0 in 2 ns after the register and
+  // every other bit in 10 ns.
   task automatic set_delay(input int kind);
     realtime value [5] = '{0.0, 1.0, 3.0, 10.0, 21.0};
     for (int i = 0; i < WIDTH; i++)
-      bit_delay[i] = kind < 5 ? value[kind] : (i % 2 ? 21.0 : 3.0);
+      if (kind < 5)
+        bit_delay[i] = value[kind];
+      else if (kind == 5)
+        bit_delay[i] = i % 2 ? 21.0 : 3.0;
+      else
+        bit_delay[i] = i >= 256 && i <= 263 ? 2.0 : 10.0;
   endtask
 
   // Results
+  localparam int CASES = 5;
+
   string            run_name;
   int               case_index;
-  int               checks [4];
-  int               errors [4];
+  int               checks [CASES];
+  int               errors [CASES];
   int               self_errors;
   logic [WIDTH-1:0] loads [$];
 
@@ -153,7 +186,7 @@
   endfunction
 
   function automatic string case_letter(input int index);
-    return index == 0 ? "A" : index == 1 ? "B" : index == 2 ? "C" : "D";
+    return index == 0 ? "A" : index == 1 ? "B" : index == 2 ? "C" : index == 3 ? "D" : "E";
   endfunction
 
   function automatic void fail(input string message);
@@ -321,6 +354,7 @@
     logic [WIDTH-1:0] first;
     logic [WIDTH-1:0] second;
     logic [WIDTH-1:0] mix;
+    logic [WIDTH-1:0] in_reset;
     realtime          load_at;
 
     run_name = "self-test";
@@ -356,6 +390,10 @@
     join
 
     // A 4 ns pulse must pass a 10 ns transport delay whole
+    //
+    // The pulse exists only where ring_rst_n clears the ring side's register.
+    // Where the register keeps its word, the same checks prove that the
+    // shadow holds the load through the ring reset.
     set_delay(3);
     load_at = ring_start() + (WIDTH - 1) * RING;
     fork
@@ -363,10 +401,12 @@
       begin
         wait_until(load_at + 4.0);
         ring_rst_n = 1'b0;
+        #(1.0);
+        in_reset = ring_model;
         wait_until(load_at + 12.0);
         self_check("a short pulse was lost on the delayed path", dut.ring_settings, first);
         wait_until(load_at + 16.0);
-        self_check("the delayed path missed the ring reset", dut.ring_settings, '0);
+        self_check("the delayed path missed the ring reset", dut.ring_settings, in_reset);
       end
     join
     ring_rst_n = 1'b1;
@@ -532,6 +572,71 @@
     end_run();
   endtask
 
+  // Case E: ring_rst_n meets the second load's copy
+  //
+  // The second load edge comes 1.80, 5.50, 9.20, 12.90, 16.60 or 20.30 ns
+  // before a clk_quarter edge, and that lead is the load phase in the run
+  // name. Left alone, its toggle reaches the copy at the third clk_quarter
+  // edge, 46.24 to 64.74 ns after the load edge. Falls from 1 to 120 ns
+  // therefore land before, across and after that copy at every phase.
+  localparam realtime LOAD_PHASES [6] = '{1.8, 5.5, 9.2, 12.9, 16.6, 20.3};
+
+  task automatic run_e(input int kind, input realtime phase, input int fall);
+    logic [WIDTH-1:0] word;
+    realtime          load_at;
+    realtime          assert_at;
+    realtime          release_at;
+
+    case_index = 4;
+    run_name = $sformatf("case E, delay %s, load phase %0.2f ns, ring_rst_n %0d ns after the load edge",
+                         delay_name(kind), phase, fall);
+    begin_run(kind);
+    word = random_word();
+    word[271:256] = 16'd1000;
+    load_now(word);
+    repeat (6) @(posedge clk_quarter);
+    expect_value("after the first load", word);
+
+    word = random_word();
+    load_at = quarter_edge(quarter_after(ring_start() + (WIDTH - 1) * RING + phase)) - phase;
+    assert_at = load_at + fall;
+    fork
+      send_group(word, WIDTH, load_at, word);
+      begin
+        wait_until(assert_at);
+        ring_rst_n = 1'b0;
+      end
+    join
+
+    fork
+      ring_idle(ring_start(), 3);
+      begin
+        wait_until(assert_at + 4 * QUARTER + 0.01);
+        expect_value("four clk_quarter cycles into the ring reset", '0);
+        watch_zero("through the ring reset");
+      end
+    join
+
+    release_at = assert_at + 400.0;
+    wait_until(release_at);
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
   initial begin
     int failed;
     int total;
@@ -564,7 +669,12 @@
       run_d(2000.0, 1, kind);
     end
 
-    for (int index = 0; index < 4; index++) begin
+    for (int kind = 0; kind <= LOW_BYTE; kind++)
+      foreach (LOAD_PHASES[index])
+        for (int fall = 1; fall <= 120; fall++)
+          run_e(kind, LOAD_PHASES[index], fall);
+
+    for (int index = 0; index < CASES; index++) begin
       $display("case %s: %0d checks, %0d failed", case_letter(index), checks[index], errors[index]);
       failed += errors[index];
       total += checks[index];
