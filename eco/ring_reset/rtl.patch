diff -ruN a/rtl/sfs_ring.v b/rtl/sfs_ring.v
--- a/rtl/sfs_ring.v
+++ b/rtl/sfs_ring.v
@@ -2,9 +2,12 @@
 //
 // The segment shifts on every ring clock. A load copies it into the ring
 // settings register and flips a toggle, which clk_quarter synchronizes and
-// answers by copying the settings across. ring_rst_n clears the ring side at
-// once and reaches the clk_quarter copy through a synchronizer, and rst_n
-// leaves both running, so every copy takes settings that are still.
+// answers by copying the settings across. ring_rst_n clears the segment, the
+// output registers and the toggle at once, leaves the ring side's settings
+// register as loaded, and reaches the clk_quarter copy through a
+// synchronizer, which then clears the copy. rst_n leaves both running. The
+// ring side's register moves only at a load edge, so every copy takes
+// settings that are still.
 module sfs_ring (
   input  wire         clk_ring,
   input  wire         rst_ring_n,
@@ -40,10 +43,12 @@
   // We take the settings on the load edge itself, from the value that the
   // segment takes on that edge. That is the same value a copy one cycle
   // later would see, and it saves a ring cycle on the way to clk_quarter.
-  always @(posedge clk_ring or negedge rst_ring_n) begin
-    if (!rst_ring_n) begin
-      ring_settings <= 292'd0;
-    end else if (ring_in_load) begin
+  // It has no reset, because ring_rst_n must not move it while a copy into
+  // clk_quarter may be taking it. Nothing reads it until a load has flipped
+  // the toggle, and a load while ring_rst_n is low flips no toggle, so such
+  // a load is never published.
+  always @(posedge clk_ring) begin
+    if (ring_in_load) begin
       ring_settings <= segment_next;
     end
   end
@@ -58,10 +63,11 @@
   end
 
   // Quarter-rate copy
-  // A copy follows each toggle change, and while ring_rst_n holds the ring
-  // side at zero it takes those zeros at every edge. A reader therefore sees
-  // whole settings or zeros, never a part-cleared word. rst_copy_n acts only
-  // while rst_n is low too, when nothing in clk_quarter reads the copy.
+  // A copy of the ring side's register follows each toggle change, and while
+  // the synchronized ring_rst_n is high the copy takes zeros of its own at
+  // every edge instead. A reader therefore sees whole settings or zeros,
+  // never a mix. rst_copy_n acts only while rst_n is low too, when nothing
+  // in clk_quarter reads the copy.
   wire toggle_synced;
   wire clearing;
   reg  toggle_seen;
@@ -90,7 +96,9 @@
       settings    <= 292'd0;
     end else begin
       toggle_seen <= toggle_synced;
-      if (clearing || (toggle_synced != toggle_seen)) begin
+      if (clearing) begin
+        settings <= 292'd0;
+      end else if (toggle_synced != toggle_seen) begin
         settings <= ring_settings;
       end
     end
