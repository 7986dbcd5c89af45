Release run with the overrun ECO
================================

A clean clone of commit 5caffb6 in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=4``
once, from 21:27 UTC: synthesis and layout of both released levels and of the
overrun ECO, the whole sign-off of the partition, the released top and the
ECO (8 cores each, one after the other), then ``make checks``, ``make
eco-checks`` and ``make eco-scan-shift``. Its rows are in
``runs/signoff.csv``.

Builds
------

Every layout was built from committed files in 6 minutes 47 seconds (the
partition to GDS by 21:28, the released top by 21:31, the ECO's sources,
synthesis and layout stage by 21:33). The released top's ``final.def`` and the
ECO's ``final.def`` are byte for byte the work tree's, so the ECO stage
rebuilds the layout of round 11 (``runs/eco.rst``) exactly, and the frozen
table that the stage writes equals the committed one (``make eco-final``
compares them).

Verdicts
--------

::

    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    signoff: not passed: firenzo_sfs firenzo_sfs_eco

The run ended at 23:21 UTC, 1 hour 55 minutes after its start, with exit
status 2 from the target, as it must while a level is not SIGNOFF PASS. The partition is signed
off, with the lock check run and passed, since the clone sits beside the
locked limits. The released top and the ECO are not: each has the mutant bar
open alone (25 of 30 caught, 26 needed; the same five survivors, whose proofs
stop at sign-off's 20 s CPU limit, ``signoff/pending``). Every other check of
both passed, DRC (2,917 s for the top) and LVS among them. No ``--release``
run was made, since not every level is SIGNOFF PASS.

``runs/signoff.csv`` did not change: each level's recorded figures equal
those already committed from release run 1.0 (partition, top) and from the
ECO's round-11 run.

Figures
-------

========================================= =============== =============== ===============
figure                                    ``sfs_search``  ``firenzo_sfs`` ECO
========================================= =============== =============== ===============
setup slack, worst (ns)                   +0.663          +0.904          +0.824
hold slack, worst (ns)                    +0.017          +0.047          +0.049
power, workload, typical (mW)             60.2            256.8           256.9
synthesized cells                         16,462          26,503          26,708
cell area (um2)                           363,903         644,858         649,963
DRC, LVS                                  clean           clean           clean
mutants caught, all modules               28 of 30        25 of 30        25 of 30
========================================= =============== =============== ===============

The design checks after the sign-offs, on the released top and then on the
ECO layout, all passed:

========================================= ======================== ========================
check                                     released top             ECO
========================================= ======================== ========================
flat setup WNS, func slow                 +0.739 ns                +0.739 ns
flat hold WNS, func fast                  +0.117 ns                +0.117 ns
flat hold WNS, shift fast                 +0.031 ns                +0.037 ns
insertion from the clk_fast port (slow)   2.634 ns                 2.634 ns
skew within a domain (slow, worst)        0.421 ns (clk_quarter)   0.420 ns (clk_quarter)
crossing arrival difference (slow, fast)  0.393 ns, 0.169 ns       0.393 ns, 0.169 ns
partition utilization                     51.92%                   51.92%
========================================= ======================== ========================

``make eco-scan-shift`` shifted all 20 chains of the ECO layout at their
traced lengths (the top's 1,426, 1,438, 1,446 and 1,426), found every flop in
a chain and the scan-enable tree within fanout 8, and failed its three-fault
copy, as it must.
