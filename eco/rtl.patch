diff -ru pa/rtl/sfs_loop.v pb/rtl/sfs_loop.v
--- a/rtl/sfs_loop.v	2026-12-24 14:43:40.045808770 +0000
+++ b/rtl/sfs_loop.v	2026-12-24 15:37:17.674894248 +0000
@@ -78,7 +78,7 @@
   wire [3:0]  sffi_row_valid;
   wire [19:0] sffi_row;
   reg  [3:0]  update_done;
-  wire [31:0] cancel_beam;
+  wire [35:0] cancel_beam;
   reg  [3:0]  cancel_taken;
 
   wire        cordic_done;
@@ -147,7 +147,7 @@
         .sffi_row_valid (sffi_row_valid[part]),
         .sffi_row       (sffi_row[5*part +: 5]),
         .update_done    (update_done[part]),
-        .cancel_beam    (cancel_beam[8*part +: 8]),
+        .cancel_beam    (cancel_beam[9*part +: 9]),
         .cancel_taken   (cancel_taken[part])
       );
     end
@@ -361,6 +361,7 @@
             engine_state <= ENGINE_REQUEST;
           end else if (token_present && (token_kind != 2'd0)) begin
             engine_state <= ENGINE_RECORD;
+            cancel_taken[token_carrier] <= 1'b1;
           end
         end
         ENGINE_REQUEST: begin
@@ -376,9 +377,6 @@
         default: begin
           if (record_ready) begin
             engine_state <= ENGINE_IDLE;
-            if (engine_kind == 2'd1) begin
-              cancel_taken[engine_carrier] <= 1'b1;
-            end
           end
         end
       endcase
@@ -386,6 +384,8 @@
   end
 
   // Records
+  // A kind 1 or kind 2 record takes its beam in the idle cycle that loads it, and its beam queue is
+  // popped in that cycle, so that the carrier's next such record two cycles later finds the next beam.
   always @(posedge clk) begin
     if (engine_state == ENGINE_DATA) begin
       beam_state <= beam_rdata;
@@ -395,9 +395,9 @@
                       update_row, next_locked, update_best_i, next_freq};
     end else if (engine_state == ENGINE_IDLE) begin
       if (token_kind == 2'd1) begin
-        record_data <= {2'd1, token_carrier, cancel_beam[8*token_carrier +: 8], 52'd0};
+        record_data <= {2'd1, token_carrier, cancel_beam[9*token_carrier +: 8], 52'd0};
       end else begin
-        record_data <= {2'd2, token_carrier, 60'd0};
+        record_data <= {2'd2, token_carrier, cancel_beam[9*token_carrier +: 8], cancel_beam[9*token_carrier + 8], 51'd0};
       end
     end
   end
diff -ru pa/rtl/sfs_loop_carrier.v pb/rtl/sfs_loop_carrier.v
--- a/rtl/sfs_loop_carrier.v	2026-12-24 14:43:40.045905090 +0000
+++ b/rtl/sfs_loop_carrier.v	2026-12-24 15:37:17.675540447 +0000
@@ -3,7 +3,8 @@
 // Each bank has a context that follows its dwell from dwell_start through
 // its hop entry, the beam-state read and the window offer to the end of its
 // search. Dwells without an entry wait in a queue in dwell order, where a
-// cancel only marks them, so that every dwell still takes its own entry.
+// cancel only marks them and an overrun takes a place of its own, so that
+// every dwell still takes its own entry.
 // The best peak, the frequency estimate and the SFFI row of the last search
 // are held here until the loop has applied the update.
 module sfs_loop_carrier (
@@ -70,7 +71,7 @@
   output wire [4:0]  sffi_row,
   input  wire        update_done,
 
-  output wire [7:0]  cancel_beam,
+  output wire [8:0]  cancel_beam,
   input  wire        cancel_taken
 );
 
@@ -143,38 +144,51 @@
   reg [3:0] queue_valid;
   reg [3:0] queue_bank;
   reg [3:0] queue_cancel;
+  reg [3:0] queue_overrun;
 
-  wire [3:0] queue_match = queue_valid & ~queue_cancel & (bank_held ? queue_bank : ~queue_bank);
+  wire [3:0] queue_match = queue_valid & ~queue_cancel & ~queue_overrun
+                         & (bank_held ? queue_bank : ~queue_bank);
   wire [3:0] marked = queue_cancel | (cancel_waiting ? queue_match : 4'd0);
 
   wire take           = queue_valid[0] & entry_valid;
-  wire take_cancelled = take & marked[0];
-  wire take_live      = take & ~marked[0];
+  wire take_overrun   = take & queue_overrun[0];
+  wire take_cancelled = take & marked[0] & ~queue_overrun[0];
+  wire take_live      = take & ~marked[0] & ~queue_overrun[0];
   wire take_bank      = queue_bank[0];
 
   assign entry_take = take;
 
-  wire [3:0] popped_valid  = take ? {1'b0, queue_valid[3:1]} : queue_valid;
-  wire [3:0] popped_bank   = take ? {1'b0, queue_bank[3:1]}  : queue_bank;
-  wire [3:0] popped_cancel = take ? {1'b0, marked[3:1]}      : marked;
-  wire [3:0] push_slot     = start_held ? (popped_valid ^ {popped_valid[2:0], 1'b1}) : 4'd0;
+  wire [3:0] popped_valid   = take ? {1'b0, queue_valid[3:1]}   : queue_valid;
+  wire [3:0] popped_bank    = take ? {1'b0, queue_bank[3:1]}    : queue_bank;
+  wire [3:0] popped_cancel  = take ? {1'b0, marked[3:1]}        : marked;
+  wire [3:0] popped_overrun = take ? {1'b0, queue_overrun[3:1]} : queue_overrun;
+
+  wire overrun_queued = overrun_held & ~popped_valid[3];
+  wire overrun_lost   = overrun_held & popped_valid[3];
+
+  wire [3:0] push_slot = (start_held | overrun_queued) ? (popped_valid ^ {popped_valid[2:0], 1'b1}) : 4'd0;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      queue_valid  <= 4'd0;
-      queue_bank   <= 4'd0;
-      queue_cancel <= 4'd0;
+      queue_valid   <= 4'd0;
+      queue_bank    <= 4'd0;
+      queue_cancel  <= 4'd0;
+      queue_overrun <= 4'd0;
     end else begin
-      queue_valid  <= popped_valid | push_slot;
-      queue_bank   <= (popped_bank & ~push_slot) | (bank_held ? push_slot : 4'd0);
-      queue_cancel <= popped_cancel & ~push_slot;
+      queue_valid   <= popped_valid | push_slot;
+      queue_bank    <= (popped_bank & ~push_slot) | ((bank_held & start_held) ? push_slot : 4'd0);
+      queue_cancel  <= popped_cancel & ~push_slot;
+      queue_overrun <= (popped_overrun & ~push_slot) | (overrun_held ? push_slot : 4'd0);
     end
   end
 
   // A carrier holds at most two live dwells, so the queue only fills when
-  // cancelled dwells pile up behind an empty schedule.
+  // cancelled and overrun dwells pile up behind an empty schedule.
   assert property (@(posedge clk) disable iff (!rst_n) !(start_held && popped_valid[3]));
 
+  // One marker gives one partition event
+  assert property (@(posedge clk) disable iff (!rst_n) !(overrun_held && (start_held || cancel_held)));
+
   // Window read
   wire [1:0] need;
 
@@ -368,10 +382,13 @@
   // Dwell events
   assign end_event     = dwell_end;
   assign cancel_event  = cancel_entered | take_cancelled;
-  assign overrun_event = overrun_held;
+  assign overrun_event = take_overrun | overrun_lost;
+
+  // Beams of cancelled and overrun dwells, waiting for their records, with
+  // bit 8 set for an overrun that found no room for its entry
+  wire beam_event = cancel_event | overrun_event;
 
-  // Beams of cancelled dwells, waiting for their records
-  reg [7:0] cancelled_beam [0:3];
+  reg [8:0] cancelled_beam [0:3];
   reg [1:0] cancel_read;
   reg [1:0] cancel_write;
   reg [2:0] cancel_count;
@@ -382,23 +399,27 @@
       cancel_write <= 2'd0;
       cancel_count <= 3'd0;
     end else begin
-      if (cancel_event) begin
+      if (beam_event) begin
         cancel_write <= cancel_write + 2'd1;
       end
       if (cancel_taken) begin
         cancel_read <= cancel_read + 2'd1;
       end
-      cancel_count <= cancel_count + {2'b00, cancel_event} - {2'b00, cancel_taken};
+      cancel_count <= cancel_count + {2'b00, beam_event} - {2'b00, cancel_taken};
     end
   end
 
   always @(posedge clk) begin
-    if (cancel_event) begin
-      cancelled_beam[cancel_write] <= cancel_entered ? beam[bank_held] : entry_beam;
+    if (beam_event) begin
+      cancelled_beam[cancel_write] <= cancel_entered ? {1'b0, beam[bank_held]}
+                                    : (overrun_lost ? 9'h100 : {1'b0, entry_beam});
     end
   end
 
-  assert property (@(posedge clk) disable iff (!rst_n) !(cancel_event && (cancel_count == 3'd4)));
+  assert property (@(posedge clk) disable iff (!rst_n) !(beam_event && (cancel_count == 3'd4)));
+  // Only the newest dwell can be cut short, and a dwell with an entry is older
+  // than every waiting one, so a cancel and an overrun never end together.
+  assert property (@(posedge clk) disable iff (!rst_n) !(cancel_event && overrun_event));
 
   assign cancel_beam = cancelled_beam[cancel_read];
 
