#!/usr/bin/env python3
"""Writes the partition bench's runs, dwell blocks and expected searches into tests/partition/."""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sfs_cases as cases  # noqa: E402
import sfs_model as model  # noqa: E402

HEADER = "// Written by tests/partition/generate.py from the reference model; edit the generator, not this file"

# Op triggers: the op waits for a count seen at the ports, then for its delay in clk_fast cycles
AFTER_PREVIOUS = 0
PEAKS = 1
SYMBOLS = 2
SEARCHES = 3
STARTS = 4
RELEASES = 5
CANCELS = 6
SAMPLES = 7

OP_MARKER = 1
OP_STRAY = 2
OP_RESET = 3
OP_REFERENCE = 4
OP_SERVE = 5
OP_END = 6

# What a marker is there to show; the bench fails the run if its own view of the banks disagrees
NEW_DWELL = 0
CUT_SHORT = 1
OVERRUN = 2
IGNORED = 3

ANY_BANK = 0
ONE_FREE = 1
BOTH_FREE = 2
AFTER_RESET = 3


class Table:
    """Blocks, references and the dwell entries that the runs' markers name."""

    def __init__(self, taps):
        self.taps = taps
        self.case = cases.Case("partition", taps, 21)
        self.case.add_settings(0, lock_threshold=0, window_step=cases.STEP, miss_limit=0, loop_shift=0)
        self.case.add_settings(1, lock_threshold=0, window_step=cases.STEP, miss_limit=0, loop_shift=0)
        self.references = [self.case.settings[0].reference, self.case.settings[1].reference, (1,) * model.CHIPS]
        self.entries = []

    def block(self, offset, frequency, row=0, chip_seed=0, **options):
        return self.case.add_block(offset, frequency, row, chip_seed, **options)

    def constant_block(self, value):
        self.case.blocks.append((np.full(model.SAMPLES, value, dtype=np.int64),
                                 np.full(model.SAMPLES, value, dtype=np.int64)))
        return len(self.case.blocks) - 1

    def entry(self, block, freq, step, reference=0):
        block_i, block_q = self.case.blocks[block]
        result = model.search(block_i, block_q, freq & 0xFFFF, step, self.references[reference], self.taps)
        self.entries.append((block, reference, freq & 0xFFFF, step, result))
        return len(self.entries) - 1

    def signal(self, offset, frequency, freq, step=cases.STEP, row=None, chip_seed=0, **options):
        if row is None:
            row = int(self.case.rng.integers(0, 32))
        return self.entry(self.block(offset, frequency, row, chip_seed, **options), freq, step, chip_seed)

    def lines(self):
        rows = []
        for block, reference, freq, step, result in self.entries:
            transfers = len(result.sffi_symbols) if result.sffi_valid else 1
            rows.append(block << 48 | reference << 40 | freq << 24 | step << 12 | transfers)
            for peak in result.peaks:
                rows.append(peak.hypothesis << 48 | peak.offset << 32 | (peak.value_i & 0xFFFF) << 16
                            | (peak.value_q & 0xFFFF))
            for n in range(model.SFFI_SYMBOLS):
                if n < len(result.sffi_symbols):
                    symbol_i, symbol_q = result.sffi_symbols[n]
                    rows.append((symbol_q & 0x3F) << 6 | (symbol_i & 0x3F))
                else:
                    rows.append(0)
        return [f"{row:016x}" for row in rows]


