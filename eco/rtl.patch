--- a/rtl/sfs_loop.v
+++ b/rtl/sfs_loop.v
@@ -3,9 +3,10 @@
 // Four carrier units track their dwells, and this module serves them from
 // one beam-state memory and one CORDIC. Dwell ends, cancels and overruns are
 // queued in the order in which the top registers them (carrier 0 first
-// within a cycle), and one engine turns each into its report record,
-// applying the loop update to the beam state for a dwell that ended with its
-// peaks and SFFI. After reset the beam table is cleared before any window.
+// within a cycle), a searched dwell once its update is ready, and one engine
+// turns each into its report record, applying the loop update to the beam
+// state for a dwell that ended with its peaks and SFFI. After reset the beam
+// table is cleared before any window.
 module sfs_loop (
   input  wire         clk,
   // The assertions' disable iff samples rst_n on the clock
@@ -78,7 +79,7 @@
   wire [3:0]  sffi_row_valid;
   wire [19:0] sffi_row;
   reg  [3:0]  update_done;
-  wire [31:0] cancel_beam;
+  wire [35:0] cancel_beam;
   reg  [3:0]  cancel_taken;
 
   wire        cordic_done;
@@ -147,7 +148,7 @@
         .sffi_row_valid (sffi_row_valid[part]),
         .sffi_row       (sffi_row[5*part +: 5]),
         .update_done    (update_done[part]),
-        .cancel_beam    (cancel_beam[8*part +: 8]),
+        .cancel_beam    (cancel_beam[9*part +: 9]),
         .cancel_taken   (cancel_taken[part])
       );
     end
@@ -205,12 +206,12 @@
   );
 
   // Event queue, one entry per cycle with events, three bits per carrier
-  localparam DEPTH = 16;
+  localparam DEPTH = 32;
 
   reg  [11:0] queue [0:DEPTH-1];
-  reg  [3:0]  queue_head;
-  reg  [3:0]  queue_tail;
-  reg  [4:0]  queue_count;
+  reg  [4:0]  queue_head;
+  reg  [4:0]  queue_tail;
+  reg  [5:0]  queue_count;
   reg  [11:0] current;
 
   wire [11:0] arriving;
