"""Event-level behaviour of the partitions and the top, at the ports, for planning bench cases."""

import heapq
import random
from collections import deque
from dataclasses import dataclass, field

import sfs_model as model

SCHEDULE_DEPTH = 4
REPORT_DEPTH = 256
STORE_AFTER_RELEASE = 28
SETTINGS_GUARD = 60

# Ranges of every latency that the specification leaves to the design, in clk_fast cycles.
# Each case is run with all low, all high and random draws, and its expected results must
# come out the same in every run.
LATENCY = {
    "start": (3, 40),
    "fill": (1, 12),
    "take": (1, 24),
    "read": (4, 80),
    "window": (2, 40),
    "search_start": (1, 40),
    "search": (33280, 33950),
    "replay": (128, 420),
    "no_replay": (1, 60),
    "update": (8, 320),
    "cancel": (2, 80),
    "overrun": (3, 120),
    "hop": (1, 12),
    "clear": (260, 2200),
    "drain": (4, 16),
    "drain_random": (4, 320),
    "settings": (1, 40),
    "ring_start": (0, 8),
    "reset_align": (0, 3),
}

RING_EDGE = 40.0 / 5.556
RING_SHIFT = 292 * RING_EDGE


class Ambiguous(Exception):
    pass


def lfsr_step(state):
    return (state >> 1) ^ (0xB400 if state & 1 else 0)


def sample_ticks(start, count, gap_probability, gap_mask, seed):
    """Tick at which the bench drives each sample of a dwell stream."""
    state = seed
    tick = start
    ticks = []
    for index in range(count):
        ticks.append(tick)
        tick += 1
        if index + 1 < count:
            state = lfsr_step(state)
            if (state & 0xFF) < gap_probability:
                tick += 1 + ((state >> 8) & gap_mask)
    return ticks


class Draw:
    def __init__(self, mode, seed=0):
        self.mode = mode
        self.random = random.Random(seed)

    def __call__(self, name):
        low, high = LATENCY[name]
        if self.mode == "low":
            return low
        if self.mode == "high":
            return high
        return self.random.randint(low, high)


@dataclass
class Dwell:
    ident: int
    carrier: int
    marker: int
    block: int
    fill_end: object
    bank: int = 0
    entry: object = None
    filled: bool = False
    busy: bool = False
    cancelled: bool = False
    cancel_seen: bool = False
    lost: bool = False
    written: bool = False
    read_pending: bool = False
    announced: bool = False
    window_done: bool = False
    windowed: bool = False
    window_freq: object = None
    window_step: int = 0
    step_stable: bool = True
    read_time: int = 0
    search_start: int = 0
    peaks_time: int = 0
    result: object = None
    waited: bool = False


@dataclass
class Record:
    carrier: int
    kind: int
    dwell: int
    value: int = 0
    unknown_search: bool = False
    unknown_update: bool = False
    written: int = 0
    lost: bool = False
    dropped: bool = False
    delivered: object = None
    no_replay: bool = False
    waited: bool = False


@dataclass
class Partition:
    banks: list = field(default_factory=lambda: [None, None])
    last_bank: int = 1
    schedule: deque = field(default_factory=deque)
    entry_wait: list = field(default_factory=list)
    window_queue: list = field(default_factory=list)
    dwells: list = field(default_factory=list)
    last_write: int = 0


