#!/usr/bin/env python3
"""Writes the bench's stimulus and expected records into tests/cases/."""

import argparse
import filecmp
import math
import multiprocessing
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import sfs_model as model
import sfs_system as system

ROOT = Path(__file__).resolve().parent.parent

OP_MARKER = 1
OP_STRAY = 2
OP_HOP = 3
OP_READY = 4
OP_RING_LOAD = 5
OP_RING_RESET = 6
OP_FAST_RESET = 7
OP_END = 15

# Sizes of the bench's arrays
BENCH_LIMITS = {"events": 4096, "blocks": 64, "settings": 16, "expected": 2048, "markers": 4096, "resets": 16}

FLAG_OPTIONAL = 1
FLAG_SEARCH_FIGURE = 2
FLAG_DWELL_FIGURE = 4

SEARCH_FIELDS = (0x7FFFF << 33) | (0xFFFF << 16)
UPDATE_FIELDS = (1 << 32) | 0xFFFF
ALL_FIELDS = (1 << 64) - 1

VARIANTS = [("low", 0, 256), ("high", 0, 256), ("random", 1, 257), ("random", 2, 258),
            ("random", 3, 256), ("random", 4, 257), ("random", 5, 256), ("random", 6, 258)]


@dataclass
class Marker:
    ident: int
    carrier: int
    time: int
    block: int
    count: int = 1024
    gap_probability: int = 0
    gap_mask: int = 0
    seed: int = 1
    relative: object = None


@dataclass
class Hop:
    time: int
    carrier: int
    beam: int
    junk: int = 0

    def data(self):
        return (self.carrier & 3) << 14 | (self.junk & 0x3F) << 8 | (self.beam & 0xFF)


@dataclass
class RingOperation:
    kind: str
    time: int
    settings: int = 0
    chained: bool = False
    length: int = 2
    following: object = None


@dataclass
class FastReset:
    time: int
    phase: int = 0
    both: bool = False
    length: int = 16


