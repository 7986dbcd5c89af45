diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,9 +15,10 @@
 so its expected results do not depend on the design's own timing. Fields that
 a ring load or reset makes unknown (a search that mixes two references) are
 masked. A load that leaves the reference and ``window_step`` as they were, as
-one of the threshold alone does, leaves the searches that it meets known. A
-dwell that a scenario sets to race a reset may end just before it or be lost,
-so its record is optional.
+one of the threshold alone does, leaves the searches that it meets known. An
+update under a threshold of 0 or below is a miss whatever the peaks, so it
+stays checked when its search is masked. A dwell that a scenario sets to race
+a reset may end just before it or be lost, so its record is optional.
 
 ========================= ====================================================================
 case                      what it covers
@@ -44,8 +45,13 @@
                           resets together, ``ring_rst_n`` alone during searches with locked
                           beams that unlock at their next dwell and keep their frequency, a
                           threshold of -32,768 under which a locked beam keeps its lock below
-                          ``miss_limit``, and a load that changes only the threshold in the
-                          middle of two searches
+                          ``miss_limit``, a load that changes only the threshold in the
+                          middle of two searches, ``ring_rst_n`` held over the loop updates
+                          of two locked beams, after two loads and after one since the last
+                          ring reset, so that each unlocks and keeps its frequency, a ring
+                          reset released a few cycles before a window read, whose window
+                          then takes a ``window_step`` of 0, and a lock once the ring has
+                          been loaded again
 sffi                      noise-free SFFI rows 16, 0, 1 and 31, peaks at offsets 736 (SFFI
                           decoded), 737 and 768 (no SFFI) and 800 (outside the peak search)
 ring                      loads that carry a second block's settings through Firenzo, two
@@ -105,7 +111,8 @@
 ring load     5    [7:0] settings, shifted in after the ring operation before it, [8] start
                    right after that operation, [9] send the next block's settings
                    [23:16] first
-ring reset    6    [7:0] ``clk_ring`` cycles low, [8] as for a load
+ring reset    6    [7:0] ``clk_ring`` cycles low, [8] as for a load, [9] the cycles low
+                   are in [27:16] instead, for a reset longer than 255 cycles
 fast reset    7    [1:0] ``clk_fast`` cycles after a ``clk_quarter`` edge, [2] with
                    ``ring_rst_n``, [11:4] cycles low
 end           15   final checks
