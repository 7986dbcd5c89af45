Release run 1.3
===============

A clean clone of commit eea43c6 in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` once, from 18:14:08 to 21:11:54 UTC (2 hours 58 minutes): synthesis and layout of release
1.1's partition, top and overrun ECO, of both levels of the 200 MHz grade and
of both levels of the ECO-ready base, the whole sign-off of the seven levels
(12 cores each, one after the other, the base first), then every design
check. Its rows are in ``runs/signoff.csv``, copied from the clone.

Builds
------

Every layout was built from committed files by 18:25:32, eleven minutes in. Release 1.1's
partition, top and ECO ``final.def`` are byte for byte release run 1.1's, and
the grade's are byte for byte release run 1.2's. Their GDS files equal those
runs' with the time stamps left out (``scripts/compare_gds.py``)::

    compare_gds: .../sfs_search/final.gds and .../sfs_search/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs/final.gds and .../firenzo_sfs/final.gds are equal without time stamps
    compare_gds: .../eco/layout/final.gds and .../eco/layout/final.gds are equal without time stamps
    compare_gds: .../sfs_search_200/final.gds and .../sfs_search_200/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs_200/final.gds and .../firenzo_sfs_200/final.gds are equal without time stamps

The base's ``final.def`` and ``final.gds`` of both levels are byte for byte
the work tree's, GDS included, since the base writes no time stamps.

Verdicts
--------

::

    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_base (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS sfs_search_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_200 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    signoff: not passed: firenzo_sfs_base firenzo_sfs firenzo_sfs_eco firenzo_sfs_200

The target ended with exit status 2, as it must while a level is not SIGNOFF
PASS. The three partitions are signed off. The four tops each have the mutant
bar open alone: 25 of 30 caught, 26 needed, the same five survivors (4, 10,
14, 28, 30), whose proofs stopped undecided at sign-off's 20 s CPU limit
(the ``tool:`` rows of ``signoff/pending``). Every other check passed, DRC and
LVS among them (1,980 s of DRC for the base's top). Every design check
passed: ``checks``, ``eco-checks``, ``eco-scan-shift``, ``grade-checks``,
``grade-scan-shift``, ``grade-reset-x``, ``base-checks`` (with the spare
check and the floorplan comparison), ``base-spares-fault``,
``base-floorplan-fault``, ``base-scan-shift`` and ``base-reset-x``. No
``--release`` run was made, since not every level is SIGNOFF PASS.

The base's checks, as the run printed them::

    utilization sfs_search: 51.80% of the core less the memories, limits 51.5% to 52.0%: PASS
    compare_floorplan sfs_search: PASS (4 macros, pins not compared)
    compare_floorplan firenzo_sfs: PASS (6 macros, 208 pins equal)
    spares sfs_search: PASS (6 groups, 90 cells, 4215 registers and memory pins within 445.0 um, 3557 decoupling cells, none beside a spare)
    spares firenzo_sfs: PASS (36 groups, 540 cells, 6797 registers and memory pins within 341.8 um, 9926 decoupling cells, none beside a spare)
    scan_shift: 20 chains pass their bits through at their layout length

Figures
-------

Release 1.1's and the grade's figures equal release run 1.2's in every column
below.

======================= ========== =========== ========== ========== ========== ========== ==========
figure                  sfs_search firenzo_sfs ECO (1.1)  sfs_200    top_200    sfs_base   top_base
======================= ========== =========== ========== ========== ========== ========== ==========
clk_fast period (ns)    5.555       5.555      5.555      5.0        5.0        5.555      5.555
setup slack, worst (ns) +0.663      +0.904     +0.758     +0.305     +0.516     +0.399     +1.223
hold slack, worst (ns)  +0.017      +0.047     +0.052     +0.017     +0.033     +0.029     +0.062
power, workload (mW)    60.2        256.8      258.0      66.3       283.7      59.8       256.1
cell area (um2)         363,903     644,858    688,922    362,711    701,884    363,036    701,697
static IR drop          0.084%      0.047%     0.047%     0.106%     0.065%     0.097%     0.045%
search cycles, bench    33,333      33,569     33,577     33,333     33,577     33,333     33,577
DRC, LVS                clean       clean      clean      clean      clean      clean      clean
mutants caught          28 of 30    25 of 30   25 of 30   28 of 30   25 of 30   28 of 30   25 of 30
======================= ========== =========== ========== ========== ========== ========== ==========
