Release run 1.2
===============

A clean clone of commit 5ac8073 in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` once, from 13:07:00 to 15:36:35 UTC (2 hours 30 minutes): synthesis
and layout of release 1.1's partition, top and overrun ECO and of both levels
of the 200 MHz grade, the whole sign-off of the five levels (12 cores each,
one after the other), then ``make checks``, ``eco-checks``,
``eco-scan-shift``, ``grade-checks``, ``grade-scan-shift`` and
``grade-reset-x``. Its rows are in ``runs/signoff.csv``, copied from the
clone.

Builds
------

Every layout was built from committed files by 13:25. Release 1.1's
partition, top and ECO ``final.def`` are byte for byte release run 1.1's, and
the frozen table that the ECO stage wrote equals the committed one. The
grade's synthesized netlists and ``final.def`` of both levels are byte for
byte the work tree's (``runs/grade_200.rst``).

Verdicts
--------

::

    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS sfs_search_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_200 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    signoff: not passed: firenzo_sfs firenzo_sfs_eco firenzo_sfs_200

The target ended with exit status 2, as it must while a level is not SIGNOFF
PASS. Both partitions are signed off, lock check included. The three tops
each have the mutant bar open alone: 25 of 30 caught, 26 needed, the same five
survivors (4, 10, 14, 28, 30), whose proofs again stopped undecided at sign-off's
20 s CPU limit (the ``tool:`` rows of ``signoff/pending``). Every other check
passed, DRC (2,642 s for the grade's top) and LVS among them. ``make
checks``, ``eco-checks``, ``eco-scan-shift``, ``grade-checks``,
``grade-scan-shift`` and ``grade-reset-x`` all passed. No ``--release`` run was
made, since not every level is SIGNOFF PASS.

Figures
-------

======================= ======================================== ====================================== ======== ======== ========
figure                  ``sfs_search`` ``firenzo_sfs`` ECO (1.1) ``sfs_search_200`` ``firenzo_sfs_200``
======================= ======================================== ====================================== ======== ======== ========
clk_fast period (ns)    5.555                                    5.555                                  5.555    5.0      5.0
setup slack, worst (ns) +0.663                                   +0.904                                 +0.758   +0.305   +0.516
hold slack, worst (ns)  +0.017                                   +0.047                                 +0.052   +0.017   +0.033
power, workload (mW)    60.2                                     256.8                                  258.0    66.3     283.7
cell area (um2)         363,903                                  644,858                                688,922  362,711  701,884
search cycles, bench    33,333                                   33,569                                 33,577   33,333   33,577
DRC, LVS                clean                                    clean                                  clean    clean    clean
mutants caught          28 of 30                                 25 of 30                               25 of 30 28 of 30 25 of 30
======================= ======================================== ====================================== ======== ======== ========

Release 1.1's five figures equal release run 1.1's. The grade's design checks
gave the figures of ``runs/grade_200.rst`` again (flat setup +0.546 ns, hold
+0.093 ns, clk_fast insertion 2.846 ns, skew 0.464 ns, crossings -0.108 to
+0.129 ns at the slow corner, utilization 51.75%), and the scan shift passed
all 24 chains of the grade.
