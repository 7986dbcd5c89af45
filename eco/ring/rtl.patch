diff -ruN a/rtl/firenzo_sfs.v b/rtl/firenzo_sfs.v
--- a/rtl/firenzo_sfs.v
+++ b/rtl/firenzo_sfs.v
@@ -74,6 +74,7 @@
   wire rst_half_n;
   wire rst_quarter_n;
   wire rst_ring_n;
+  wire rst_settings_n;
 
   sfs_reset_sync #(
     .STAGES (2)
@@ -104,6 +105,16 @@
     .rst_n_out (rst_ring_n)
   );
 
+  // The clk_quarter copy of the ring settings is reset only while both resets are low
+  sfs_reset_sync #(
+    .STAGES (2)
+  ) u_reset_settings (
+    .clk       (clk_quarter),
+    .rst_n     (rst_n | ring_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (rst_settings_n)
+  );
+
   // Partition signals, carrier c in slice c
   wire [3:0]        dwell_start;
   wire [3:0]        dwell_cancel;
@@ -306,7 +317,8 @@
     .ring_out_data (ring_out_data),
     .ring_out_load (ring_out_load),
     .clk_quarter   (clk_quarter),
-    .rst_quarter_n (rst_quarter_n),
+    .rst_copy_n    (rst_settings_n),
+    .ring_rst_n    (ring_rst_n),
     .settings      (settings)
   );
 
diff -ruN a/rtl/sfs_ring.v b/rtl/sfs_ring.v
--- a/rtl/sfs_ring.v
+++ b/rtl/sfs_ring.v
@@ -2,9 +2,9 @@
 //
 // The segment shifts on every ring clock. A load copies it into the ring
 // settings register and flips a toggle, which clk_quarter synchronizes and
-// answers by copying the settings across. The ring side flips the toggle
-// once after its own reset, and the quarter side copies once after its
-// reset, so that both resets leave the two domains in agreement.
+// answers by copying the settings across. ring_rst_n clears the ring side at
+// once and reaches the clk_quarter copy through a synchronizer, and rst_n
+// leaves both running, so every copy takes settings that are still.
 module sfs_ring (
   input  wire         clk_ring,
   input  wire         rst_ring_n,
@@ -13,14 +13,14 @@
   output reg          ring_out_data,
   output reg          ring_out_load,
   input  wire         clk_quarter,
-  input  wire         rst_quarter_n,
+  input  wire         rst_copy_n,
+  input  wire         ring_rst_n,
   output reg  [291:0] settings
 );
 
   reg [291:0] segment;
   reg [291:0] ring_settings;
   reg         publish_toggle;
-  reg         published;
 
   wire [291:0] segment_next = {ring_in_data, segment[291:1]};
 
@@ -52,41 +52,45 @@
   always @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
       publish_toggle <= 1'b0;
-      published      <= 1'b0;
-    end else begin
-      published <= 1'b1;
-      if (ring_in_load || !published) begin
-        publish_toggle <= ~publish_toggle;
-      end
+    end else if (ring_in_load) begin
+      publish_toggle <= ~publish_toggle;
     end
   end
 
   // Quarter-rate copy
+  // A copy follows each toggle change, and while ring_rst_n holds the ring
+  // side at zero it takes those zeros at every edge. A reader therefore sees
+  // whole settings or zeros, never a part-cleared word. rst_copy_n acts only
+  // while rst_n is low too, when nothing in clk_quarter reads the copy.
   wire toggle_synced;
+  wire clearing;
   reg  toggle_seen;
-  reg  republish;
 
   sfs_sync #(
     .WIDTH (1)
   ) u_toggle_sync (
     .clk   (clk_quarter),
-    .rst_n (rst_quarter_n),
+    .rst_n (rst_copy_n),
     .d     (publish_toggle),
     .q     (toggle_synced)
   );
 
-  // The copy after rst_n is not qualified by the toggle. ring_settings only
-  // moves on a load, and a load at that moment flips the toggle, which
-  // brings a second, clean copy a few cycles later.
-  always @(posedge clk_quarter or negedge rst_quarter_n) begin
-    if (!rst_quarter_n) begin
+  sfs_sync #(
+    .WIDTH (1)
+  ) u_clear_sync (
+    .clk   (clk_quarter),
+    .rst_n (rst_copy_n),
+    .d     (!ring_rst_n),
+    .q     (clearing)
+  );
+
+  always @(posedge clk_quarter or negedge rst_copy_n) begin
+    if (!rst_copy_n) begin
       toggle_seen <= 1'b0;
-      republish   <= 1'b1;
       settings    <= 292'd0;
     end else begin
       toggle_seen <= toggle_synced;
-      republish   <= 1'b0;
-      if (republish || (toggle_synced != toggle_seen)) begin
+      if (clearing || (toggle_synced != toggle_seen)) begin
         settings <= ring_settings;
       end
     end