@@ -226,25 +227,25 @@
   wire push = |arriving;
   wire [11:0] finished;
   wire current_last = ((current & ~finished) == 12'd0);
-  wire load = (queue_count != 5'd0) && current_last;
+  wire load = (queue_count != 6'd0) && current_last;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      queue_head  <= 4'd0;
-      queue_tail  <= 4'd0;
-      queue_count <= 5'd0;
+      queue_head  <= 5'd0;
+      queue_tail  <= 5'd0;
+      queue_count <= 6'd0;
       current     <= 12'd0;
     end else begin
       if (push) begin
-        queue_tail <= queue_tail + 4'd1;
+        queue_tail <= queue_tail + 5'd1;
       end
       if (load) begin
-        queue_head <= queue_head + 4'd1;
+        queue_head <= queue_head + 5'd1;
         current    <= queue[queue_head];
       end else begin
         current <= current & ~finished;
       end
-      queue_count <= queue_count + {4'd0, push} - {4'd0, load};
+      queue_count <= queue_count + {5'd0, push} - {5'd0, load};
     end
   end
 
@@ -361,6 +362,7 @@
             engine_state <= ENGINE_REQUEST;
           end else if (token_present && (token_kind != 2'd0)) begin
             engine_state <= ENGINE_RECORD;
+            cancel_taken[token_carrier] <= 1'b1;
           end
         end
         ENGINE_REQUEST: begin
@@ -376,9 +378,6 @@
         default: begin
           if (record_ready) begin
             engine_state <= ENGINE_IDLE;
-            if (engine_kind == 2'd1) begin
-              cancel_taken[engine_carrier] <= 1'b1;
-            end
           end
         end
       endcase
@@ -386,6 +385,8 @@
   end
 
   // Records
+  // A kind 1 or kind 2 record takes its beam in the idle cycle that loads it, and its beam queue is
+  // popped in that cycle, so that the carrier's next such record two cycles later finds the next beam.
   always @(posedge clk) begin
     if (engine_state == ENGINE_DATA) begin
       beam_state <= beam_rdata;
@@ -395,9 +396,9 @@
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
--- a/rtl/sfs_loop_carrier.v
+++ b/rtl/sfs_loop_carrier.v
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
 
@@ -353,6 +367,20 @@
 
   assign update_ready = done_pending & estimate_ready & row_ready;
 
+  // A searched dwell is queued for its record once its update is ready, so that the record engine never
+  // waits on the CORDIC or the transform while other carriers' records queue behind it.
+  reg update_queued;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      update_queued <= 1'b0;
+    end else if (update_done) begin
+      update_queued <= 1'b0;
+    end else if (update_ready) begin
+      update_queued <= 1'b1;
+    end
+  end
+
   // SFFI row
   sfs_fht u_fht (
     .clk          (clk),
@@ -366,39 +394,46 @@
   );
 
   // Dwell events
-  assign end_event     = dwell_end;
+  assign end_event     = update_ready & ~update_queued;
   assign cancel_event  = cancel_entered | take_cancelled;
-  assign overrun_event = overrun_held;
+  assign overrun_event = take_overrun | overrun_lost;
 
-  // Beams of cancelled dwells, waiting for their records
-  reg [7:0] cancelled_beam [0:3];
-  reg [1:0] cancel_read;
-  reg [1:0] cancel_write;
-  reg [2:0] cancel_count;
+  // Beams of cancelled and overrun dwells, waiting for their records, with
+  // bit 8 set for an overrun that found no room for its entry
+  wire beam_event = cancel_event | overrun_event;
+
+  reg [8:0] cancelled_beam [0:7];
+  reg [2:0] cancel_read;
+  reg [2:0] cancel_write;
+  reg [3:0] cancel_count;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cancel_read  <= 2'd0;
-      cancel_write <= 2'd0;
-      cancel_count <= 3'd0;
+      cancel_read  <= 3'd0;
+      cancel_write <= 3'd0;
+      cancel_count <= 4'd0;
     end else begin
-      if (cancel_event) begin
-        cancel_write <= cancel_write + 2'd1;
+      if (beam_event) begin
+        cancel_write <= cancel_write + 3'd1;
       end
       if (cancel_taken) begin
-        cancel_read <= cancel_read + 2'd1;
+        cancel_read <= cancel_read + 3'd1;
       end
-      cancel_count <= cancel_count + {2'b00, cancel_event} - {2'b00, cancel_taken};
+      cancel_count <= cancel_count + {3'b000, beam_event} - {3'b000, cancel_taken};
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
+  assert property (@(posedge clk) disable iff (!rst_n) !(beam_event && (cancel_count == 4'd8)));
+  // Only the newest dwell can be cut short, and a dwell with an entry is older
+  // than every waiting one, so a cancel and an overrun never end together.
+  assert property (@(posedge clk) disable iff (!rst_n) !(cancel_event && overrun_event));
 
   assign cancel_beam = cancelled_beam[cancel_read];
 
--- a/rtl/sfs_report.v
+++ b/rtl/sfs_report.v
@@ -4,7 +4,9 @@
 // into the port register. A record holds its place in the count until it
 // leaves the port, so that exactly 256 records wait at most. A record that
 // finds the memory full is dropped and counted, and the count goes in as a
-// kind 3 record as soon as there is room again.
+// kind 3 record as soon as there is room again. A record that is dropped is
+// taken at once, even in a read cycle or beside the kind 3 record that fills
+// the last place, so that a full memory takes records as fast as a free one.
 module sfs_report (
   input  wire        clk,
   input  wire        rst_n,
@@ -31,16 +33,17 @@
   reg        read_wait;
 
   // A read is started only while the port register is empty, which gives
-  // one record every three cycles with report_ready high.
+  // one record every four cycles with report_ready high.
   wire in_flight  = (mem_request & ~mem_write) | read_wait;
   wire read_start = (write_pointer != read_pointer) & ~report_valid & ~in_flight;
   wire full       = (held == 9'd256);
   wire note_drops = ~read_start & (dropped != 16'd0) & ~full;
+  wire last_place = (held == 9'd255);
 
-  assign record_ready = ~read_start & ~note_drops;
+  assign record_ready = full | ~(read_start | (note_drops & ~last_place));
 
-  wire store = record_valid & record_ready & ~full;
-  wire drop  = record_valid & record_ready & full;
+  wire store = record_valid & record_ready & ~full & ~note_drops;
+  wire drop  = record_valid & record_ready & (full | note_drops);
   wire write_start = store | note_drops;
   wire leave = report_valid & report_ready;
 
@@ -64,7 +67,7 @@
       end
       held <= held + {8'd0, write_start} - {8'd0, leave};
       if (note_drops) begin
-        dropped <= 16'd0;
+        dropped <= {15'd0, drop};
       end else if (drop && (dropped != 16'hffff)) begin
         dropped <= dropped + 16'd1;
       end
