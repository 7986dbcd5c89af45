diff -ruN a/model/sfs_cases.py b/model/sfs_cases.py
--- a/model/sfs_cases.py
+++ b/model/sfs_cases.py
@@ -7,7 +7,7 @@
 import multiprocessing
 import sys
 import tempfile
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 from pathlib import Path
 
 import numpy as np
@@ -117,6 +117,11 @@
         self.settings.append(model.Settings(tuple(reference), lock_threshold, window_step, miss_limit, loop_shift))
         return len(self.settings) - 1
 
+    def vary_settings(self, index, **fields):
+        """Settings of the same reference and step, so that a load of them leaves searches intact."""
+        self.settings.append(replace(self.settings[index], **fields))
+        return len(self.settings) - 1
+
     # Sample blocks
     def add_block(self, offset, frequency, row=0, chip_seed=0, amplitude=70, noise=8, phase=None):
         index = np.arange(model.SAMPLES)
@@ -172,16 +177,27 @@
 
     def check_intents(self):
         positions = {"hypothesis": (51, 49), "offset": (48, 39), "sffi": (38, 38), "row": (37, 33), "locked": (32, 32),
-                     "kind": (63, 62), "beam": (59, 52), "no_entry": (51, 51)}
-        for ident, fields in self.intents:
+                     "kind": (63, 62), "beam": (59, 52), "no_entry": (51, 51), "peak": (31, 16), "freq": (15, 0)}
+
+        def record(ident):
             found = [e for e in self.expected if e[1] == ident]
             if not found:
                 raise ValueError(f"{self.name}: dwell {ident} has no record")
-            carrier, dwell, flags, mask, value = found[0]
+            return found[0]
+
+        for ident, fields in self.intents:
+            carrier, dwell, flags, mask, value = record(ident)
             for name, wanted in fields.items():
                 excluded = name.startswith("not_")
                 high, low = positions[name.removeprefix("not_")]
                 width = (1 << (high - low + 1)) - 1
+
+                # A marker stands for the field of that dwell's record, as for a frequency a miss keeps
+                if isinstance(wanted, Marker):
+                    earlier_mask, earlier_value = record(wanted.ident)[3:]
+                    if (earlier_mask >> low) & width != width:
+                        raise ValueError(f"{self.name}: dwell {wanted.ident} has no checked {name} for dwell {ident}")
+                    wanted = (earlier_value >> low) & width
                 if (mask >> low) & width != width or ((value >> low) & width == wanted) != (not excluded):
                     meant = f"not {wanted}" if excluded else wanted
                     raise ValueError(f"{self.name}: dwell {ident} {name} is {(value >> low) & width}, meant {meant}")
@@ -357,9 +373,9 @@
 STEP = 3000
 
 
-def begin(case, chip_seed=0):
+def begin(case, chip_seed=0, load=40):
     main = case.add_settings(chip_seed, lock_threshold=2500, window_step=STEP, miss_limit=2, loop_shift=2)
-    case.ring_load(40, main)
+    case.ring_load(load, main)
     return main
 
 
@@ -381,6 +397,16 @@
     return case.add_block(None, 0)
 
 
+def zero_block(case):
+    case.blocks.append((np.zeros(model.SAMPLES, dtype=np.int64), np.zeros(model.SAMPLES, dtype=np.int64)))
+    return len(case.blocks) - 1
+
+
+def strong_block(case, frequency):
+    """Samples at full scale with no noise, whose peaks come out about four times those of signal()."""
+    return case.add_block(sffi_offset(case), frequency, int(case.rng.integers(0, 32)), amplitude=180, noise=0)
+
+
 def full_scale_block(case, phase):
     """Row 0 at full scale, with a small perpendicular part along row 16 that row 0 does not see."""
     settings = case.settings[0]
@@ -599,13 +625,29 @@
     return case
 
 
+# Cycles in which reset_ring runs on the unloaded ring
+UNLOADED = 76000
+
+
 def reset_ring(taps):
-    """ring_rst_n alone, loads during searches and during the transfer, both resets together."""
+    """The ring unloaded, ring_rst_n alone, loads during searches and during the transfer, both resets together."""
     case = Case("reset_ring", taps, 16)
