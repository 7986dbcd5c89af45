diff -ruN a/model/sfs_cases.py b/model/sfs_cases.py
--- a/model/sfs_cases.py
+++ b/model/sfs_cases.py
@@ -319,7 +319,7 @@
                              | int(following is not None) << 9 | (following or 0) << 16))
             elif not any(r.both and r.time == operation.time for r in self.resets):
                 rows.append((operation.time, 0, operation.time, OP_RING_RESET,
-                             operation.length | int(operation.chained) << 8))
+                             self.reset_length(operation) | int(operation.chained) << 8))
         for reset in self.resets:
             rows.append((reset.time, 0, reset.time, OP_FAST_RESET,
                          reset.phase | int(reset.both) << 2 | reset.length << 4))
@@ -333,6 +333,14 @@
                 raise ValueError(f"{self.name}: event at {order} too close to a marker after a reset")
         return [(time & 0xFFFFFFFF) << 96 | opcode << 92 | payload for _, _, time, opcode, payload in rows]
 
+    def reset_length(self, operation):
+        # A reset too long for [7:0] sets [9] and gives its length in [27:16]
+        if operation.length <= 0xFF:
+            return operation.length
+        if operation.length > 0xFFF:
+            raise ValueError(f"{self.name}: ring reset of {operation.length} cycles, the bench counts to 4,095")
+        return 1 << 9 | operation.length << 16
+
     def write(self, folder):
         folder = Path(folder, self.name)
         folder.mkdir(parents=True, exist_ok=True)
@@ -407,6 +415,17 @@
     return case.add_block(sffi_offset(case), frequency, int(case.rng.integers(0, 32)), amplitude=180, noise=0)
 
 
+def tone_block(case, frequency):
+    """A plain carrier with a little noise, whose differential products all point one way at its frequency."""
+    index = np.arange(model.SAMPLES)
+    rotation = np.exp(2j * np.pi * frequency * index / 65536 + 1j * case.rng.uniform(0, 2 * np.pi))
+    noise_part = 3 * (case.rng.normal(size=model.SAMPLES) + 1j * case.rng.normal(size=model.SAMPLES))
+    samples = 90 * rotation + noise_part
+    case.blocks.append((np.clip(np.round(samples.real), -128, 127).astype(np.int64),
+                        np.clip(np.round(samples.imag), -128, 127).astype(np.int64)))
+    return len(case.blocks) - 1
+
+
 def full_scale_block(case, phase):
     """Row 0 at full scale, with a small perpendicular part along row 16 that row 0 does not see."""
     settings = case.settings[0]
@@ -491,6 +510,16 @@
     for beam in (0xFB, 0xFB, 0x0D):
         case.hop(START + 43000, 2, beam)
     case.set_ready(0, 1)
+
+    # Carrier 3 cancels a dwell in bank 1 while it searches bank 0 on beam 0x5C. The dwell that restarts
+    # in bank 1 on the same beam must still wait for that search's update, so its window is centred on
+    # the carrier and hypothesis 4 wins. This section draws from a generator of its own.
+    case.rng = np.random.default_rng(112)
+    time = 120000
+    frequency = sector_frequency(case, 6)
+    case.intend(case.dwell(3, time, signal(case, frequency), 0x5C), hypothesis=6)
+    case.intend(case.dwell(3, time + 5000, noise(case), 0x5D), kind=1, beam=0x5D)
+    case.intend(case.dwell(3, time + 5300, signal(case, frequency + 60), 0x5C), hypothesis=4)
     return case
 
 
@@ -537,6 +566,28 @@
     case.dwell(3, START + 45192, noise(case), 72, lead=1000)
     case.dwell(3, START + 45256, signal(case, frequency - 400), 73, lead=1000)
     case.set_ready(0, 1)