class Case:
    """One bench run: stimulus, the system behaviour behind it and the expected records."""

    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.blocks = []
        self.settings = []
        self.markers = []
        self.hops = []
        self.ready = []
        self.ready_flags = {}
        self.ring = []
        self.resets = []
        self.strays = []
        self.search_cache = {}
        self.chips = {}
        self.intents = []
        self.racing = set()

    # Settings and reference chips
    def chip_sequence(self, seed):
        if seed not in self.chips:
            generator = np.random.default_rng(1000 + seed)
            self.chips[seed] = generator.integers(0, 2, model.CHIPS)
        return self.chips[seed]

    def add_settings(self, chip_seed, lock_threshold, window_step, miss_limit, loop_shift):
        chips = self.chip_sequence(chip_seed)
        reference = [int(self.rng.integers(0, 2))] + [int(chips[n] ^ chips[n - 1]) for n in range(1, model.CHIPS)]
        self.settings.append(model.Settings(tuple(reference), lock_threshold, window_step, miss_limit, loop_shift))
        return len(self.settings) - 1

    # Sample blocks
    def add_block(self, offset, frequency, row=0, chip_seed=0, amplitude=70, noise=8, phase=None):
        index = np.arange(model.SAMPLES)
        data = (self.rng.choice([-1, 1], model.SAMPLES) + 1j * self.rng.choice([-1, 1], model.SAMPLES)) / np.sqrt(2)
        if offset is not None:
            chips = self.chip_sequence(chip_seed)
            # Past offset 768 the start of superframe wraps round the end of the bank, as the replay sees it
            data[(offset + np.arange(model.CHIPS)) % model.SAMPLES] = 1 - 2 * chips
            room = max(0, min(model.SFFI_SYMBOLS, model.SAMPLES - offset - model.CHIPS))
            signs = [1 - 2 * (bin(row & n).count("1") & 1) for n in range(room)]
            data[offset + model.CHIPS:offset + model.CHIPS + room] = signs
        if phase is None:
            phase = self.rng.uniform(0, 2 * np.pi)
        rotation = np.exp(2j * np.pi * frequency * index / 65536 + 1j * phase)
        noise_part = noise * (self.rng.normal(size=model.SAMPLES) + 1j * self.rng.normal(size=model.SAMPLES))
        samples = amplitude * data * rotation + noise_part
        block_i = np.clip(np.round(samples.real), -128, 127).astype(np.int64)
        block_q = np.clip(np.round(samples.imag), -128, 127).astype(np.int64)
        self.blocks.append((block_i, block_q))
        return len(self.blocks) - 1

    def search(self, block, window_freq, window_step, reference):
        key = (block, window_freq, window_step, reference)
        if key not in self.search_cache:
            block_i, block_q = self.blocks[block]
            self.search_cache[key] = model.search(block_i, block_q, window_freq, window_step, reference, self.taps)
        return self.search_cache[key]

    # Stimulus
    def dwell(self, carrier, time, block, beam=None, lead=3000, count=1024, fast=True, slow=False,
              relative=None, junk=None, racing=False):
        if slow:
            probability, mask = 200, 7
        elif fast:
            probability, mask = 16, 0
        else:
            probability, mask = 0, 0
        seed = 1 + int(self.rng.integers(1, 0xFFFE))
        if fast and not slow and count >= model.SAMPLES:
            while system.sample_ticks(0, model.SAMPLES, probability, mask, seed)[-1] >= 1100:
                seed = 1 + int(self.rng.integers(1, 0xFFFE))
        marker = Marker(len(self.markers), carrier, time, block, count, probability, mask, seed, relative)
        self.markers.append(marker)
        if racing:
            self.racing.add(marker.ident)
        if beam is not None:
            self.hop(time - lead, carrier, beam, junk)
        return marker

    def intend(self, marker, **fields):
        """Record what a dwell is there to show, checked against the planned result."""
        self.intents.append((marker.ident, fields))

    def check_intents(self):
        positions = {"hypothesis": (51, 49), "offset": (48, 39), "sffi": (38, 38), "row": (37, 33), "locked": (32, 32),
                     "kind": (63, 62)}
        for ident, fields in self.intents:
            found = [e for e in self.expected if e[1] == ident]
            if not found:
                raise ValueError(f"{self.name}: dwell {ident} has no record")
            carrier, dwell, flags, mask, value = found[0]
            for name, wanted in fields.items():
                excluded = name.startswith("not_")
                high, low = positions[name.removeprefix("not_")]
                width = (1 << (high - low + 1)) - 1
                if (mask >> low) & width != width or ((value >> low) & width == wanted) != (not excluded):
                    meant = f"not {wanted}" if excluded else wanted
                    raise ValueError(f"{self.name}: dwell {ident} {name} is {(value >> low) & width}, meant {meant}")

    def hop(self, time, carrier, beam, junk=None):
        if junk is None:
            junk = int(self.rng.integers(0, 64))
        self.hops.append(Hop(time, carrier, beam, junk))

    def set_ready(self, time, level, capacity_check=False, drain_check=False):
        self.ready.append((time, level))
        self.ready_flags[len(self.ready) - 1] = (capacity_check, drain_check)

    def stray(self, carrier, time, count):
        self.strays.append((time, carrier, count))

    def ring_load(self, time, settings, chained=False, following=None):
        self.ring.append(RingOperation("load", time, settings, chained, following=following))

    def ring_reset(self, time, length=2, chained=False):
        self.ring.append(RingOperation("reset", time, chained=chained, length=length))

    def fast_reset(self, time, phase=0, both=False, length=16):
        self.resets.append(FastReset(time, phase, both, length))
        if both:
            self.ring.append(RingOperation("reset", time, length=2))
        return len(self.resets) - 1

    # Planning
    def plan(self):
        self.hops.sort(key=lambda hop: hop.time)
        self.ring.sort(key=lambda operation: operation.time)
        runs = []
        for mode, seed, capacity in VARIANTS:
            run = system.System(self, system.Draw(mode, seed), capacity).run()
            for dwell in run.dwell_by_id.values():
                if not dwell.lost and not dwell.written:
                    raise ValueError(f"{self.name}: dwell {dwell.ident} never ends ({mode} {seed})")
            runs.append(run)
        self.merge(runs)
        self.check_intents()

    def merge(self, runs):
        first = runs[0]
        for run in runs[1:]:
            if run.marker_outcome != first.marker_outcome:
                changed = {k: (first.marker_outcome.get(k), run.marker_outcome.get(k))
                           for k in set(first.marker_outcome) | set(run.marker_outcome)
                           if first.marker_outcome.get(k) != run.marker_outcome.get(k)}
                raise system.Ambiguous(f"{self.name}: marker outcomes differ {changed}")
        self.marker_outcome = first.marker_outcome
        self.expected = []
        self.lost_count = 0
        end = 0
        for carrier in range(4):
            sequences = [[r for r in run.records if r.carrier == carrier and not r.lost] for run in runs]
            keys = [[(r.kind, r.dwell) for r in sequence if r.dwell not in self.racing] for sequence in sequences]
            for key, run in zip(keys[1:], runs[1:]):
                if key != keys[0]:
                    raise system.Ambiguous(f"{self.name}: carrier {carrier} records differ\n{keys[0]}\n{key}")
            self.lost_count += sum(1 for r in first.records if r.carrier == carrier and r.lost)

            # A dwell that races a reset may end before it or be lost, so its record is optional
            longest = max(sequences, key=len)
            for record in longest:
                versions = [v for sequence in sequences for v in sequence if (v.kind, v.dwell) == (record.kind, record.dwell)]
                optional = record.dwell in self.racing and len(versions) < len(runs)
                mask = ALL_FIELDS
                if any(v.unknown_search for v in versions):
                    mask &= ~SEARCH_FIELDS
                if any(v.unknown_update for v in versions):
                    mask &= ~UPDATE_FIELDS
                values = {v.value & mask for v in versions}
                if len(values) != 1:
                    raise system.Ambiguous(f"{self.name}: record of dwell {record.dwell} differs: "
                                           + " ".join(f"{v:016x}" for v in values))
                flags = FLAG_OPTIONAL if optional else 0
                if record.kind == model.KIND_RESULT and mask == ALL_FIELDS:
                    prompt = all(v.delivered is not None and v.delivered - v.written < 200 and not v.waited
                                 for v in versions)
                    if prompt:
                        flags |= FLAG_DWELL_FIGURE
                        if all(v.no_replay for v in versions):
                            flags |= FLAG_SEARCH_FIGURE
                self.expected.append((carrier, record.dwell, flags, mask, record.value & mask))
            for run in runs:
                for record in run.records:
                    end = max(end, record.written, record.delivered or 0)
        self.end = end + 4000
        self.runs = runs

    # Files
    def events(self):
        rows = []
        for marker in self.markers:
            takes = self.marker_outcome.get(marker.ident) == "dwell"
            payload = (marker.carrier << 90 | int(marker.relative is not None) << 89
                       | (marker.relative or 0) << 84 | marker.block << 68 | marker.count << 56
                       | marker.gap_probability << 48 | marker.gap_mask << 44 | marker.seed << 28
                       | int(takes) << 27 | marker.ident << 11)
            if marker.relative is None:
                order = marker.time
            else:
                reset = self.resets[marker.relative]
                order = reset.time + reset.phase + reset.length + marker.time
            rows.append((order, 1, marker.time, OP_MARKER, payload))
        for time, carrier, count in self.strays:
            rows.append((time, 0, time, OP_STRAY, carrier << 90 | count << 56))
        for hop in self.hops:
            rows.append((hop.time, 0, hop.time, OP_HOP, hop.data()))
        for index, (time, level) in enumerate(self.ready):
            capacity, drain = self.ready_flags[index]
            rows.append((time, 0, time, OP_READY, level | int(capacity) << 2 | int(drain) << 3))
        for operation in self.ring:
            if operation.kind == "load":
                following = operation.following
                rows.append((operation.time, 0, operation.time, OP_RING_LOAD,
                             operation.settings | int(operation.chained) << 8
                             | int(following is not None) << 9 | (following or 0) << 16))
            elif not any(r.both and r.time == operation.time for r in self.resets):
                rows.append((operation.time, 0, operation.time, OP_RING_RESET,
                             operation.length | int(operation.chained) << 8))
        for reset in self.resets:
            rows.append((reset.time, 0, reset.time, OP_FAST_RESET,
                         reset.phase | int(reset.both) << 2 | reset.length << 4))
        rows.append((self.end, 2, self.end, OP_END, 0))
        rows.sort(key=lambda row: (row[0], row[1]))
        # The bench fires events in file order, so nothing absolute may sit where a relative marker can land
        relative = [order for order, _, time, opcode, payload in rows if opcode == OP_MARKER and payload >> 89 & 1]
        for order, _, time, opcode, payload in rows:
            absolute = not (opcode == OP_MARKER and payload >> 89 & 1)
            if absolute and any(abs(order - r) <= 8 for r in relative):
                raise ValueError(f"{self.name}: event at {order} too close to a marker after a reset")
        return [(time & 0xFFFFFFFF) << 96 | opcode << 92 | payload for _, _, time, opcode, payload in rows]

    def write(self, folder):
        folder = Path(folder, self.name)
        folder.mkdir(parents=True, exist_ok=True)
        events = self.events()
        sizes = {"events": len(events), "blocks": len(self.blocks), "settings": len(self.settings),
                 "expected": len(self.expected), "markers": len(self.markers), "resets": len(self.resets)}
        for name, size in sizes.items():
            if size > BENCH_LIMITS[name]:
                raise ValueError(f"{self.name}: {size} {name}, the bench holds {BENCH_LIMITS[name]}")
        lines = {
            "meta.hex": [f"{v:08x}" for v in (self.taps, len(events), len(self.blocks), len(self.settings),
                                               len(self.expected), self.end)],
            "events.hex": [f"{e:032x}" for e in events],
            "blocks.hex": [f"{(int(q) & 0xFF) << 8 | (int(i) & 0xFF):04x}"
                           for block_i, block_q in self.blocks for i, q in zip(block_i, block_q)],
            "settings.hex": [f"{s.bits():073x}" for s in self.settings],
            "expect.hex": [f"{flags:02x}{carrier:02x}{dwell:04x}{mask:016x}{value:016x}"
                           for carrier, dwell, flags, mask, value in self.expected],
        }
        for name, content in lines.items():
            Path(folder, name).write_text("\n".join(content) + "\n")

    def summary(self):
        kinds = [0, 0, 0, 0]
        for carrier, dwell, flags, mask, value in self.expected:
            kinds[value >> 62] += 1
        optional = sum(1 for e in self.expected if e[2] & FLAG_OPTIONAL)
        figures = sum(1 for e in self.expected if e[2] & FLAG_SEARCH_FIGURE)
        dropped = max(sum(1 for r in run.records if r.dropped) for run in self.runs)
        return (f"{self.name}: {len(self.markers)} markers, {len(self.blocks)} blocks, records by kind {kinds}, "
                f"{optional} optional, {self.lost_count} lost by reset, up to {dropped} dropped, "
                f"{figures} for the search figure, end at cycle {self.end}")


