diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -14,8 +14,10 @@
 A case is only written when every run gives the same records for every carrier,
 so its expected results do not depend on the design's own timing. Fields that
 a ring load or reset makes unknown (a search that mixes two references) are
-masked. A dwell that a scenario sets to race a reset may end just before it or
-be lost, so its record is optional.
+masked. A load that leaves the reference and ``window_step`` as they were, as
+one of the threshold alone does, leaves the searches that it meets known. A
+dwell that a scenario sets to race a reset may end just before it or be lost,
+so its record is optional.
 
 ========================= ====================================================================
 case                      what it covers
@@ -36,8 +38,14 @@
                           near the end of four searches, a marker in the first cycle in which
                           a partition must store samples (the 28th after release), a ring load
                           during a longer reset
-reset_ring                ``ring_rst_n`` alone, loads during searches and while the settings
-                          cross into ``clk_quarter``, both resets together
+reset_ring                the unloaded ring, on which no dwell locks (two all-zero dwells on
+                          one beam and two of noise), ``ring_rst_n`` alone, loads during
+                          searches and while the settings cross into ``clk_quarter``, both
+                          resets together, ``ring_rst_n`` alone during searches with locked
+                          beams that unlock at their next dwell and keep their frequency, a
+                          threshold of -32,768 under which a locked beam keeps its lock below
+                          ``miss_limit``, and a load that changes only the threshold in the
+                          middle of two searches
 sffi                      noise-free SFFI rows 16, 0, 1 and 31, peaks at offsets 736 (SFFI
                           decoded), 737 and 768 (no SFFI) and 800 (outside the peak search)
 ring                      loads that carry a second block's settings through Firenzo, two
@@ -45,8 +53,11 @@
 directed                  two starts of superframe in one dwell, the later one at an odd offset
                           and slightly weaker, ``rst_n`` in the middle of passes 0 and 2 of a
                           search, searches without SFFI in either bank with the next dwell
-                          waiting, and ``ring_rst_n`` after two loads with no load after it, so
-                          that the next searches run on cleared settings
+                          waiting, ``ring_rst_n`` after two loads with no load after it, so
+                          that the next searches run on cleared settings and lock no beam, a
+                          threshold of 1 (an all-zero dwell misses, and with ``loop_shift`` 0 a
+                          locked beam takes the whole correction) and one of 32,767, which
+                          dwells at full scale miss
 overrun                   overruns that wait for their hop entries: two behind an empty
                           schedule, one with four dwells waiting (bit 51), one whose entry
                           arrives with it, overruns next to cancels, records of other dwells