-    main = begin(case)
+
+    # Before the first load every setting is zero, and a zero threshold turns hits off. Carrier 0 sends
+    # two all-zero dwells on beam 7, whose best peak is a zero vector at an angle of 18,181, and carrier 1
+    # two of noise. They draw from a generator of their own, so that the later sections keep their stimulus.
+    released = case.rng
+    case.rng = np.random.default_rng(116)
+    for index in range(2):
+        zero = case.dwell(0, START + 2000 * index, zero_block(case), 7)
+        case.intend(zero, hypothesis=0, offset=0, peak=0, locked=0, freq=0)
+        case.intend(case.dwell(1, START + 500 + 2000 * index, noise(case), 0x17), locked=0, freq=0)
+    case.rng = released
+
+    main = begin(case, load=START + UNLOADED - 3000)
     second = case.add_settings(1, lock_threshold=-100, window_step=1800, miss_limit=3, loop_shift=1)
     frequency = [sector_frequency(case, s) for s in (0, 2, 4, 6)]
-    time = START
+    time = START + UNLOADED
     case.set_ready(0, 1)
 
     # Searches across a ring reset end normally, and records and entries survive it
@@ -651,8 +693,34 @@
     case.dwell(1, system.STORE_AFTER_RELEASE - 1, signal(case, frequency[1]), None, relative=reset)
     case.hop(time + 2400, 1, 110)
     time += 2500
+    locked = {}
     for carrier in (0, 2, 3):
-        case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier, lead=400)
+        locked[carrier] = case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier,
+                                     lead=400)
+
+    # ring_rst_n alone while carriers 0 and 1 search. miss_limit is then zero, so beams 112 and 113 must
+    # unlock at their next dwell and keep their frequency.
+    for carrier in (0, 1):
+        case.dwell(carrier, time + 30000 + carrier * 1000, signal(case, frequency[carrier]), 150 + carrier)
+    time += 40000
+    case.ring_reset(time)
+    for carrier in (2, 3):
+        marker = case.dwell(carrier, time + (carrier - 1) * 1000, signal(case, frequency[carrier]), 110 + carrier)
+        case.intend(marker, locked=0, freq=locked[carrier])
+
+    # Settings with the main reference and step and the lowest threshold give no hit, and beam 110 stays
+    # locked below miss_limit. The main settings are then loaded again in the middle of two searches,
+    # which must hit under them.
+    time += 3000 + SPACING
+    hits_off = case.vary_settings(main, lock_threshold=-32768, miss_limit=3)
+    case.ring_load(time, hits_off)
+    time += 3000
+    case.intend(case.dwell(0, time, signal(case, frequency[0]), 110), locked=1, freq=locked[0])
+    case.intend(case.dwell(1, time + 1000, signal(case, frequency[1]), 152), locked=0, freq=0)
+    for carrier in (2, 3):
+        marker = case.dwell(carrier, time + 9000 + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier)
+        case.intend(marker, locked=1)
+    case.ring_load(time + 37000, main)
     return case
 
 
@@ -762,7 +830,8 @@
 
 
 def directed(taps):
-    """A twin peak, rst_n in mid-search, searches without SFFI in both banks, ring_rst_n alone."""
+    """A twin peak, rst_n in mid-search, searches without SFFI in both banks, ring_rst_n alone, thresholds
+    of 1 and 32,767."""
     case = Case("directed", taps, 19)
     main = begin(case)
     case.set_ready(0, 1)
@@ -787,13 +856,16 @@
         base = reset + 3300 + SPACING + 8000
 
     # Searches without SFFI in either bank, each with the next dwell already waiting in the other
+    settled = {}
+    tone = {}
     for pair in range(2):
         for carrier in range(4):
             frequency = sector_frequency(case, 4)
             late = case.add_block(int(case.rng.integers(740, 766)), frequency, row=int(case.rng.integers(0, 32)))
             case.intend(case.dwell(carrier, base + carrier * 1000, late, 0x40 + 4 * pair + carrier), sffi=0)
-            case.dwell(carrier, base + 5000 + carrier * 1000, signal(case, frequency, replay=pair == 1),
-                       0x48 + 4 * pair + carrier)
+            block = signal(case, frequency, replay=pair == 1)
+            settled[carrier] = case.dwell(carrier, base + 5000 + carrier * 1000, block, 0x48 + 4 * pair + carrier)
+            tone[carrier] = frequency
         base += 2 * SPACING + 8000
 
     # ring_rst_n alone clears the settings that the next searches use. The second load of the same
@@ -803,6 +875,32 @@
     case.ring_reset(base)
     for carrier in range(4):
         case.dwell(carrier, base + 3000 + carrier * 1000, signal(case, sector_frequency(case, 4)), 0x34 + carrier)