+
+    # Two dwells of carrier 2 on one beam wait for their entries, which then come back to back. Carriers
+    # 0 and 1 take entries of their own in the same cycles, and their reads win the beam memory when the
+    # older dwell first asks, so the later dwell has its entry before the older one is read. The older
+    # one must still be read first, and the later one's read waits for its update. This section draws
+    # from a generator of its own.
+    case.rng = np.random.default_rng(113)
+    time = 130000
+    burst = time + 6000
+    older = case.dwell(2, time, signal(case, frequency + 150), None)
+    later = case.dwell(2, time + 3000, signal(case, frequency - 150), None)
+    case.hop(burst, 2, 0x3A)
+    case.hop(burst, 2, 0x3A)
+    case.intend(older, kind=0, beam=0x3A)
+    case.intend(later, kind=0, beam=0x3A)
+
+    # The two markers, 8 and 4 cycles ahead of the burst, were placed against the RTL so that one of the
+    # two reads meets the older dwell's first request at every phase of the clock divider. The records
+    # do not depend on it, but the race does, so these markers must move with any change of the
+    # partition's event timing or of the hop port.
+    case.dwell(0, burst - 8, noise(case), 0x0A)
+    case.dwell(1, burst - 4, noise(case), 0x1A)
     return case
 
 
@@ -628,9 +679,15 @@
 # Cycles in which reset_ring runs on the unloaded ring
 UNLOADED = 76000
 
+# A held ring reset starts 3,000 cycles before a search can end (34,300 after its marker) and lasts until
+# 1,000 cycles after the record can have left (35,850 after the marker), in clk_ring cycles
+HELD_RESET = 31300
+HELD_LENGTH = 770
+
 
 def reset_ring(taps):
-    """The ring unloaded, ring_rst_n alone, loads during searches and during the transfer, both resets together."""
+    """The ring unloaded, ring_rst_n alone, loads during searches and during the transfer, both resets together,
+    ring_rst_n held over loop updates and released just before a window read."""
     case = Case("reset_ring", taps, 16)
 
     # Before the first load every setting is zero, and a zero threshold turns hits off. Carrier 0 sends
@@ -715,12 +772,44 @@
     hits_off = case.vary_settings(main, lock_threshold=-32768, miss_limit=3)
     case.ring_load(time, hits_off)
     time += 3000
-    case.intend(case.dwell(0, time, signal(case, frequency[0]), 110), locked=1, freq=locked[0])
+    below_limit = case.dwell(0, time, signal(case, frequency[0]), 110)
+    case.intend(below_limit, locked=1, freq=locked[0])
+    locked[0] = below_limit
     case.intend(case.dwell(1, time + 1000, signal(case, frequency[1]), 152), locked=0, freq=0)
     for carrier in (2, 3):
-        marker = case.dwell(carrier, time + 9000 + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier)
-        case.intend(marker, locked=1)
+        locked[carrier] = case.dwell(carrier, time + 9000 + carrier * 1000, signal(case, frequency[carrier]),
+                                     110 + carrier)
+        case.intend(locked[carrier], locked=1)
     case.ring_load(time + 37000, main)
+
+    # ring_rst_n held over the loop updates of beams 112 and 113, then the main settings again. The peaks
+    # mix two references, but the zero threshold makes the update a miss, so each beam unlocks and keeps
+    # its frequency. Beam 112's reset comes after two loads since the last ring reset and beam 113's after
+    # one. Release 1.4 kept the loaded settings in clk_quarter through a reset after an odd number of
+    # loads, and there beam 113 hits and moves. This section draws from a generator of its own.
+    case.rng = np.random.default_rng(216)
+    time += 50000
+    for carrier in (2, 3):
+        marker = case.dwell(carrier, time, signal(case, frequency[carrier] + 600), 110 + carrier)
+        case.intend(marker, locked=0, freq=locked[carrier])
+        case.ring_reset(time + HELD_RESET, length=HELD_LENGTH)
+        case.ring_load(time + HELD_RESET + 1, main, chained=True)
+        time += 40000
+
+    # One load later, a ring reset long enough for the zero settings to be still at beam 110's window
+    # read, released a few cycles before the design reads it (29 cycles after the marker). The dwell is
+    # a plain carrier at the window's frequency (-8,976 since the beam's last hit), which the zero
+    # reference takes as one long run of equal chips. With window_step 0 every hypothesis searches that
+    # frequency and the first one wins. Release 1.4 cleared its copy only about 30 cycles after the
+    # release, so its window took a step of 3,000 and hypothesis 4 won.
+    marker = case.dwell(0, time, tone_block(case, -8976), 110)
+    case.intend(marker, hypothesis=0, locked=0, freq=locked[0])
+    case.ring_reset(time - 100, length=16)
+    case.ring_load(time + 37000, main)
+
+    # Every reset has ended and every load has come, so beam 110 locks again
+    time += 40000
+    case.intend(case.dwell(0, time, signal(case, frequency[0]), 110), locked=1)
     return case
 
 