class System:
    def __init__(self, case, draw, capacity=REPORT_DEPTH):
        self.case = case
        self.draw = draw
        self.capacity = capacity
        self.queue = []
        self.sequence = 0
        self.now = 0
        self.partitions = [Partition() for _ in range(4)]
        self.beams = {}
        self.in_reset = True
        self.accept_from = 0
        self.clear_done = False
        self.reset_epoch = 0
        self.records = []
        self.fifo = deque()
        self.dropped = 0
        self.ready = True
        self.ready_random = False
        self.draining = False
        self.hop_head = 0
        self.hop_waiting = False
        self.hop_last = -100
        self.settings = [(0, model.Settings())]
        self.marker_outcome = {}
        self.dwell_by_id = {}

    # Scheduling
    def at(self, time, action, *arguments):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, action, arguments))

    def run(self):
        self.plan_settings()
        releases = self.plan_resets()
        self.starts = {}
        for marker in self.case.markers:
            start = marker.time if marker.relative is None else releases[marker.relative] + marker.time
            self.starts[marker.ident] = start
            self.at(start, self.marker, marker, start)
        for time, level in self.case.ready:
            self.at(time, self.set_ready, level)
        self.hop_pending = None
        self.hop_schedule(0)
        while self.queue:
            time, _, action, arguments = heapq.heappop(self.queue)
            self.now = time
            action(*arguments)
        return self

    # Settings in the quarter domain
    def plan_settings(self):
        timed = []
        previous_end = 0
        for operation in self.case.ring:
            start = max(previous_end, operation.time + self.draw("ring_start"))
            if operation.chained:
                start = previous_end
            if operation.kind == "reset":
                previous_end = start + (operation.length + 2) * RING_EDGE
            else:
                previous_end = start + self.shift_length(operation) + RING_EDGE
            timed.append((operation, start))
        resets = [start for operation, start in timed if operation.kind == "reset"]
        changes = [(0, model.Settings())]
        for operation, start in timed:
            if operation.kind == "reset":
                changes.append((int(start) + self.draw("settings"), model.Settings()))
                continue
            load_edge = start + self.shift_length(operation)
            effective = int(load_edge) + self.draw("settings")
            # A reset during the shift or the transfer into clk_quarter leaves zero settings
            if any(start <= reset <= effective for reset in resets):
                continue
            changes.append((effective, self.case.settings[operation.settings]))
        self.settings = sorted(changes, key=lambda change: change[0])

    @staticmethod
    def shift_length(operation):
        # A load for the next block as well shifts its 292 bits through Firenzo first
        return RING_SHIFT * (1 if operation.following is None else 2)

    def settings_at(self, time):
        current = self.settings[0][1]
        for change_time, settings in self.settings:
            if change_time <= time:
                current = settings
        return current

    def settings_stable(self, start, end):
        return not any(start - SETTINGS_GUARD <= time <= end + SETTINGS_GUARD for time, _ in self.settings[1:])

    # Resets of the clk_fast domains
    def plan_resets(self):
        self.at(0, self.reset_assert)
        self.at(16, self.reset_release, 16)
        releases = []
        for reset in self.case.resets:
            assert_time = reset.time + self.draw("reset_align") + reset.phase
            self.at(assert_time, self.reset_assert)
            self.at(assert_time + reset.length, self.reset_release, assert_time + reset.length)
            releases.append(assert_time + reset.length)
        return releases

    def next_marker_time(self, marker, start):
        later = [self.starts[m.ident] for m in self.case.markers
                 if m.carrier == marker.carrier and self.starts[m.ident] > start]
        return min(later) if later else None

    def reset_assert(self):
        self.in_reset = True
        self.clear_done = False
        self.reset_epoch += 1
        for partition in self.partitions:
            for dwell in partition.dwells:
                if not dwell.written:
                    dwell.lost = True
            partition.banks = [None, None]
            partition.last_bank = 1
            partition.schedule.clear()
            partition.entry_wait = []
            partition.window_queue = []
            partition.dwells = []
            partition.last_write = 0
        for record in self.fifo:
            record.lost = True
        self.fifo.clear()
        self.dropped = 0
        self.draining = False
        self.beams = {}

    def reset_release(self, release):
        self.in_reset = False
        self.accept_from = release + STORE_AFTER_RELEASE - 1
        self.at(release + self.draw("clear"), self.cleared, self.reset_epoch)

    def cleared(self, epoch):
        if epoch != self.reset_epoch or self.in_reset:
            return
        self.clear_done = True
        self.hop_try()
        for carrier in range(4):
            self.try_read(carrier)
        self.drain_start()

    # Beam state
    def beam_state(self, beam):
        return self.beams.get(beam, model.BeamState())

    # Markers and banks
    def marker(self, marker, start):
        ticks = sample_ticks(start, marker.count, marker.gap_probability, marker.gap_mask, marker.seed)
        following = self.next_marker_time(marker, start)
        fill_end = None
        if marker.count >= model.SAMPLES and (following is None or ticks[model.SAMPLES - 1] < following):
            fill_end = ticks[model.SAMPLES - 1]
        if self.in_reset:
            self.marker_outcome[marker.ident] = "ignored"
            return
        if start < self.accept_from:
            raise Ambiguous(f"marker {marker.ident} at {start} falls before the partition must store samples")
        partition = self.partitions[marker.carrier]
        dwell = Dwell(marker.ident, marker.carrier, start, marker.block, fill_end)
        filling = [d for d in partition.banks if d is not None and not (d.fill_end is not None and d.fill_end < start)]
        free = [bank for bank in (0, 1) if partition.banks[bank] is None]
        if filling:
            old = filling[0]
            dwell.bank = old.bank
            old.cancelled = True
            self.at(max(start + self.draw("start"), self.now + 1), self.top_cancel, old)
        elif free:
            if len(free) == 2:
                dwell.bank = 1 - partition.last_bank
            else:
                dwell.bank = free[0]
        else:
            self.marker_outcome[marker.ident] = "overrun"
            record = Record(marker.carrier, model.KIND_OVERRUN, marker.ident, model.overrun_record(marker.carrier))
            self.at(self.ordered(marker.carrier, start + self.draw("overrun")), self.write_overrun, record,
                    self.reset_epoch)
            return
        self.marker_outcome[marker.ident] = "dwell"
        self.dwell_by_id[marker.ident] = dwell
        partition.last_bank = dwell.bank
        partition.banks[dwell.bank] = dwell
        partition.dwells.append(dwell)
        self.at(start + self.draw("start") + 4, self.top_start, dwell)
        if fill_end is not None:
            self.at(fill_end + self.draw("fill"), self.filled, dwell)

    def filled(self, dwell):
        if dwell.lost or dwell.cancelled:
            return
        dwell.filled = True
        self.try_start(dwell.carrier)

    # Top: dwell events, entries and windows
    def top_start(self, dwell):
        if dwell.lost:
            return
        dwell.announced = True
        self.partitions[dwell.carrier].entry_wait.append(dwell)
        self.try_take(dwell.carrier)

    def top_cancel(self, dwell):
        if dwell.lost:
            return
        dwell.cancel_seen = True
        partition = self.partitions[dwell.carrier]
        if dwell in partition.window_queue:
            partition.window_queue.remove(dwell)
            self.try_read(dwell.carrier)
        if dwell.entry is not None:
            self.at(self.ordered(dwell.carrier, self.now + self.draw("cancel")), self.write_cancel, dwell)

    def write_cancel(self, dwell):
        if dwell.lost:
            return
        record = Record(dwell.carrier, model.KIND_CANCELLED, dwell.ident,
                        model.cancelled_record(dwell.carrier, dwell.entry))
        dwell.written = True
        self.write(record)
        self.try_read(dwell.carrier)

    def try_take(self, carrier):
        partition = self.partitions[carrier]
        while partition.entry_wait and partition.schedule:
            dwell = partition.entry_wait.pop(0)
            dwell.entry = partition.schedule.popleft()
            if dwell.cancel_seen:
                self.at(self.ordered(carrier, self.now + self.draw("cancel")), self.write_cancel, dwell)
            else:
                self.at(self.now + self.draw("take"), self.entry_taken, dwell)
            if self.hop_waiting:
                self.hop_schedule(self.now + self.draw("hop"))

    def entry_taken(self, dwell):
        if dwell.lost or dwell.cancel_seen:
            return
        queue = self.partitions[dwell.carrier].window_queue
        queue.append(dwell)
        queue.sort(key=lambda d: d.ident)
        self.try_read(dwell.carrier)

    def held(self, dwell):
        for other in self.partitions[dwell.carrier].dwells:
            if other.ident < dwell.ident and other.entry == dwell.entry and not other.written and not other.lost:
                return True
        return False

    def try_read(self, carrier):
        partition = self.partitions[carrier]
        if not self.clear_done:
            return
        waiting = [d for d in partition.dwells
                   if d.announced and not d.window_done and not d.cancel_seen and not d.lost]
        if not waiting:
            return
        head = min(waiting, key=lambda d: d.ident)
        if head not in partition.window_queue or head.read_pending or self.held(head):
            return
        head.read_pending = True
        self.at(self.now + self.draw("read"), self.read, head)

    def read(self, dwell):
        partition = self.partitions[dwell.carrier]
        if dwell.lost:
            return
        if dwell.cancel_seen or dwell not in partition.window_queue:
            self.try_read(dwell.carrier)
            return
        state = self.beams.get(dwell.entry, model.BeamState())
        dwell.window_freq = None if state is None else state.freq
        dwell.window_step = self.settings_at(self.now).window_step
        dwell.step_stable = self.settings_stable(self.now, self.now)
        dwell.read_time = self.now
        self.at(self.now + self.draw("window"), self.window_taken, dwell)

    def window_taken(self, dwell):
        partition = self.partitions[dwell.carrier]
        if dwell.lost:
            return
        if dwell in partition.window_queue:
            partition.window_queue.remove(dwell)
        dwell.window_done = True
        if not dwell.cancelled:
            dwell.windowed = True
            self.try_start(dwell.carrier)
        self.try_read(dwell.carrier)

    # Partition: searches
    def try_start(self, carrier):
        partition = self.partitions[carrier]
        if any(d is not None and d.busy for d in partition.banks):
            return
        ready = [d for d in partition.banks if d is not None and d.filled and d.windowed and not d.cancelled]
        if not ready:
            return
        dwell = min(ready, key=lambda d: d.ident)
        dwell.busy = True
        dwell.waited = self.now > dwell.fill_end + LATENCY["fill"][1] + 8
        self.at(self.now + self.draw("search_start"), self.search_start, dwell)

    def search_start(self, dwell):
        if dwell.lost:
            return
        dwell.search_start = self.now
        self.at(self.now + self.draw("search"), self.peaks_done, dwell)

    def peaks_done(self, dwell):
        if dwell.lost:
            return
        dwell.peaks_time = self.now
        stable = dwell.step_stable and self.settings_stable(dwell.search_start, self.now)
        if dwell.window_freq is not None and stable:
            dwell.result = self.case.search(dwell.block, dwell.window_freq, dwell.window_step,
                                            self.settings_at(self.now).reference)
        if dwell.result is not None and not dwell.result.sffi_valid:
            tail = self.draw("no_replay")
        else:
            tail = self.draw("replay")
        self.at(self.now + tail, self.bank_free, dwell)

    def bank_free(self, dwell):
        if dwell.lost:
            return
        partition = self.partitions[dwell.carrier]
        partition.banks[dwell.bank] = None
        self.try_start(dwell.carrier)
        self.at(self.ordered(dwell.carrier, self.now + self.draw("update")), self.update, dwell)

    def update(self, dwell):
        if dwell.lost:
            return
        state = self.beams.get(dwell.entry, model.BeamState())
        settings = self.settings_at(self.now)
        record = Record(dwell.carrier, model.KIND_RESULT, dwell.ident)
        record.waited = dwell.waited
        if dwell.result is None:
            record.unknown_search = True
            record.unknown_update = True
            record.value = model.result_record(dwell.carrier, dwell.entry, _NO_RESULT, model.BeamState())
            self.beams[dwell.entry] = None
        else:
            record.no_replay = not dwell.result.sffi_valid
            if state is None or not self.settings_stable(dwell.peaks_time, self.now):
                record.unknown_update = True
                self.beams[dwell.entry] = None
                record.value = model.result_record(dwell.carrier, dwell.entry, dwell.result, model.BeamState())
            else:
                new_state, _ = model.loop_update(state, dwell.result, dwell.window_freq, settings)
                self.beams[dwell.entry] = new_state
                record.value = model.result_record(dwell.carrier, dwell.entry, dwell.result, new_state)
        dwell.written = True
        self.write(record)
        self.try_read(dwell.carrier)

    # Report memory
    def ordered(self, carrier, time):
        """Records of one carrier are written in the order in which the top sees its dwells end."""
        partition = self.partitions[carrier]
        partition.last_write = max(time, partition.last_write + 1)
        return partition.last_write

    def write_overrun(self, record, epoch):
        if epoch == self.reset_epoch:
            self.write(record)

    def write(self, record):
        record.written = self.now
        self.records.append(record)
        if self.in_reset:
            record.lost = True
            return
        if len(self.fifo) >= self.capacity:
            self.dropped += 1
            record.dropped = True
            return
        if self.dropped:
            self.fifo.append(Record(4, model.KIND_DROPPED, -1, model.dropped_record(self.dropped)))
            self.dropped = 0
            if len(self.fifo) >= self.capacity:
                self.dropped = 1
                record.dropped = True
                return
        self.fifo.append(record)
        self.drain_start()

    def set_ready(self, level):
        self.ready = level != 0
        self.ready_random = level == 2
        self.drain_start()

    def drain_start(self):
        if not self.draining and self.fifo and self.ready and not self.in_reset:
            self.draining = True
            self.at(self.now + self.draw("drain"), self.drain, self.reset_epoch)

    def drain(self, epoch):
        if epoch != self.reset_epoch:
            return
        self.draining = False
        if not self.fifo or not self.ready or self.in_reset:
            return
        record = self.fifo.popleft()
        record.delivered = self.now
        if self.fifo:
            self.draining = True
            self.at(self.now + self.draw("drain_random" if self.ready_random else "drain"), self.drain, epoch)

    # Hop schedule port
    def hop_ready(self):
        return not self.in_reset and self.clear_done and all(
            len(p.schedule) < SCHEDULE_DEPTH for p in self.partitions)

    def hop_schedule(self, time):
        if self.hop_pending is None or time < self.hop_pending:
            self.hop_pending = time
            self.at(time, self.hop_try, time)

    def hop_try(self, token=None):
        if token is not None:
            if token != self.hop_pending:
                return
            self.hop_pending = None
        hops = self.case.hops
        if self.hop_head >= len(hops):
            return
        hop = hops[self.hop_head]
        earliest = max(hop.time, self.hop_last + 4)
        if self.now < earliest:
            self.hop_schedule(earliest + self.draw("hop"))
            return
        if not self.hop_ready():
            self.hop_waiting = True
            return
        self.hop_waiting = False
        self.hop_last = self.now
        self.hop_head += 1
        self.partitions[hop.carrier].schedule.append(hop.beam)
        self.try_take(hop.carrier)
        self.hop_schedule(self.now + 4)


_NO_RESULT = model.SearchResult([], model.Peak(0, 0, 0, 0), 0, 0, 0, False)
