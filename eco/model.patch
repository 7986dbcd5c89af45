diff -ruN a/model/sfs_cases.py b/model/sfs_cases.py
--- a/model/sfs_cases.py
+++ b/model/sfs_cases.py
@@ -172,7 +172,7 @@
 
     def check_intents(self):
         positions = {"hypothesis": (51, 49), "offset": (48, 39), "sffi": (38, 38), "row": (37, 33), "locked": (32, 32),
-                     "kind": (63, 62)}
+                     "kind": (63, 62), "beam": (59, 52), "no_entry": (51, 51)}
         for ident, fields in self.intents:
             found = [e for e in self.expected if e[1] == ident]
             if not found:
@@ -277,7 +277,7 @@
     def events(self):
         rows = []
         for marker in self.markers:
-            takes = self.marker_outcome.get(marker.ident) == "dwell"
+            takes = self.marker_outcome.get(marker.ident) in ("dwell", "overrun")
             payload = (marker.carrier << 90 | int(marker.relative is not None) << 89
                        | (marker.relative or 0) << 84 | marker.block << 68 | marker.count << 56
                        | marker.gap_probability << 48 | marker.gap_mask << 44 | marker.seed << 28
@@ -474,10 +474,11 @@
     begin(case)
     frequency = sector_frequency(case, 3)
 
-    # Second dwell waits for the search, third finds no free bank
+    # Second dwell waits for the search, third finds no free bank and takes the entry sent after it
     case.dwell(0, START, signal(case, frequency), 60)
     case.dwell(0, START + 5000, signal(case, frequency + 300), 61)
     case.dwell(0, START + 10000, signal(case, frequency), None)
+    case.hop(START + 10500, 0, 76, junk=0x2A)
 
     # Both banks full before their entries arrive: the older is searched first
     case.dwell(1, START, signal(case, frequency, chip_seed=0), None)
@@ -805,7 +806,160 @@
     return case
 
 
-SCENARIOS = [workload, shared, overlap, reports, reset_fast, reset_ring, sffi, ring, directed]
+def overrun(taps):
+    """Overruns that wait for their hop entries, next to cancels and other records, and rst_n while one waits."""
+    case = Case("overrun", taps, 20)
+    begin(case)
+    case.set_ready(0, 1)
+    frequency = [sector_frequency(case, s) for s in (2, 5, 3, 6)]
+
+    # rst_n while an overrun waits behind two dwells with an empty schedule. All three are lost, so
+    # carrier 3's first dwell after the release must take the first entry sent after it.
+    case.dwell(3, START, noise(case), None)
+    case.dwell(3, START + 1500, noise(case), None)
+    case.dwell(3, START + 3000, noise(case), None)
+    case.fast_reset(START + 4500)
+
+    # Carrier 0: two overruns while the schedule is empty, then one that meets its own entry. A fifth
+    # marker before the first entry would break the processor's entry rule, so bit 51 is not reached.
+    time = 12000
+    case.dwell(0, time, signal(case, frequency[0]), None)
+    case.dwell(0, time + 2000, noise(case), None)
+    first = case.dwell(0, time + 4000, noise(case), None)
+    second = case.dwell(0, time + 4500, noise(case), None)
+    for beam in (0x11, 0x12, 0x13, 0x14):
+        case.hop(time + 8000, 0, beam)
+    case.intend(first, kind=2, beam=0x13, no_entry=0)
+    case.intend(second, kind=2, beam=0x14, no_entry=0)
+    meeting = case.dwell(0, time + 20000, noise(case), None)
+    case.hop(time + 20010, 0, 0x15)
+    case.intend(meeting, kind=2, beam=0x15)
+
+    # Carrier 1: an overrun waits while the search before it ends, then a dwell that starts in the
+    # freed bank is cancelled behind it, and both end when their entries arrive
+    case.dwell(1, time, signal(case, frequency[1]), 0x21)
+    case.dwell(1, time + 2000, noise(case), 0x22)
+    waiting = case.dwell(1, time + 4000, noise(case), None)
+    cancelled = case.dwell(1, time + 37000, noise(case), None)
+    case.dwell(1, time + 37300, signal(case, frequency[1]), None)
+    case.intend(waiting, kind=2, beam=0x23)
+    case.intend(cancelled, kind=1, beam=0x24)
+
+    # Carrier 2: a cancel, the dwell that cut it short and an overrun wait together
+    case.dwell(2, time + 500, signal(case, frequency[2]), 0x31)
+    case.intend(case.dwell(2, time + 2000, noise(case), None), kind=1, beam=0x32)
+    case.dwell(2, time + 2300, noise(case), None)
+    case.intend(case.dwell(2, time + 4500, noise(case), None), kind=2, beam=0x34)
+    for beam in (0x32, 0x33, 0x34):
+        case.hop(time + 6000, 2, beam)
+
+    # Carrier 3: an overrun waits while every carrier writes records, and its entry comes between
+    # carrier 1's entries
+    case.dwell(3, time + 1000, signal(case, frequency[3]), 0x41)
+    case.dwell(3, time + 3000, noise(case), 0x42)
+    case.intend(case.dwell(3, time + 5500, noise(case), None), kind=2, beam=0x43)
+    for carrier, beam in ((1, 0x23), (3, 0x43), (1, 0x24), (1, 0x25)):
+        case.hop(time + 39000, carrier, beam)
+    return case
+
+
+
+# The loop registers the last SFFI transfer of a search without replay this many clk_fast cycles
+# after a marker whose samples come without gaps. The bursts of engine_wait are placed against it,
+# so they must move with any change of the partition's timing.
+SEARCH_END = 34421
+
+
+def churn(case, carrier, end, block, beams, count=8, delay=0):
+    """Markers at the closest spacing into one bank, each cancelling the dwell that fills it. The
+    entries of the first four are held back and sent back to back, just after other carriers' last
+    SFFI transfers at cycle end and as late as the entry rule allows, and the later ones come with
+    their markers."""
+    burst = end + 8 + delay
+    first = burst + 16 - 4 * 64
+    for index in range(count):
+        time = first + index * 64
+        case.dwell(carrier, time, block, None, fast=False)
+        if index >= 4:
+            case.hop(time, carrier, beams + index)
+    for index in range(4):
+        case.hop(burst, carrier, beams + index)
+
+
+def engine_wait(taps):
+    """Cancels at the closest marker spacing while other carriers' loop updates hold the record engine."""
+    case = Case("engine_wait", taps, 21)
+    begin(case)
+    case.set_ready(0, 1)
+    quiet = noise(case)
+    frequency = [sector_frequency(case, s) for s in (2, 5, 3, 6)]
+
+    # A carrier's kind 0 record can be ordered anywhere in a window of hundreds of cycles around its
+    # search's end, so a carrier churns only well away from its own search ends. Its own search ends
+    # 1,400 cycles before the three others, and a second dwell is searched while it churns.
+    def searches(time, beam, late):
+        case.dwell(0, time, signal(case, frequency[0], replay=False), beam, fast=False)
+        case.dwell(0, time + 2000, signal(case, frequency[0]), beam + 1, fast=False)
+        for carrier in (1, 2, 3):
+            case.dwell(carrier, time + late, signal(case, frequency[carrier], replay=False), beam + 2 * carrier,
+                       fast=False)
+
+    # Carrier 0 churns while the updates of carriers 1 to 3, ended in one cycle, hold the engine
+    searches(START, 0x10, 1400)
+    churn(case, 0, START + 1400 + SEARCH_END, quiet, 0x80)
+
+    # Every carrier: 1 to 3 churn behind carrier 0's update, with their bursts 20 cycles apart on
+    # the hop port, then carrier 0 again behind theirs
+    time = 106000
+    searches(time, 0x30, 1400)
+    for carrier in (1, 2, 3):
+        churn(case, carrier, time + SEARCH_END, quiet, 0x90 + 16 * carrier, delay=20 * (carrier - 1))
+    churn(case, 0, time + 1400 + SEARCH_END, quiet, 0x90)
+    return case
+
+
+def entry_rule_break(taps):
+    """An overrun with four dwells of its carrier waiting, the schedule one entry behind, then rst_n."""
+    case = Case("entry_rule_break", taps, 22)
+    begin(case)
+    case.set_ready(0, 1)
+    quiet = noise(case)
+    frequency = [sector_frequency(case, s) for s in (3, 6)]
+
+    # Carrier 0 gets no entry for five markers, so the fifth overrun finds every place taken. Its
+    # record comes at once with bit 51 and beam 0, and the entry sent for it goes to the next dwell.
+    time = START
+    first = case.dwell(0, time, signal(case, frequency[0]), None)
+    second = case.dwell(0, time + 1200, signal(case, frequency[0] + 200), None)
+    waiting = [case.dwell(0, time + 2400 + 64 * index, quiet, None) for index in range(2)]
+    broken = case.dwell(0, time + 2528, quiet, None)
+    case.intend(broken, kind=2, beam=0, no_entry=1)
+    for beam in (0x51, 0x52, 0x53, 0x54, 0x55):
+        case.hop(time + 4000, 0, beam)
+    case.intend(first, kind=0, beam=0x51)
+    case.intend(second, kind=0, beam=0x52)
+    case.intend(waiting[0], kind=2, beam=0x53, no_entry=0)
+    case.intend(waiting[1], kind=2, beam=0x54, no_entry=0)
+    behind = case.dwell(0, time + 40000, signal(case, frequency[0]), None)
+    case.intend(behind, kind=0, beam=0x55)
+
+    # Carrier 1 keeps its own schedule throughout
+    for index in range(3):
+        case.intend(case.dwell(1, time + 1000 + index * SPACING, signal(case, frequency[1]), 0x60 + index),
+                    kind=0, beam=0x60 + index)
+
+    # rst_n, then both carriers in step with their schedules again
+    reset = time + 3 * SPACING + 8000
+    case.fast_reset(reset)
+    for carrier in (0, 1):
+        marker = case.dwell(carrier, reset + 4000 + carrier * 1000, signal(case, frequency[carrier]),
+                            0x70 + carrier, lead=1000)
+        case.intend(marker, kind=0, beam=0x70 + carrier)
+    case.intend(case.dwell(0, reset + 4000 + SPACING, signal(case, frequency[0]), 0x72), kind=0, beam=0x72)
+    return case
+
+SCENARIOS = [workload, shared, overlap, reports, reset_fast, reset_ring, sffi, ring, directed, overrun, engine_wait,
+             entry_rule_break]
 
 
 def build(arguments):
diff -ruN a/model/sfs_model.py b/model/sfs_model.py
--- a/model/sfs_model.py
+++ b/model/sfs_model.py
@@ -236,8 +236,8 @@
     return KIND_CANCELLED << 62 | (carrier & 3) << 60 | (beam & 0xFF) << 52
 
 
-def overrun_record(carrier):
-    return KIND_OVERRUN << 62 | (carrier & 3) << 60
+def overrun_record(carrier, beam, no_entry=False):
+    return KIND_OVERRUN << 62 | (carrier & 3) << 60 | (beam & 0xFF) << 52 | int(no_entry) << 51
 
 
 def dropped_record(count):
diff -ruN a/model/sfs_system.py b/model/sfs_system.py
--- a/model/sfs_system.py
+++ b/model/sfs_system.py
@@ -8,6 +8,7 @@
 import sfs_model as model
 
 SCHEDULE_DEPTH = 4
+WAIT_DEPTH = 4
 REPORT_DEPTH = 256
 STORE_AFTER_RELEASE = 28
 SETTINGS_GUARD = 60
@@ -25,8 +26,9 @@
     "search": (33280, 33950),
     "replay": (128, 420),
     "no_replay": (1, 60),
-    "update": (8, 320),
+    "ready": (136, 300),
     "cancel": (2, 80),
+    "take_end": (1, 16),
     "overrun": (3, 120),
     "hop": (1, 12),
     "clear": (260, 2200),
@@ -105,6 +107,8 @@
     peaks_time: int = 0
     result: object = None
     waited: bool = False
+    overrun: bool = False
+    no_entry: bool = False
 
 
 @dataclass
@@ -311,9 +315,10 @@
                 dwell.bank = free[0]
         else:
             self.marker_outcome[marker.ident] = "overrun"
-            record = Record(marker.carrier, model.KIND_OVERRUN, marker.ident, model.overrun_record(marker.carrier))
-            self.at(self.ordered(marker.carrier, start + self.draw("overrun")), self.write_overrun, record,
-                    self.reset_epoch)
+            dwell.overrun = True
+            self.dwell_by_id[marker.ident] = dwell
+            partition.dwells.append(dwell)
+            self.at(start + self.draw("start") + 4, self.top_overrun, dwell)
             return
         self.marker_outcome[marker.ident] = "dwell"
         self.dwell_by_id[marker.ident] = dwell
@@ -335,7 +340,24 @@
         if dwell.lost:
             return
         dwell.announced = True
-        self.partitions[dwell.carrier].entry_wait.append(dwell)
+        partition = self.partitions[dwell.carrier]
+
+        # With every place taken the dwell is never given an entry and holds its bank until rst_n
+        if len(partition.entry_wait) >= WAIT_DEPTH:
+            return
+        partition.entry_wait.append(dwell)
+        self.try_take(dwell.carrier)
+
+    def top_overrun(self, dwell):
+        if dwell.lost:
+            return
+        partition = self.partitions[dwell.carrier]
+        if len(partition.entry_wait) >= WAIT_DEPTH:
+            dwell.no_entry = True
+            self.marker_outcome[dwell.ident] = "no_entry"
+            self.at(self.ordered(dwell.carrier, self.now + self.draw("overrun")), self.write_overrun, dwell)
+            return
+        partition.entry_wait.append(dwell)
         self.try_take(dwell.carrier)
 
     def top_cancel(self, dwell):
@@ -363,8 +385,10 @@
         while partition.entry_wait and partition.schedule:
             dwell = partition.entry_wait.pop(0)
             dwell.entry = partition.schedule.popleft()
-            if dwell.cancel_seen:
-                self.at(self.ordered(carrier, self.now + self.draw("cancel")), self.write_cancel, dwell)
+            if dwell.overrun:
+                self.at(self.ordered(carrier, self.now + self.draw("take_end")), self.write_overrun, dwell)
+            elif dwell.cancel_seen:
+                self.at(self.ordered(carrier, self.now + self.draw("take_end")), self.write_cancel, dwell)
             else:
                 self.at(self.now + self.draw("take"), self.entry_taken, dwell)
             if self.hop_waiting:
@@ -380,7 +404,8 @@
 
     def held(self, dwell):
         for other in self.partitions[dwell.carrier].dwells:
-            if other.ident < dwell.ident and other.entry == dwell.entry and not other.written and not other.lost:
+            if (other.ident < dwell.ident and other.entry == dwell.entry and not other.written and not other.lost
+                    and not other.overrun):
                 return True
         return False
 
@@ -463,7 +488,9 @@
         partition = self.partitions[dwell.carrier]
         partition.banks[dwell.bank] = None
         self.try_start(dwell.carrier)
-        self.at(self.ordered(dwell.carrier, self.now + self.draw("update")), self.update, dwell)
+        # The dwell counts as ended for the order of its carrier's records once its SFFI row and
+        # frequency estimate are in, and its record is written then
+        self.at(self.ordered(dwell.carrier, self.now + self.draw("ready")), self.update, dwell)
 
     def update(self, dwell):
         if dwell.lost:
@@ -498,9 +525,14 @@
         partition.last_write = max(time, partition.last_write + 1)
         return partition.last_write
 
-    def write_overrun(self, record, epoch):
-        if epoch == self.reset_epoch:
-            self.write(record)
+    def write_overrun(self, dwell):
+        if dwell.lost:
+            return
+        beam = 0 if dwell.no_entry else dwell.entry
+        record = Record(dwell.carrier, model.KIND_OVERRUN, dwell.ident,
+                        model.overrun_record(dwell.carrier, beam, dwell.no_entry))
+        dwell.written = True
+        self.write(record)
 
     def write(self, record):
         record.written = self.now
diff -ruN a/model/test_sfs_model.py b/model/test_sfs_model.py
--- a/model/test_sfs_model.py
+++ b/model/test_sfs_model.py
@@ -128,6 +128,12 @@
     assert bits < 1 << model.SETTINGS_BITS
 
 
+def test_record_layouts():
+    assert model.cancelled_record(2, 0xA5) == 1 << 62 | 2 << 60 | 0xA5 << 52
+    assert model.overrun_record(3, 0x5A) == 2 << 62 | 3 << 60 | 0x5A << 52
+    assert model.overrun_record(1, 0, no_entry=True) == 2 << 62 | 1 << 60 | 1 << 51
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     failed = 0