class Run:
    """One +test= run: ops in the order in which the bench fires them."""

    def __init__(self, name):
        self.name = name
        self.ops = []

    def add(self, trigger, count, delay, opcode, payload):
        assert 0 <= count < 1 << 16 and 0 <= delay < 1 << 20
        self.ops.append(trigger << 124 | count << 108 | delay << 88 | opcode << 84 | payload)

    def marker(self, entry, trigger=AFTER_PREVIOUS, count=0, delay=0, samples=1024, gaps=(0, 0), seed=1,
               window=2, withdraw=0, outcome=NEW_DWELL, bank=ANY_BANK):
        probability, mask = gaps
        payload = (entry << 72 | samples << 60 | probability << 52 | mask << 48 | seed << 32 | window << 20
                   | withdraw << 18 | outcome << 15 | bank << 13)
        self.add(trigger, count, delay, OP_MARKER, payload)

    def stray(self, samples, trigger=AFTER_PREVIOUS, count=0, delay=0):
        self.add(trigger, count, delay, OP_STRAY, samples << 60)

    def reset(self, length, phase=0, trigger=AFTER_PREVIOUS, count=0, delay=0):
        self.add(trigger, count, delay, OP_RESET, length << 72 | phase << 70)

    def reference(self, index, trigger=AFTER_PREVIOUS, count=0, delay=0):
        self.add(trigger, count, delay, OP_REFERENCE, index << 76)

    def serve(self, lag, junk=False, trigger=AFTER_PREVIOUS, count=0, delay=0):
        self.add(trigger, count, delay, OP_SERVE, lag << 82 | int(junk) << 81)

    def end(self, trigger, count, delay=400):
        self.add(trigger, count, delay, OP_END, 0)

    def lines(self, taps, table):
        header = taps << 96 | len(self.ops) << 64 | len(table.case.blocks) << 32 | len(table.entries)
        return [f"{word:032x}" for word in [header] + self.ops]


def fast_gaps(table, samples=1024):
    """A gap seed whose stream still ends within 1,100 cycles of its marker."""
    while True:
        seed = 1 + int(table.case.rng.integers(1, 0xFFFE))
        if cases.system.sample_ticks(0, samples, 16, 0, seed)[-1] < 1100:
            return (16, 0), seed


def searches(table):
    """Back-to-back searches, a dwell filling during a search, and free-bank choices."""
    run = Run("searches")
    first = table.signal(300, 1500, 2200, step=800, row=16)
    second = table.signal(612, 64000, 63500, step=400)
    third = table.signal(41, -2800, 0)
    fourth = table.signal(700, 5200, 6000)
    fifth = table.signal(201, 4000, 0, step=2048)
    run.marker(first, RELEASES, 1, 40, bank=AFTER_RESET)
    run.marker(second, delay=3000, gaps=(77, 3), seed=0x1D2B, bank=ONE_FREE, window=40)
    run.marker(third, SEARCHES, 1, 100, gaps=(40, 1), seed=0x0BAD, bank=ONE_FREE)
    run.marker(fourth, SEARCHES, 3, 100, bank=BOTH_FREE)
    run.marker(fifth, SEARCHES, 4, 100, bank=BOTH_FREE, window=0)
    run.end(SEARCHES, 5)
    return run


def late(table):
    """Windows after both banks are full, an idle bank that is already windowed, two overruns."""
    run = Run("late")
    first = table.signal(420, -1200, 0)
    second = table.signal(99, 2500, 3000)
    third = table.signal(530, 0, 0)
    fourth = table.signal(10, 9000, 9000)
    run.marker(first, RELEASES, 1, 40, window=1000, bank=AFTER_RESET)
    run.marker(second, SAMPLES, 1024, 0, samples=1100, window=3, bank=ONE_FREE)
    run.marker(third, PEAKS, 2, 100, outcome=OVERRUN)
    run.marker(third, delay=64, outcome=OVERRUN)
    run.marker(fourth, SEARCHES, 1, 100, window=0, bank=ONE_FREE)
    run.end(SEARCHES, 3)
    return run


