diff -ruN a/rtl/sfs_loop.v b/rtl/sfs_loop.v
--- a/rtl/sfs_loop.v
+++ b/rtl/sfs_loop.v
@@ -331,7 +331,9 @@
   wire        update_row_ok   = sffi_row_valid[engine_carrier];
   wire [4:0]  update_row      = update_row_ok ? sffi_row[5*engine_carrier +: 5] : 5'd0;
 
-  wire        hit        = $signed(update_best_i) >= $signed(lock_threshold);
+  // A threshold that is not positive turns hits off, so that zero settings lock no beam
+  wire        hits_on    = $signed(lock_threshold) > 16'sd0;
+  wire        hit        = hits_on && ($signed(update_best_i) >= $signed(lock_threshold));
   wire [15:0] correction = estimate[16*engine_carrier +: 16] - done_freq[16*engine_carrier +: 16];
   wire [3:0]  shift      = state_locked ? loop_shift : 4'd0;
   wire [15:0] step       = $signed(correction) >>> shift;
