diff -ruN a/designs/firenzo_sfs.json b/designs/firenzo_sfs.json
--- a/designs/firenzo_sfs.json
+++ b/designs/firenzo_sfs.json
@@ -82,7 +82,10 @@
    "+test=reset_ring",
    "+test=sffi",
    "+test=ring",
-   "+test=directed"
+   "+test=directed",
+   "+test=overrun",
+   "+test=engine_wait",
+   "+test=entry_rule_break"
   ]
  },
  "spec": "doc/interface.rst",
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,18 @@
                           search, searches without SFFI in either bank with the next dwell
                           waiting, and ``ring_rst_n`` after two loads with no load after it, so
                           that the next searches run on cleared settings
+overrun                   overruns that wait for their hop entries: two behind an empty
+                          schedule, one with four dwells waiting (bit 51), one whose entry
+                          arrives with it, overruns next to cancels, records of other dwells
+                          written while one waits, and ``rst_n`` while one waits
+engine_wait               cancels at the closest marker spacing while the loop updates of other
+                          carriers hold the record engine, first on carrier 0 and then on every
+                          carrier, with the first four entries of each burst held back to the
+                          limit of the entry rule and then sent back to back
+entry_rule_break          an overrun that finds four dwells of its carrier waiting, against the
+                          entry rule: its bit 51 record with beam 0, the schedule one entry
+                          behind until ``rst_n`` while another carrier keeps its own, and
+                          normal traffic after ``rst_n``
 ========================= ====================================================================
 
 Files
@@ -73,8 +85,8 @@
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
