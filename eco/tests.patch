--- a/tests/cases/README.rst	2026-12-24 11:07:44.552458275 +0000
+++ b/tests/cases/README.rst	2026-12-24 15:13:40.112086103 +0000
@@ -47,6 +47,10 @@
                           search, searches without SFFI in either bank with the next dwell
                           waiting, and ``ring_rst_n`` after two loads with no load after it, so
                           that the next searches run on cleared settings
+overrun                   overruns that wait for their hop entries: two behind an empty
+                          schedule, one with four dwells waiting (bit 51), one whose entry
+                          arrives with it, overruns next to cancels, records of other dwells
+                          written while one waits, and ``rst_n`` while one waits
 ========================= ====================================================================
 
 Files
@@ -73,8 +77,8 @@
 ============= ==== ===================================================================
 marker        1    [91:90] carrier, [89] cycle counts from the release of reset [88:84],
                    [83:68] block, [67:56] samples sent, [55:48] gap probability out of
-                   256, [47:44] gap length mask, [43:28] gap seed, [27] the marker starts
-                   a dwell, [26:11] dwell number
+                   256, [47:44] gap length mask, [43:28] gap seed, [27] the marker takes
+                   a hop entry (a dwell, or an overrun with a place), [26:11] dwell number
 stray samples 2    [91:90] carrier, [67:56] valid samples sent without a marker
 hop entry     3    [15:0] ``hop_data``, offered from this cycle in file order
 report ready  4    [1:0] 0 low, 1 high, 2 random, [2] expect a drop after at least 256