diff -ruN a/model/sfs_system.py b/model/sfs_system.py
--- a/model/sfs_system.py
+++ b/model/sfs_system.py
@@ -512,9 +512,17 @@
         record.waited = dwell.waited
         if dwell.result is None:
             record.unknown_search = True
-            record.unknown_update = True
-            record.value = model.result_record(dwell.carrier, dwell.entry, _NO_RESULT, model.BeamState())
-            self.beams[dwell.entry] = None
+
+            # With hits off the update is a miss whatever the peaks, so only the search stays unknown
+            hits_off = model.signed16(settings.lock_threshold) <= 0
+            if state is not None and hits_off and self.settings_stable(dwell.peaks_time, self.now, UPDATE_FIELDS):
+                new_state, _ = model.loop_update(state, _NO_RESULT, 0, settings)
+                self.beams[dwell.entry] = new_state
+                record.value = model.result_record(dwell.carrier, dwell.entry, _NO_RESULT, new_state)
+            else:
+                record.unknown_update = True
+                record.value = model.result_record(dwell.carrier, dwell.entry, _NO_RESULT, model.BeamState())
+                self.beams[dwell.entry] = None
         else:
             record.no_replay = not dwell.result.sffi_valid
             if state is None or not self.settings_stable(dwell.peaks_time, self.now, UPDATE_FIELDS):
diff -ruN a/model/test_sfs_model.py b/model/test_sfs_model.py
--- a/model/test_sfs_model.py
+++ b/model/test_sfs_model.py
@@ -7,6 +7,7 @@
 import numpy as np
 
 import sfs_model as model
+import sfs_system as system
 
 
 def literal_sums(block_i, block_q, frequency, reference, taps):
@@ -168,6 +169,41 @@
     assert state == model.BeamState(500, 123, False, 2)
 
 
+def test_hits_off_update_without_search():
+    # Beam 9 of carrier 2 is locked when ring_rst_n falls 3,000 cycles before its search ends, so the
+    # peaks mix two references, but the update under zero settings is a miss all the same
+    loaded = model.Settings(tuple([1, 0] * 128), 2500, 3000, 2, 2)
+    fresh = model.Settings(tuple([0, 1] * 128), 2500, 3000, 2, 2)
+
+    def update(settings, state=model.BeamState(777, 300, True, 0)):
+        run = system.System(None, system.Draw("low"))
+        run.in_reset = False
+        run.settings = settings
+        run.beams = {9: state}
+        dwell = system.Dwell(5, 2, 10000, 0, 11100, entry=9, search_start=12000, peaks_time=46000)
+        run.now = 46600
+        run.update(dwell)
+        return run.records[-1], run.beams[9]
+
+    record, state = update([(0, model.Settings()), (1000, loaded), (43000, model.Settings())])
+    assert record.unknown_search and not record.unknown_update
+    assert state == model.BeamState(777, 300, False, 1), state
+    assert record.value >> 32 & 1 == 0 and record.value & 0xFFFF == 777, f"{record.value:016x}"
+
+    # A negative threshold turns hits off as well, and lock then ends by the miss rule
+    hits_off = model.Settings(lock_threshold=-1, miss_limit=3)
+    record, state = update([(0, model.Settings()), (1000, loaded), (43000, hits_off)])
+    assert not record.unknown_update and state == model.BeamState(777, 300, True, 1), state
+
+    # A positive threshold, an unknown beam or a threshold moved near the update leaves it unknown
+    for settings, before in (([(0, model.Settings()), (1000, loaded), (43000, fresh)], model.BeamState()),
+                             ([(0, model.Settings()), (1000, loaded), (43000, model.Settings())], None),
+                             ([(0, model.Settings()), (1000, loaded), (43000, model.Settings()),
+                               (46620, hits_off)], model.BeamState())):
+        record, state = update(settings, before)
+        assert record.unknown_search and record.unknown_update and state is None, (settings[-1][0], before)
+
+
 def test_shift_zero_while_locked():
     result = model.SearchResult([], model.Peak(4, 200, 3000, 0), 500, 0, 1100, True)
     settings = model.Settings(lock_threshold=2500, miss_limit=2, loop_shift=0)