+
+    # A threshold of 1 turns hits on again. An all-zero dwell, whose best peak I is 0, misses and leaves
+    # beam 0x4C locked below miss_limit. With loop_shift 0, beams 0x4D and 0x4F take the whole correction
+    # for a carrier 500 above their window, and beam 0x36, unlocked by the zero settings, locks again.
+    lowest = case.vary_settings(main, lock_threshold=1, loop_shift=0)
+    base += 43000
+    case.ring_load(base, lowest)
+    base += 3000
+    beams = {0: 0x4C, 1: 0x4D, 2: 0x36, 3: 0x4F}
+    tone[1] += 500
+    tone[3] += 500
+    hits = {0: case.dwell(0, base, zero_block(case), beams[0])}
+    case.intend(hits[0], peak=0, locked=1, freq=settled[0])
+    for carrier in (1, 2, 3):
+        hits[carrier] = case.dwell(carrier, base + carrier * 1000, signal(case, tone[carrier]), beams[carrier])
+        case.intend(hits[carrier], hypothesis=4, locked=1)
+
+    # A threshold of 32,767 lies above every peak that a search can give, so even dwells at full scale
+    # miss. Beam 0x4C, one miss short of miss_limit already, unlocks, and every beam keeps its frequency.
+    highest = case.vary_settings(main, lock_threshold=32767)
+    base += 38000
+    case.ring_load(base, highest)
+    base += 3000
+    for carrier, beam in beams.items():
+        marker = case.dwell(carrier, base + carrier * 1000, strong_block(case, tone[carrier]), beam)
+        case.intend(marker, locked=int(carrier != 0), freq=hits[carrier])
     return case
 
 
diff -ruN a/model/sfs_model.py b/model/sfs_model.py
--- a/model/sfs_model.py
+++ b/model/sfs_model.py
@@ -208,7 +208,9 @@
 
 
 def loop_update(state, result, window_freq, settings):
-    hit = result.best.value_i >= signed16(settings.lock_threshold)
+    # A threshold that is not positive turns hits off
+    threshold = signed16(settings.lock_threshold)
+    hit = threshold > 0 and result.best.value_i >= threshold
     if hit:
         correction = signed16(result.frequency_estimate - window_freq)
         shift = settings.loop_shift if state.locked else 0
diff -ruN a/model/sfs_system.py b/model/sfs_system.py
--- a/model/sfs_system.py
+++ b/model/sfs_system.py
@@ -13,6 +13,11 @@
 STORE_AFTER_RELEASE = 28
 SETTINGS_GUARD = 60
 
+# Settings that the window read, the search and the loop update take
+WINDOW_FIELDS = ("window_step",)
+SEARCH_FIELDS = ("reference",)
+UPDATE_FIELDS = ("lock_threshold", "miss_limit", "loop_shift")
+
 # Ranges of every latency that the specification leaves to the design, in clk_fast cycles.
 # Each case is run with all low, all high and random draws, and its expected results must
 # come out the same in every run.
@@ -227,8 +232,14 @@
                 current = settings
         return current
 
-    def settings_stable(self, start, end):
-        return not any(start - SETTINGS_GUARD <= time <= end + SETTINGS_GUARD for time, _ in self.settings[1:])
+    def settings_stable(self, start, end, fields):
+        """True when none of these fields changes near the interval, so that a load of the threshold alone
+        leaves a window or a search as it was."""
+        for (_, before), (time, after) in zip(self.settings, self.settings[1:]):
+            near = start - SETTINGS_GUARD <= time <= end + SETTINGS_GUARD
+            if near and any(getattr(before, name) != getattr(after, name) for name in fields):
+                return False
+        return True
 
     # Resets of the clk_fast domains
     def plan_resets(self):
@@ -433,7 +444,7 @@
         state = self.beams.get(dwell.entry, model.BeamState())
         dwell.window_freq = None if state is None else state.freq
         dwell.window_step = self.settings_at(self.now).window_step
-        dwell.step_stable = self.settings_stable(self.now, self.now)
+        dwell.step_stable = self.settings_stable(self.now, self.now, WINDOW_FIELDS)
         dwell.read_time = self.now
         self.at(self.now + self.draw("window"), self.window_taken, dwell)
 
@@ -472,7 +483,7 @@
         if dwell.lost:
             return
         dwell.peaks_time = self.now