def cancel(table):
    """Dwells cut short with their windows taken, offered or not yet due, then overruns."""
    run = Run("cancel")
    short = table.signal(300, 0, 0)
    kept = table.signal(150, -3000, -3000)
    last = table.signal(680, 1000, 2000)
    run.stray(200, RELEASES, 1, 10)
    run.marker(short, delay=300, samples=600, bank=AFTER_RESET)
    run.marker(kept, SAMPLES, 600, 30, gaps=(26, 1), seed=0x4321, outcome=CUT_SHORT)

    # A chain of markers at the shortest spacing, each window due near the cancel that the next
    # marker brings, so that windows are taken before it, taken with it, or withdrawn
    for index, (window, withdraw) in enumerate(((13, 0), (9, 0), (10, 0), (11, 0), (11, 1), (11, 2))):
        trigger = (SAMPLES, 1024, 200) if index == 0 else (AFTER_PREVIOUS, 0, 64)
        run.marker(short, trigger[0], trigger[1], trigger[2], samples=2000, window=window, withdraw=withdraw,
                   outcome=NEW_DWELL if index == 0 else CUT_SHORT, bank=ONE_FREE if index == 0 else ANY_BANK)
    run.marker(last, delay=64, outcome=CUT_SHORT, window=200)
    run.marker(short, SAMPLES, 1024, 500, outcome=OVERRUN)
    run.marker(short, delay=64, outcome=OVERRUN)
    run.end(SEARCHES, 2)
    return run


def reset(table):
    """rst_n in mid-search after an odd number of pass loads, in the SFFI replay, with a dwell waiting,
    and at each clk_quarter phase while a marker crosses into the slower domains."""
    run = Run("reset")
    first = table.signal(77, 2000, 3000)
    second = table.signal(512, -7000, -6000, row=31)
    waiting = table.signal(250, 0, 0)
    third = table.signal(33, 30000, 30000)

    # Pass 0 of hypothesis 1, five loads in
    run.marker(first, RELEASES, 1, 40, bank=AFTER_RESET)
    run.reset(16, 1, PEAKS, 1, 500)
    run.marker(second, RELEASES, 2, cases.system.STORE_AFTER_RELEASE - 1, bank=AFTER_RESET)
    run.marker(waiting, PEAKS, 5, 0, gaps=(60, 7), seed=0x7777, bank=ONE_FREE)

    # In the SFFI replay, with the waiting dwell full, and a marker inside the reset
    run.reset(200, 3, SYMBOLS, 16, 0)
    run.marker(third, delay=30, outcome=IGNORED)
    run.marker(third, RELEASES, 3, 300, bank=AFTER_RESET)

    # Minimum-length resets at the other two clk_quarter phases, each while a marker's dwell event and
    # first word cross into the slower domains. The next marker keeps the 64-cycle spacing.
    fourth = table.signal(600, 1000, 1500)
    fifth = table.signal(90, -2500, -2000)
    sixth = table.signal(700, 500, 500, row=16)
    run.marker(fourth, SEARCHES, 1, 100)
    run.reset(16, 0, SAMPLES, 2, 0)
    run.marker(fifth, RELEASES, 4, 64, bank=AFTER_RESET)
    run.reset(16, 2, SAMPLES, 3, 0)
    run.marker(sixth, RELEASES, 5, 64, bank=AFTER_RESET)
    run.end(SEARCHES, 2)
    return run


def overlapped(run, entries):
    """Each dwell after the first fills while the one before it is searched."""
    run.marker(entries[0], RELEASES, 1, 40, bank=AFTER_RESET)
    run.marker(entries[1], PEAKS, 1, 0, bank=ONE_FREE)
    for index, entry in enumerate(entries[2:]):
        run.marker(entry, SEARCHES, index + 1, 100, bank=ONE_FREE)


def no_sffi(table):
    """Searches without SFFI in either bank, each with the next dwell full and windowed in the other."""
    run = Run("no_sffi")
    late_offsets = [int(table.case.rng.integers(740, 767)) for _ in range(3)]
    dwells = [table.entry(table.block(offset, 1000, row=int(table.case.rng.integers(0, 32))), 0, cases.STEP)
              for offset in late_offsets]
    overlapped(run, dwells)
    run.marker(table.signal(400, 1000, 0), SEARCHES, 3, 100, bank=BOTH_FREE)
    run.end(SEARCHES, 4)
    return run


