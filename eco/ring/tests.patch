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
@@ -27,11 +28,13 @@
                           loss of lock, beams 0 and 1, 2, 4 ... 128 so that every beam address
                           bit matters, the ``search_cycles`` figure and the power activity
 shared                    one beam on two carriers, a read held behind a pending update of
-                          the same carrier, a read released by a cancel
+                          the same carrier, a read released by a cancel, a read held behind
+                          a search in bank 0 after a cancel in bank 1
 overlap                   a dwell filling during a search, overrun, cancels, late and full hop
                           schedules, both banks full with the older dwell in either bank,
                           markers at the 64-cycle minimum, slow and long dwells, stray
-                          samples before the first marker
+                          samples before the first marker, two late dwells on one beam whose
+                          entries both arrive before the older one is read
 reports                   report memory overflow, the dropped count, the drain rate, random
                           ``report_ready`` stalls, SFFI symbols at full scale
 reset_fast                ``rst_n`` alone in mid-traffic at each phase of ``clk_quarter`` and
@@ -44,8 +47,13 @@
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
@@ -105,7 +113,8 @@
 ring load     5    [7:0] settings, shifted in after the ring operation before it, [8] start
                    right after that operation, [9] send the next block's settings
                    [23:16] first
-ring reset    6    [7:0] ``clk_ring`` cycles low, [8] as for a load
+ring reset    6    [7:0] ``clk_ring`` cycles low, [8] as for a load, [9] the cycles low
+                   are in [27:16] instead, for a reset longer than 255 cycles
 fast reset    7    [1:0] ``clk_fast`` cycles after a ``clk_quarter`` edge, [2] with
                    ``ring_rst_n``, [11:4] cycles low
 end           15   final checks