-        stable = dwell.step_stable and self.settings_stable(dwell.search_start, self.now)
+        stable = dwell.step_stable and self.settings_stable(dwell.search_start, self.now, SEARCH_FIELDS)
         if dwell.window_freq is not None and stable:
             dwell.result = self.case.search(dwell.block, dwell.window_freq, dwell.window_step,
                                             self.settings_at(self.now).reference)
@@ -506,7 +517,7 @@
             self.beams[dwell.entry] = None
         else:
             record.no_replay = not dwell.result.sffi_valid
-            if state is None or not self.settings_stable(dwell.peaks_time, self.now):
+            if state is None or not self.settings_stable(dwell.peaks_time, self.now, UPDATE_FIELDS):
                 record.unknown_update = True
                 self.beams[dwell.entry] = None
                 record.value = model.result_record(dwell.carrier, dwell.entry, dwell.result, model.BeamState())
diff -ruN a/model/test_sfs_model.py b/model/test_sfs_model.py
--- a/model/test_sfs_model.py
+++ b/model/test_sfs_model.py
@@ -118,6 +118,63 @@
     assert state.misses == 15
 
 
+def test_zero_settings_lock_nothing():
+    # Ring unloaded, beam 7 of carrier 0, two dwells of I = Q = 0
+    zeros = np.zeros(model.SAMPLES, dtype=np.int64)
+    settings = model.Settings()
+    state = model.BeamState()
+    for _ in range(2):
+        result = model.search(zeros, zeros, state.freq, settings.window_step, settings.reference, 64)
+        assert result.best == model.Peak(0, 0, 0, 0) and result.angle == 0x4705
+        state, hit = model.loop_update(state, result, state.freq, settings)
+        record = model.result_record(0, 7, result, state)
+        assert record >> 62 == model.KIND_RESULT and record >> 32 & 1 == 0 and record & 0xFFFF == 0, f"{record:016x}"
+        assert not hit
+    assert state == model.BeamState(0, 0, False, 2)
+
+
+def test_threshold_table():
+    peaks = (0, 1, 32767, -1)
+    hits = {0: (False, False, False, False),
+            -1: (False, False, False, False),
+            1: (False, True, True, False),
+            32767: (False, False, True, False),
+            -32768: (False, False, False, False)}
+    for threshold, row in hits.items():
+        for stored in (threshold, threshold & 0xFFFF):
+            settings = model.Settings(lock_threshold=stored, miss_limit=2, loop_shift=3)
+            for peak_i, wanted in zip(peaks, row):
+                result = model.SearchResult([], model.Peak(5, 300, peak_i, 0), 1000, 0, 1400, True)
+                before = model.BeamState(1000, 40, True, 0)
+                state, hit = model.loop_update(before, result, 1000, settings)
+                assert hit == wanted, (threshold, peak_i)
+                if hit:
+                    assert state == model.BeamState(1000 + (400 >> 3), 300, True, 0), (threshold, peak_i, state)
+                else:
+                    assert state == model.BeamState(1000, 40, True, 1), (threshold, peak_i, state)
+
+
+def test_ring_reset_unlocks():
+    # ring_rst_n alone leaves miss_limit 0, so one miss ends lock and keeps the frequency and timing
+    strong = model.SearchResult([], model.Peak(4, 200, 9000, 0), 500, 0, 700, True)
+    state, hit = model.loop_update(model.BeamState(500, 123, True, 0), strong, 500, model.Settings())
+    assert not hit and state == model.BeamState(500, 123, False, 1), state
+
+    # A negative threshold turns hits off as well, and lock then ends by the miss rule
+    settings = model.Settings(lock_threshold=-100, miss_limit=2)
+    state, _ = model.loop_update(model.BeamState(500, 123, True, 0), strong, 500, settings)
+    assert state == model.BeamState(500, 123, True, 1)
+    state, _ = model.loop_update(state, strong, 500, settings)
+    assert state == model.BeamState(500, 123, False, 2)
+
+
+def test_shift_zero_while_locked():
+    result = model.SearchResult([], model.Peak(4, 200, 3000, 0), 500, 0, 1100, True)
+    settings = model.Settings(lock_threshold=2500, miss_limit=2, loop_shift=0)
+    state, hit = model.loop_update(model.BeamState(500, 0, True, 0), result, 500, settings)
+    assert hit and state == model.BeamState(1100, 200, True, 0)
+
+
 def test_settings_layout():
     settings = model.Settings(tuple([1] + [0] * 255), -2, 0xABC, 5, 9)
     bits = settings.bits()