def reference(table):
    """A second reference served three cycles late over junk, ties, a negative peak, zero step."""
    run = Run("reference")
    second = table.signal(610, 65000 - 2 * 4095, 65000, step=4095, chip_seed=1)
    tie = table.entry(table.constant_block(90), 0, 0, reference=2)
    flat = table.signal(333, 700, 500, step=0)
    run.serve(3, True, RELEASES, 1, 0)
    run.reference(1)
    run.marker(second, delay=40, bank=AFTER_RESET)
    run.reference(2, SEARCHES, 1, 50)
    run.marker(tie, delay=20, bank=BOTH_FREE)
    run.serve(1, False, SEARCHES, 2, 50)
    run.reference(0)
    run.marker(flat, delay=20, bank=BOTH_FREE)
    run.end(SEARCHES, 3)
    return run


def sffi(table):
    """The last offsets of the replay and of the peak search, and SFFI symbols at full scale."""
    run = Run("sffi")
    limits = [table.entry(table.block(offset, 0, row=row, noise=0.0), 0, cases.STEP)
              for offset, row in ((736, 9), (737, 31), (800, 16))]
    full = table.entry(cases.full_scale_block(table.case, np.pi - 1.5 / 132), 0, cases.STEP)
    overlapped(run, limits + [full])
    run.end(SEARCHES, 4)
    return run


def spacing(table):
    """Dwells at the shortest spacing, each within 1,100 cycles of its marker, and a twin peak."""
    run = Run("spacing")
    twin = table.entry(cases.twin_block(table.case, 100, 401), 0, cases.STEP)
    dwells = [twin, table.signal(515, 3000, 0), table.signal(2, -4000, -3000), table.signal(766, 0, 0)]
    for index, entry in enumerate(dwells):
        gaps, seed = fast_gaps(table)
        trigger = (RELEASES, 1, 40) if index == 0 else (AFTER_PREVIOUS, 0, cases.SPACING)
        run.marker(entry, *trigger, gaps=gaps, seed=seed, bank=AFTER_RESET if index == 0 else ANY_BANK)
    run.end(SEARCHES, 4)
    return run


RUNS = [searches, late, cancel, reset, no_sffi, reference, sffi, spacing]


def write(folder, taps):
    table = Table(taps)
    runs = [make(table) for make in RUNS]
    files = {
        "blocks.hex": [f"{(int(q) & 0xFF) << 8 | (int(i) & 0xFF):04x}"
                       for block_i, block_q in table.case.blocks for i, q in zip(block_i, block_q)],
        "references.hex": [f"{sum(bit << n for n, bit in enumerate(r)):064x}" for r in table.references],
        "dwells.hex": table.lines(),
    }
    for run in runs:
        files[run.name + ".hex"] = run.lines(taps, table)
    for name, lines in files.items():
        Path(folder, name).write_text("\n".join([HEADER] + lines) + "\n")
    return table, list(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    options = parser.parse_args()
    taps = model.package_taps(ROOT)
    here = Path(__file__).resolve().parent
    if not options.check:
        table, _ = write(here, taps)
        for index, (block, reference, freq, step, result) in enumerate(table.entries):
            print(f"entry {index}: block {block} reference {reference} window {freq} step {step}: best hypothesis "
                  f"{result.best.hypothesis} offset {result.best.offset} I {result.best.value_i}, "
                  f"{'SFFI row %d' % result.sffi_row if result.sffi_valid else 'no SFFI'}")
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        _, names = write(scratch, taps)
        stale = [name for name in names
                 if not Path(here, name).exists() or not filecmp.cmp(Path(scratch, name), Path(here, name), shallow=False)]

        # The comparison must see a file that differs in one word
        altered = Path(scratch, "dwells.hex")
        lines = altered.read_text().splitlines()
        lines[1] = f"{int(lines[1], 16) ^ 1:016x}"
        altered.write_text("\n".join(lines) + "\n")
        if filecmp.cmp(altered, Path(here, "dwells.hex"), shallow=False):
            print("the comparison did not see an altered dwells.hex")
            return 1
    if stale:
        print("stale files: " + " ".join(stale))
        return 1
    print("partition bench data is current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
