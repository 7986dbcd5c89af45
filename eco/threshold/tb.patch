diff -ruN a/tb/sfs_loop_tb.sv b/tb/sfs_loop_tb.sv
--- a/tb/sfs_loop_tb.sv
+++ b/tb/sfs_loop_tb.sv
@@ -1,4 +1,5 @@
-// Unit testbench of sfs_loop: record order for events in one cycle and behind a stalled record port
+// Unit testbench of sfs_loop: record order for events in one cycle and behind a stalled record port, and
+// the loop update under every kind of threshold
 `timescale 1ns/1ps
 
 module sfs_loop_tb;
@@ -35,6 +36,10 @@
   wire  [7:0]   beam_addr;
   wire  [63:0]  beam_wdata;
   logic [63:0]  beam_rdata;
+  logic [11:0]  step_setting;
+  logic [15:0]  lock_threshold;
+  logic [3:0]   miss_limit;
+  logic [3:0]   loop_shift;
   wire          record_valid;
   wire  [63:0]  record_data;
   logic         record_ready;
@@ -62,10 +67,10 @@
     .window_freq    (window_freq),
     .window_step    (window_step),
     .window_beam    (window_beam),
-    .step_setting   (12'd3000),
-    .lock_threshold (16'd2500),
-    .miss_limit     (4'd2),
-    .loop_shift     (4'd2),
+    .step_setting   (step_setting),
+    .lock_threshold (lock_threshold),
+    .miss_limit     (miss_limit),
+    .loop_shift     (loop_shift),
     .cleared        (cleared),
     .entry_valid    (entry_valid),
     .entry_beam     (entry_beam),
@@ -260,6 +265,139 @@
     return {2'(kind), 2'(carrier), 8'(beam), 52'd0};
   endfunction
 
+  // Angle of a peak by the search arithmetic's CORDIC
+  localparam int ANGLES [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
+
+  function automatic logic [15:0] angle_of(input int peak_i, input int peak_q);
+    int x;
+    int y;
+    int z;
+    int turn_x;
+    int turn_y;
+    x = peak_i < 0 ? -peak_i : peak_i;
+    y = peak_i < 0 ? -peak_q : peak_q;
+    z = peak_i < 0 ? 32768 : 0;
+    for (int step = 0; step < 14; step++) begin
+      turn_x = y >>> step;
+      turn_y = x >>> step;
+      if (y >= 0) begin
+        x = x + turn_x;
+        y = y - turn_y;
+        z = z + ANGLES[step];
+      end else begin
+        x = x - turn_x;
+        y = y + turn_y;
+        z = z - ANGLES[step];
+      end
+    end
+    return 16'(z);
+  endfunction
+
+  // Beam state after a searched dwell. A threshold of 0 or below turns hits off.
+  function automatic logic [30:0] updated(input logic [30:0] state, input int peak_i, input int offset,
+                                          input logic [15:0] correction);
+    logic [15:0] step;
+    int misses;
+    if ($signed(lock_threshold) > 0 && peak_i >= $signed(lock_threshold)) begin
+      step = $signed(correction) >>> (state[26] ? loop_shift : 4'd0);
+      return {4'd0, 1'b1, 10'(offset), 16'(state[15:0] + step)};
+    end
+    misses = state[30:27] == 4'd15 ? 15 : int'(state[30:27]) + 1;
+    return {4'(misses), state[26] && misses < int'(miss_limit), state[25:16], state[15:0]};
+  endfunction
+
+  // A searched dwell in two halves, so that settings can change between its peaks and its end. The
+  // first sends the entry, takes the window and sends the eight peaks, and the second ends the search
+  // and checks the record and the beam's state against the loop update.
+  int          dwell_carrier;
+  int          dwell_beam;
+  int          dwell_best;
+  int          dwell_i [8];
+  int          dwell_q [8];
+  logic [30:0] dwell_before;
+  logic [15:0] dwell_window;
+
+  task automatic dwell_peaks(input int carrier, input int beam, input int values_i [8], input int values_q [8]);
+    dwell_carrier = carrier;
+    dwell_beam = beam;
+    dwell_i = values_i;
+    dwell_q = values_q;
+    dwell_before = beam_memory[beam][30:0];
+    dwell_best = 0;
+    for (int hypothesis = 1; hypothesis < 8; hypothesis++)
+      if (values_i[hypothesis] > values_i[dwell_best])
+        dwell_best = hypothesis;
+    send(carrier, beam);
+    start(carrier, 0);
+    tick();
+    windows(4'(1 << carrier), 0);
+    dwell_window = window_freq[16*carrier +: 16];
+    if (dwell_window !== dwell_before[15:0]) begin
+      $display("ERROR cycle %0d: beam %02h window at %04h, its state holds %04h", cycle, beam, dwell_window,
+               dwell_before[15:0]);
+      errors++;
+    end
+    for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
+      peak_valid[carrier] = 1'b1;
+      peak_bank[carrier] = 1'b0;
+      peak_hyp[3*carrier +: 3] = 3'(hypothesis);
+      peak_offset[10*carrier +: 10] = 10'(200 + 3 * hypothesis);
+      peak_i[16*carrier +: 16] = 16'(values_i[hypothesis]);
+      peak_q[16*carrier +: 16] = 16'(values_q[hypothesis]);
+      tick();
+    end
+    tick(80);
+  endtask
+
+  task automatic dwell_end(input string name);
+    logic [15:0] correction;
+    logic [30:0] after;
+    logic [63:0] wanted;
+    logic [63:0] checked;
+    int waited;
+    correction = 16'((dwell_best - 4) * int'(step_setting)) + angle_of(dwell_i[dwell_best], dwell_q[dwell_best]);
+    after = updated(dwell_before, dwell_i[dwell_best], 200 + 3 * dwell_best, correction);
+    wanted = {2'd0, 2'(dwell_carrier), 8'(dwell_beam), 3'(dwell_best), 10'(200 + 3 * dwell_best), 6'd0, after[26],
+              16'(dwell_i[dwell_best]), after[15:0]};
+    checked = ~(64'h3F << 33);
+    search_end(dwell_carrier, 0);
+    waited = 0;
+    while (records.size() == 0 && waited < TIMEOUT) begin
+      tick();
+      waited++;
+    end
+    tick(8);
+    if (records.size() != 1) begin
+      $display("ERROR %s: %0d records, expected 1", name, records.size());
+      errors++;
+    end else if (((records[0] ^ wanted) & checked) != 64'd0) begin
+      $display("ERROR %s: record %016h, expected %016h (locked %0d, freq %04h)", name, records[0] & checked, wanted,
+               after[26], after[15:0]);
+      errors++;
+    end else if (beam_memory[dwell_beam] !== {33'd0, after}) begin
+      $display("ERROR %s: beam %02h state %016h, expected %016h", name, dwell_beam, beam_memory[dwell_beam],
+               {33'd0, after});
+      errors++;
+    end else begin
+      $display("%s: locked %0d misses %0d freq %04h", name, after[26], after[30:27], after[15:0]);
+    end
+    records.delete();
+    arrivals.delete();
+  endtask
+
+  task automatic searched(input string name, input int carrier, input int beam, input int values_i [8],
+                          input int values_q [8]);
+    dwell_peaks(carrier, beam, values_i, values_q);
+    dwell_end(name);
+  endtask
+
+  task automatic settings(input int threshold, input int step, input int limit, input int shift);
+    lock_threshold = 16'(threshold);
+    step_setting = 12'(step);
+    miss_limit = 4'(limit);
+    loop_shift = 4'(shift);
+  endtask
+
   // Beams waiting in a carrier unit's beam queue
   function automatic int beam_places(input int carrier);
     case (carrier)
@@ -292,6 +430,7 @@
     overrun = 4'd0;
     beam_rdata = 64'd0;
     taken = 4'd0;
+    settings(2500, 3000, 2, 2);
     offer();
     repeat (4) @(posedge clk);
     #1 rst_n = 1'b1;
@@ -536,6 +675,86 @@
       expect_records("full event queue", wanted, 12'b000_000_000_010);
     end
 
+    // Zero settings, as before the first ring load: two dwells of I = Q = 0 on beam 7 of carrier 0,
+    // whose best peak is a zero vector at an angle of 18,181, and two of noise on carrier 1
+    settings(0, 0, 0, 0);
+    begin
+      int zero [8];
+      int noise_i [8];
+      int noise_q [8];
+      int seed;
+      zero = '{default: 0};
+      searched("worked case, dwell 1", 0, 8'h07, zero, zero);
+      searched("worked case, dwell 2", 0, 8'h07, zero, zero);
+      seed = 32'h1D2B;
+      for (int dwell = 1; dwell <= 2; dwell++) begin
+        for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
+          seed = seed * 1103515245 + 12345;
+          noise_i[hypothesis] = 100 + (seed >>> 16 & 16'h1FF);
+          seed = seed * 1103515245 + 12345;
+          noise_q[hypothesis] = (seed >>> 16 & 16'h3FF) - 512;
+        end
+        searched($sformatf("noise twin, dwell %0d", dwell), 1, 8'h17, noise_i, noise_q);
+      end
+    end
+
+    // Beams locked under the main settings, then zero settings as ring_rst_n alone leaves them. With
+    // miss_limit 0 each beam unlocks at its next dwell and keeps its frequency and timing.
+    begin
+      int clear_i [8];
+      int clear_q [8];
+      clear_i = '{1000, 1000, 1000, 1000, 1000, 4000, 1000, 1000};
+      clear_q = '{default: 300};
+      settings(2500, 3000, 2, 2);
+      for (int carrier = 2; carrier < 4; carrier++)
+        searched($sformatf("lock of beam %02h", 7 + 16 * carrier), carrier, 7 + 16 * carrier, clear_i, clear_q);
+      settings(0, 0, 0, 0);
+      for (int carrier = 2; carrier < 4; carrier++)
+        searched($sformatf("ring reset, beam %02h", 7 + 16 * carrier), carrier, 7 + 16 * carrier, clear_i, clear_q);
+
+      // Every kind of threshold against best peaks of 0, 1, 32767, -1 and -32768, each on a beam
+      // locked just before: a hit takes a quarter of the correction, and a miss keeps the lock
+      begin
+        int thresholds [5];
+        int bests [5];
+        int peaks [8];
+        int beam;
+        thresholds = '{0, -1, 1, 32767, -32768};
+        bests = '{0, 1, 32767, -1, -32768};
+        beam = 8'h80;
+        foreach (thresholds[row]) begin
+          foreach (bests[column]) begin
+            settings(2500, 3000, 2, 2);
+            searched($sformatf("lock of beam %02h", beam), beam % 4, beam, clear_i, clear_q);
+            peaks = '{default: bests[column] - 1000 < -32768 ? -32768 : bests[column] - 1000};
+            peaks[5] = bests[column];
+            settings(thresholds[row], 3000, 2, 2);
+            searched($sformatf("threshold %0d, peak %0d", thresholds[row], bests[column]), beam % 4, beam, peaks,
+                     clear_q);
+            beam++;
+          end
+        end
+      end
+
+      // A negative threshold holds a locked beam's lock below miss_limit, and the second miss ends it
+      settings(2500, 3000, 2, 2);
+      searched("lock of beam 47", 0, 8'h47, clear_i, clear_q);
+      settings(-1, 3000, 2, 2);
+      searched("threshold -1, first miss", 0, 8'h47, clear_i, clear_q);
+      searched("threshold -1, second miss", 0, 8'h47, clear_i, clear_q);
+
+      // With loop_shift 0 a locked beam takes the whole correction at a positive threshold
+      settings(2500, 3000, 2, 0);
+      searched("shift 0, first hit", 1, 8'h57, clear_i, clear_q);
+      searched("shift 0, locked hit", 1, 8'h57, clear_i, clear_q);
+
+      // A threshold loaded after the peaks and before the end of the search decides the update
+      settings(0, 3000, 2, 2);
+      dwell_peaks(2, 8'h67, clear_i, clear_q);
+      settings(2500, 3000, 2, 2);
+      dwell_end("threshold loaded in mid-search");
+    end
+
     if (errors == 0)
       $display("LOOP BENCH PASS");
     else