# Scenario helpers
START = 2500
SPACING = 35000
STEP = 3000


def begin(case, chip_seed=0):
    main = case.add_settings(chip_seed, lock_threshold=2500, window_step=STEP, miss_limit=2, loop_shift=2)
    case.ring_load(40, main)
    return main


def sector_frequency(case, sector, centre=0, step=STEP):
    return centre + (sector - 4) * step + int(case.rng.integers(-step // 5, step // 5))


def sffi_offset(case, replay=True):
    if replay:
        return int(case.rng.integers(0, model.SFFI_LAST_OFFSET + 1))
    return int(case.rng.integers(model.SFFI_LAST_OFFSET + 4, model.PEAK_LAST_OFFSET - 2))


def signal(case, frequency, replay=True, chip_seed=0):
    return case.add_block(sffi_offset(case, replay), frequency, int(case.rng.integers(0, 32)), chip_seed)


def noise(case):
    return case.add_block(None, 0)


def full_scale_block(case, phase):
    """Row 0 at full scale, with a small perpendicular part along row 16 that row 0 does not see."""
    settings = case.settings[0]
    pattern = np.array([1] * 16 + [-1] * 16)
    for _ in range(200):
        block = case.add_block(600, 0, row=0, amplitude=132, noise=1.0, phase=phase)
        block_i, block_q = case.blocks[block]
        index = np.arange(600 + model.CHIPS, 600 + model.CHIPS + model.SFFI_SYMBOLS)
        extra = 1j * np.exp(1j * phase) * 14 * pattern
        block_i[index] = np.clip(block_i[index] + np.round(extra.real), -128, 127)
        block_q[index] = np.clip(block_q[index] + np.round(extra.imag), -128, 127)
        result = model.search(block_i, block_q, 0, settings.window_step, settings.reference, case.taps)
        major = 0 if abs(math.cos(phase)) > 0.5 else 1
        sums = [[sum((1 - 2 * (bin(row & n).count("1") & 1)) * symbol[part]
                     for n, symbol in enumerate(result.sffi_symbols)) for part in (0, 1)] for row in range(32)]
        minor = [abs(sums[row][1 - major]) for row in range(32)]
        if result.sffi_row == 0 and abs(sums[0][major]) == 1024 and max(minor[1:]) > minor[0] + 8:
            return block
        case.blocks.pop()
    raise ValueError(f"{case.name}: no full-scale block found")


# Scenarios
def workload(taps):
    """Every carrier at the shortest dwell spacing, with sector sweeps, lock and misses."""
    case = Case("workload", taps, 11)
    begin(case)
    true_frequency = {}
    # Beam 0 is written first and every one-bit beam is first read after that, so a beam address
    # bit that is stuck or shorted shows up as a wrong window
    plans = {
        0: [(0x00, 0), (0x00, None), (0x01, 1), (0x00, "noise"), (0x00, None), (0x01, None)],
        1: [(0xFF, 7), (0x02, 2), (0x04, 3), (0x02, "noise"), (0x02, "noise"), (0x02, None)],
        2: [(0x55, 4), (0x08, 5), (0x10, 6), (0x08, None), (0x10, None), (0x55, None)],
        3: [(0xAA, 5), (0x20, 7), (0x40, 0), (0x80, 1), (0x20, "noise"), (0x40, None)],
    }
    no_replay = {(0, 1), (1, 5), (2, 3), (3, 5), (0, 5), (2, 4), (3, 2)}
    locked_after = {(1, 3): 1, (1, 4): 0, (0, 3): 1, (3, 4): 1}
    for carrier, plan in plans.items():
        for index, (beam, sector) in enumerate(plan):
            time = START + carrier * 8750 + index * SPACING
            if sector == "noise":
                block = noise(case)
            else:
                if beam not in true_frequency:
                    true_frequency[beam] = sector_frequency(case, sector)
                block = signal(case, true_frequency[beam], (carrier, index) not in no_replay)
            marker = case.dwell(carrier, time, block, beam)

            # The nearest hypothesis wins, and the loop then centres the window on the carrier
            if sector == "noise":
                case.intend(marker, locked=locked_after[(carrier, index)])
            else:
                case.intend(marker, hypothesis=4 if sector is None else sector,
                            sffi=int((carrier, index) not in no_replay))
    case.set_ready(0, 1)
    return case


def shared(taps):
    """Beams shared between carriers, holds behind a pending update and behind a cancel."""
    case = Case("shared", taps, 12)
    begin(case)
    frequency_a = sector_frequency(case, 5)
    frequency_b = sector_frequency(case, 2)
    case.dwell(0, START, signal(case, frequency_a), 7)
    case.intend(case.dwell(1, START + 3000, signal(case, frequency_a + 150), 7), hypothesis=5)
    case.dwell(0, START + SPACING, signal(case, frequency_a - 100), 7)
    case.dwell(1, START + SPACING + 6000, signal(case, frequency_a + 90), 7)

    case.dwell(2, START + 1500, signal(case, frequency_b), 8)

    # The second dwell on beam 12 fills during the first one's search and its read waits for the update
    case.dwell(3, START + 500, signal(case, frequency_b + 4000), 12)
    case.intend(case.dwell(3, START + 5500, signal(case, frequency_b + 4100), 12), hypothesis=4)

    # The first dwell is cancelled before its entry comes, so the second one's read on the same beam
    # waits for that cancel, while the third already has its entry: windows must still go in dwell order
    case.dwell(2, START + 40000, signal(case, frequency_b), None)
    case.dwell(2, START + 40300, signal(case, frequency_b - 50), None)
    case.dwell(2, START + 42000, signal(case, frequency_b + 80), None)
    for beam in (0xFB, 0xFB, 0x0D):
        case.hop(START + 43000, 2, beam)
    case.set_ready(0, 1)
    return case


def overlap(taps):
    """Dwells over a running search, overrun, cancels, late and full schedules."""
    case = Case("overlap", taps, 13)
    begin(case)
    frequency = sector_frequency(case, 3)

    # Second dwell waits for the search, third finds no free bank
    case.dwell(0, START, signal(case, frequency), 60)
    case.dwell(0, START + 5000, signal(case, frequency + 300), 61)
    case.dwell(0, START + 10000, signal(case, frequency), None)

    # Both banks full before their entries arrive: the older is searched first
    case.dwell(1, START, signal(case, frequency, chip_seed=0), None)
    case.dwell(1, START + 3000, signal(case, frequency - 200), None)
    case.hop(START + 6000, 1, 62)
    case.hop(START + 6000, 1, 63)

    # Cancel before the entry arrives: the cancelled dwell takes the first entry and ends then
    case.dwell(2, START, noise(case), None)
    case.dwell(2, START + 300, signal(case, frequency + 100), None)
    case.hop(START + 2500, 2, 64)
    case.hop(START + 2500, 2, 65)

    # The same late pair with the older dwell in the other bank
    case.dwell(2, START + 40000, signal(case, frequency + 250), None)
    case.dwell(2, START + 43000, signal(case, frequency - 250), None)
    case.hop(START + 46000, 2, 74)
    case.hop(START + 46000, 2, 75)

    # Markers at the minimum spacing, a slow dwell with extra samples, stray samples first
    case.stray(3, START - 2000, 200)
    case.dwell(3, START, noise(case), 66, lead=1500)
    case.dwell(3, START + 64, noise(case), 67, lead=1500)
    case.dwell(3, START + 128, signal(case, frequency - 500), 68, lead=1500, count=1300, slow=True)

    # Five entries for one carrier: the fifth waits until its first dwell takes one
    case.dwell(3, START + 45000, signal(case, frequency - 450), 69, lead=1000)
    case.dwell(3, START + 45064, noise(case), 70, lead=1000)
    case.dwell(3, START + 45128, noise(case), 71, lead=1000)
    case.dwell(3, START + 45192, noise(case), 72, lead=1000)
    case.dwell(3, START + 45256, signal(case, frequency - 400), 73, lead=1000)
    case.set_ready(0, 1)
    return case


def reports(taps):
    """Report memory overflow, the dropped count, the drain rate and random stalls."""
    case = Case("reports", taps, 14)
    begin(case)
    case.set_ready(0, 0, capacity_check=True)
    quiet = noise(case)
    for index in range(300):
        case.dwell(0, START + index * 64, quiet, 100 + (index % 100), lead=150)
    last = START + 300 * 64
    case.dwell(0, last, signal(case, sector_frequency(case, 4)), 99, lead=150)
    case.set_ready(last + 6000, 1, drain_check=True)

    # Stalls while records wait
    case.set_ready(last + 13000, 2)
    for index in range(24):
        case.dwell(1, last + 13000 + index * 64, quiet, 200 + index, lead=150)
    case.dwell(1, last + 13000 + 24 * 64, signal(case, sector_frequency(case, 6)), 230, lead=150)
    case.dwell(2, last + 14000, signal(case, sector_frequency(case, 1)), 231)
    case.set_ready(last + 60000, 1)

    # SFFI symbols at full scale, on -I and then on -Q, give the largest Hadamard sums. A little noise
    # spreads the other rows' sums, so a stuck top bit of one magnitude changes the row. The small
    # turn keeps the truncated minor part centred on zero.
    turn = 1.5 / 132
    for carrier, phase, time in ((1, np.pi - turn, START + 1000), (2, np.pi - turn, START + 1500),
                                 (3, np.pi - turn, START + 2000), (3, turn - np.pi / 2, START + 38000)):
        block = full_scale_block(case, phase)
        case.intend(case.dwell(carrier, time, block, 232 + len(case.intents)), sffi=1, hypothesis=4)
    return case


def reset_fast(taps):
    """rst_n alone in mid-traffic, at each phase of the quarter clock."""
    case = Case("reset_fast", taps, 15)
    begin(case)
    frequency = [sector_frequency(case, s) for s in (1, 3, 5, 7)]
    for carrier in range(4):
        case.dwell(carrier, START + carrier * 1500, signal(case, frequency[carrier]), 70 + carrier)
    case.set_ready(0, 1)

    alternate = case.add_settings(0, lock_threshold=2000, window_step=2400, miss_limit=3, loop_shift=1)

    # A reset close to the end of four searches, some of them in their SFFI replay
    base = START + 44000
    for carrier in range(4):
        case.dwell(carrier, base - 60 * carrier, signal(case, frequency[carrier]), 84 + carrier, racing=True)
    late = base + 1088 + 33280 + 100
    case.fast_reset(late)

    base = late + 10000
    phases = (1, 3, 0, 2)
    for round_index, phase in enumerate(phases):
        last = round_index == len(phases) - 1
        # Traffic in flight, records waiting and entries pending at the reset
        for carrier in range(3):
            case.dwell(carrier, base - 6500 + carrier * 300, signal(case, frequency[carrier]), 80 + carrier, lead=100)
        case.set_ready(base - 4500, 0)
        for index in range(3):
            case.dwell(3, base - 4000 + index * 64, noise(case), 90 + index, lead=200)
        case.hop(base - 1500, 2, 95)
        case.hop(base - 1500, 2, 96)

        # Entries offered during the reset go in at the first cycle of hop_ready. The last reset is
        # longer, and a ring load lands inside it, so the settings must be copied again after release.
        reset = case.fast_reset(base, phase, length=200 if last else 16)
        if last:
            case.ring_load(base - 2000, alternate)
        case.hop(base + 8, 0, 97)
        case.hop(base + 8, 0, 98)
        case.dwell(1, base + 8, noise(case), None)

        # A marker in the first cycle in which the partition must store samples, shown by the entry
        # that the next dwell takes
        case.dwell(0, system.STORE_AFTER_RELEASE - 1, noise(case), None, relative=reset)
        case.dwell(0, 2700, noise(case), None, relative=reset)
        case.dwell(0, base + 3300, signal(case, frequency[0]) if last else noise(case), 70 if last else 99, lead=0)
        case.set_ready(base + 3000, 1)
        base += 10000

    # The beam table was cleared
    for carrier in (1, 2, 3):
        case.dwell(carrier, base + carrier * 1500, signal(case, frequency[carrier]), 70 + carrier)
    return case


def reset_ring(taps):
    """ring_rst_n alone, loads during searches and during the transfer, both resets together."""
    case = Case("reset_ring", taps, 16)
    main = begin(case)
    second = case.add_settings(1, lock_threshold=-100, window_step=1800, miss_limit=3, loop_shift=1)
    frequency = [sector_frequency(case, s) for s in (0, 2, 4, 6)]
    time = START
    case.set_ready(0, 1)

    # Searches across a ring reset end normally, and records and entries survive it
    for carrier in range(4):
        case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier)
    case.set_ready(time + 17000, 0)
    case.dwell(3, time + 18000, noise(case), 115)
    case.dwell(3, time + 18100, noise(case), 116, count=100)
    case.ring_reset(time + 20000)
    case.set_ready(time + 30000, 1)

    # Zero settings
    time += 37000
    for carrier in range(4):
        case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier]), 120 + carrier, lead=20000)

    # Load in the first ring cycle after a reset
    time += 39500
    case.ring_reset(time)
    case.ring_load(time + 1, second, chained=True)
    time += 2600
    for carrier in (0, 1):
        case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier] // 2, chip_seed=1), 130 + carrier)

    # A load during the searches of the other two carriers
    for carrier in (2, 3):
        case.dwell(carrier, time + 27400 + carrier * 1000, signal(case, frequency[carrier] // 2, chip_seed=1),
                   130 + carrier)
    case.ring_load(time + 37400, main)

    # Reset while the loaded settings cross into the quarter domain
    time += 66000
    case.ring_load(time, second)
    case.ring_reset(time + 1, chained=True)
    case.ring_load(time + 2600, main)

    # Both resets together, with dwells in flight, then a load and a marker right after
    time += 5300
    for carrier in (1, 2):
        case.dwell(carrier, time - 300 + carrier * 64, signal(case, frequency[carrier]), 140 + carrier)
    reset = case.fast_reset(time, 2, both=True)
    case.ring_load(time + 10, main, chained=True)
    case.dwell(1, system.STORE_AFTER_RELEASE - 1, signal(case, frequency[1]), None, relative=reset)
    case.hop(time + 2400, 1, 110)
    time += 2500
    for carrier in (0, 2, 3):
        case.dwell(carrier, time + carrier * 1000, signal(case, frequency[carrier]), 110 + carrier, lead=400)
    return case


def sffi(taps):
    """SFFI rows sent clean, and peaks at the last offsets of the replay and of the peak search."""
    case = Case("sffi", taps, 17)
    begin(case)
    case.set_ready(0, 1)

    # Rows at the window centre, two of them with a little noise, then the offset limits
    plans = [(300, 16, 0.0), (120, 0, 0.0), (480, 1, 1.0), (650, 31, 1.0),
             (736, 9, 0.0), (737, 31, 0.0), (768, 16, 0.0), (800, 16, 0.0)]
    for index, (offset, row, noise_level) in enumerate(plans):
        carrier = index % 4
        time = START + (index // 4) * SPACING + carrier * 1000
        block = case.add_block(offset, 0, row=row, noise=noise_level)
        marker = case.dwell(carrier, time, block, 0x30 + index)
        if offset <= model.SFFI_LAST_OFFSET:
            case.intend(marker, offset=offset, sffi=1, row=row)
        elif offset <= model.PEAK_LAST_OFFSET:
            case.intend(marker, offset=offset, sffi=0, row=0)
        else:
            case.intend(marker, not_offset=offset)
    return case


def ring(taps):
    """Loads that carry the next block's settings through Firenzo, one of them during searches."""
    case = Case("ring", taps, 18)
    case.set_ready(0, 1)
    first = case.add_settings(1, lock_threshold=30000, window_step=2000, miss_limit=3, loop_shift=3)
    first_next = case.add_settings(5, lock_threshold=-1234, window_step=0xABC, miss_limit=9, loop_shift=6)
    second = case.add_settings(3, lock_threshold=2000, window_step=3500, miss_limit=1, loop_shift=1)
    second_next = case.add_settings(6, lock_threshold=0x5A5A, window_step=0x3C3, miss_limit=12, loop_shift=10)

    # First pair: no peak reaches the threshold, and the step puts the carrier on hypothesis 6
    case.ring_load(40, first, following=first_next)
    time = 6000
    for carrier in range(4):
        frequency = sector_frequency(case, 6, step=2000)
        marker = case.dwell(carrier, time + carrier * 1000, signal(case, frequency, chip_seed=1), 0x40 + carrier)
        case.intend(marker, hypothesis=6, locked=0)

    # Second pair: hits lock, the loop shift halves the second correction, one miss ends lock
    time = 44000
    case.ring_load(time, second, following=second_next)
    time += 6000
    frequency = sector_frequency(case, 1, step=3500)
    case.intend(case.dwell(0, time, signal(case, frequency, chip_seed=3), 0x50), hypothesis=1, locked=1)
    case.intend(case.dwell(1, time + 1000, signal(case, frequency, chip_seed=3), 0x51), hypothesis=1, locked=1)
    case.intend(case.dwell(2, time + 2000, signal(case, sector_frequency(case, 7, step=3500), chip_seed=3), 0x52),
                hypothesis=7, locked=1)
    case.intend(case.dwell(3, time + 3000, noise(case), 0x53), locked=0)
    time += SPACING
    case.intend(case.dwell(0, time, signal(case, frequency + 100, chip_seed=3), 0x50), hypothesis=4, locked=1)
    case.intend(case.dwell(1, time + 1000, noise(case), 0x51), locked=0)

    # A load in the middle of two searches, then a dwell under the first pair again
    time += SPACING
    for carrier in (2, 3):
        case.dwell(carrier, time + carrier * 1000, signal(case, sector_frequency(case, 2, step=3500), chip_seed=3),
                   0x60 + carrier)
    case.ring_load(time + 18000, first, following=second_next)
    time += SPACING + 5000
    marker = case.dwell(0, time, signal(case, sector_frequency(case, 6, step=2000), chip_seed=1), 0x70)
    case.intend(marker, hypothesis=6, locked=0)
    return case


def peak_without_bit_10(sum_i):
    """The peak search with bit 10 of the held peak lost where an odd offset is compared with it."""
    held = -32768
    offset = 0
    for even in range(0, model.PEAK_LAST_OFFSET + 1, 2):
        after_even = held
        if sum_i[even] > held:
            held, offset, after_even = int(sum_i[even]), even, int(sum_i[even])
        odd = even + 1
        compared = model.signed16((after_even & 0xFFFF) & ~0x400)
        if odd <= model.PEAK_LAST_OFFSET and sum_i[odd] > compared:
            held, offset = int(sum_i[odd]), odd
    return offset


def twin_block(case, first, second):
    """Two starts of superframe, the later one at an odd offset and within 1,024 of the first in peak I."""
    settings = case.settings[0]
    for amplitude in range(60, 100, 3):
        for scale in (0.985, 0.98, 0.975, 0.97):
            phase = case.rng.uniform(0, 2 * np.pi)
            block = case.add_block(first, 0, amplitude=amplitude, noise=0.5, phase=phase)
            case.add_block(second, 0, amplitude=amplitude * scale, noise=0.5, phase=phase)
            echo_i, echo_q = case.blocks.pop()
            block_i, block_q = case.blocks[block]
            index = np.arange(second, second + model.CHIPS)
            block_i[index] = echo_i[index]
            block_q[index] = echo_q[index]
            result = case.search(block, 0, settings.window_step, settings.reference)
            sums = [model.hypothesis_sums(block_i, block_q, (h - 4) * settings.window_step & 0xFFFF,
                                          settings.reference, case.taps)[0] for h in range(model.HYPOTHESES)]
            best = sums[result.best.hypothesis]
            if (result.best.offset == first and best[second] < best[first] and
                    peak_without_bit_10(best) != first):
                return block
            case.blocks.pop()
    raise ValueError(f"{case.name}: no twin block found")


def directed(taps):
    """A twin peak, rst_n in mid-search, searches without SFFI in both banks, ring_rst_n alone."""
    case = Case("directed", taps, 19)
    main = begin(case)
    case.set_ready(0, 1)

    # The later, odd copy must lose to the first
    first, second = 100, 401
    marker = case.dwell(0, START, twin_block(case, first, second), 0x20)
    case.intend(marker, offset=first)

    # rst_n in the middle of passes 0 and 2, after an odd number of reference loads, then a search of
    # every carrier that must start again from the first pass
    base = START + SPACING
    for round_index, (hypothesis, position) in enumerate(((1, 512), (2, 2560))):
        frequency = [sector_frequency(case, s) for s in (2, 4, 6, 3)]
        for carrier in range(4):
            case.dwell(carrier, base + carrier * 16, signal(case, frequency[carrier]), 0x24 + carrier)
        reset = base + 1150 + hypothesis * 4196 + position
        case.fast_reset(reset, round_index)
        for carrier in range(4):
            case.dwell(carrier, reset + 3300 + carrier * 1000, signal(case, frequency[carrier]),
                       0x28 + 4 * round_index + carrier, lead=0)
        base = reset + 3300 + SPACING + 8000

    # Searches without SFFI in either bank, each with the next dwell already waiting in the other
    for pair in range(2):
        for carrier in range(4):
            frequency = sector_frequency(case, 4)
            late = case.add_block(int(case.rng.integers(740, 766)), frequency, row=int(case.rng.integers(0, 32)))
            case.intend(case.dwell(carrier, base + carrier * 1000, late, 0x40 + 4 * pair + carrier), sffi=0)
            case.dwell(carrier, base + 5000 + carrier * 1000, signal(case, frequency, replay=pair == 1),
                       0x48 + 4 * pair + carrier)
        base += 2 * SPACING + 8000

    # ring_rst_n alone clears the settings that the next searches use. The second load of the same
    # settings leaves the publication toggle where the reset puts it, so only the publication that
    # follows the reset can bring the cleared settings across.
    case.ring_load(base - 3000, main)
    case.ring_reset(base)
    for carrier in range(4):
        case.dwell(carrier, base + 3000 + carrier * 1000, signal(case, sector_frequency(case, 4)), 0x34 + carrier)
    return case


SCENARIOS = [workload, shared, overlap, reports, reset_fast, reset_ring, sffi, ring, directed]


def build(arguments):
    scenario, taps, folder = arguments
    case = scenario(taps)
    case.plan()
    case.write(folder)
    return case.summary()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, help="correlator taps per pass (default: rtl/sfs_pkg.sv)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", help="scenario names")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    taps = options.taps or model.package_taps(ROOT)
    chosen = [s for s in SCENARIOS if not options.only or s.__name__ in options.only]
    with tempfile.TemporaryDirectory() as scratch:
        folder = scratch if options.check else options.out
        with multiprocessing.Pool(min(options.jobs, 4)) as pool:
            for line in pool.imap(build, [(s, taps, folder) for s in chosen]):
                print(line)
        if options.check:
            stale = []
            for scenario in chosen:
                for name in ("meta.hex", "events.hex", "blocks.hex", "settings.hex", "expect.hex"):
                    fresh = Path(scratch, scenario.__name__, name)
                    kept = Path(options.out, scenario.__name__, name)
                    if not kept.exists() or not filecmp.cmp(fresh, kept, shallow=False):
                        stale.append(str(kept))
            if stale:
                print("stale cases: " + " ".join(stale))
                return 1
            print("cases are current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
