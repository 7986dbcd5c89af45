Release run 1.4
===============

A clean clone of commit c5e317a in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` once, from 23:47:22 to 03:35:29 UTC (3 hours 48 minutes): synthesis
and layout of release 1.1's partition, top and overrun ECO, of both levels of
the 200 MHz grade, of both levels of the ECO-ready base and of the threshold
ECO on the base's top, the whole sign-off of the eight levels (12 cores each,
one after the other, the base and the threshold ECO first), then every
design check. Its rows are in ``runs/signoff.csv``, copied from the clone.

Builds
------

Every layout was built from committed files by 00:00, thirteen minutes in.
Release 1.1's partition, top and ECO ``final.def`` and the grade's are byte
for byte release run 1.3's, and so are both base levels' ``final.def`` and
``final.gds``. The GDS files of release 1.1 and the grade equal release run
1.3's with the time stamps left out (``scripts/compare_gds.py``)::

    compare_gds: .../sfs_search/final.gds and .../sfs_search/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs/final.gds and .../firenzo_sfs/final.gds are equal without time stamps
    compare_gds: .../eco/layout/final.gds and .../eco/layout/final.gds are equal without time stamps
    compare_gds: .../sfs_search_200/final.gds and .../sfs_search_200/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs_200/final.gds and .../firenzo_sfs_200/final.gds are equal without time stamps

The threshold ECO's ``final.def``, ``final.gds``, changed and moved net lists
and frozen table are byte for byte the work tree's, so
``signoff/firenzo_sfs_threshold.frozen.toml`` is the run's own.

Verdicts
--------

::

    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_base (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs_threshold (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS sfs_search_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_200 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    signoff: not passed: firenzo_sfs_base firenzo_sfs_threshold firenzo_sfs firenzo_sfs_eco firenzo_sfs_200

The target ended with exit status 2, as it must while a level is not SIGNOFF
PASS, and listed the five tops alone. The three partitions are signed off. The tops each have the mutant bar open
alone: 25 of 30 caught, 26 needed, the same five survivors (4, 10, 14, 28,
30), whose proofs stopped undecided at sign-off's 20 s CPU limit (the
``tool:`` rows of ``signoff/pending``). The threshold ECO drew the base's 30
mutants and gave each the same verdict. Every other check passed, DRC and
LVS among them, and on the threshold ECO the frozen table and the goals of
no cell changed (2,277 s of DRC). Every design check passed: ``checks``,
``eco-checks``, ``eco-scan-shift``, the grade's three, the base's five, and
the threshold ECO's ``threshold-checks`` (with the spare check against the
cell plan), ``threshold-spares-fault``, ``threshold-masks``,
``threshold-masks-fault``, ``threshold-scan-shift``, ``threshold-reset-x``,
``threshold-loop-bench``, ``threshold-handoff`` and ``threshold-lef-fault``.
No ``--release`` run was made, since not every level is SIGNOFF PASS.

The threshold ECO's own checks, as the run printed them::

    flat_timing func slow: setup WNS 0.418 ns, hold WNS 0.264 ns: PASS
    flat_timing shift fast: setup WNS 8.495 ns, hold WNS 0.067 ns: PASS
    clock_checks func slow: clk_fast insertion 2.551 skew 0.198, clk_half insertion 2.681 skew 0.376, clk_quarter insertion 2.684 skew 0.218, crossing 0.216, clock slew margin 0.541: PASS
    spares firenzo_sfs: PASS (36 groups, 540 cells, 23 used and 1 gated net as cell_plan.txt gives, 6797 registers and memory pins within 341.8 um, 9926 decoupling cells, none beside a spare)
    check_spares failed the input_moved copy, as it must: FAIL: pin B of spare_r1c7_nand2 is on threshold_nor_0_1, planned threshold_nor_2_3
    mask_list firenzo_sfs: PASS (9 layers differ, each a metal or via layer: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing)
    mask_list failed the contact_added copy, as it must: FAIL: Cont.drawing (6/0) differs in firenzo_sfs, which is no metal or via layer
    scan_shift: 20 chains pass their bits through at their layout length
    threshold-loop-bench: the base's RTL fails the worked case, as it must:   ERROR worked case, dwell 1: record 0070640100004705, expected 0070640000000000 (locked 0, freq 0000)
    compare_lef: build/handoff_threshold/firenzo_sfs/firenzo_sfs.lef and build/handoff_base/firenzo_sfs/firenzo_sfs.lef are equal, 210 pins, in another order

Figures
-------

Release 1.1's, the grade's and the base's figures equal release run 1.3's.

======================= ========== =========== ========== ========== ========== ========== ==========
figure                  sfs_base   top_base    threshold  sfs_search ECO (1.1)  sfs_200    top_200
======================= ========== =========== ========== ========== ========== ========== ==========
clk_fast period (ns)    5.555      5.555       5.555      5.555      5.555      5.0        5.0
setup slack, worst (ns) +0.399     +1.223      +1.223     +0.663     +0.758     +0.305     +0.516
hold slack, worst (ns)  +0.029     +0.062      +0.059     +0.017     +0.052     +0.017     +0.033
power, workload (mW)    59.8       256.1       256.1      60.2       258.0      66.3       283.7
cell area (um2)         363,036    701,697     701,697    363,903    688,922    362,711    701,884
static IR drop          0.097%     0.045%      0.045%     0.084%     0.047%     0.106%     0.065%
search cycles, bench    33,333     33,577      33,577     33,333     33,577     33,333     33,577
DRC, LVS                clean      clean       clean      clean      clean      clean      clean
mutants caught          28 of 30   25 of 30    25 of 30   28 of 30   25 of 30   28 of 30   25 of 30
======================= ========== =========== ========== ========== ========== ========== ==========

The released top ``firenzo_sfs`` (release 1.0's layout) has the figures of
release run 1.3 and is left out of the table. The threshold ECO's DRC took
2,277 s, its frozen check passed with 51 nets rerouted, and its goals found 0
cells added, removed, moved and resized (``runs/threshold_eco.rst``).
