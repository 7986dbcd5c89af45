Release run 1.1
===============

A clean clone of commit dbffd70 in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` once, from 05:28:59 to 07:05:52 UTC (1 hour 37 minutes):
synthesis and layout of both released levels and of the overrun ECO with the
E1 fix (round 12 of ``runs/eco.rst``), the whole sign-off of the partition,
the released top and the ECO (12 cores each, one after the other), then ``make
checks``, ``make eco-checks`` and ``make eco-scan-shift``. Its rows are in
``runs/signoff.csv``, copied from the clone.

Builds
------

Every layout was built from committed files by 05:35. The released top's and
the ECO's ``final.def`` are byte for byte the work tree's, and the frozen table
that the ECO stage wrote equals the committed one.

Verdicts
--------

::

    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    signoff: not passed: firenzo_sfs firenzo_sfs_eco

The target ended with exit status 2, as it must while a level is not SIGNOFF
PASS. The partition is signed off, lock check included. The released top and
the ECO each have the mutant bar open alone: 25 of 30 caught, 26 needed, the
same five survivors (4, 10, 14, 28, 30) on both. This run is also the retry of
the ``tool:`` row with sign-off 1.6d: the survivors' proofs again carry a 20 s
CPU limit, and none was decided. Every other check passed, DRC (2,498 s for
the ECO) and LVS among them. No ``--release`` run was made, since not every
level is SIGNOFF PASS.

Figures
-------

========================================= =============== =============== ===============
figure                                    ``sfs_search``  ``firenzo_sfs`` ECO (1.1)
========================================= =============== =============== ===============
setup slack, worst (ns)                   +0.663          +0.904          +0.758
hold slack, worst (ns)                    +0.017          +0.047          +0.052
power, workload, typical (mW)             60.2            256.8           258.0
synthesized cells                         16,462          26,503          28,351
cell area (um2)                           363,903         644,858         688,922
equivalence                               to the RTL      to the RTL      6,101 of 6,101 registers, 69 outputs
frozen                                    --              --              0 changes outside the ECO's table
DRC, LVS                                  clean           clean           clean
coverage, lines and branches              99.8%, 99.8%    99.9%, 98.8%    99.9%, 99.1%
mutants caught, all modules               28 of 30        25 of 30        25 of 30
========================================= =============== =============== ===============

The ECO's setup figure is the ``scan_out[3]`` output budget, 0.146 ns below
release 1.0's, whose cause is traced in ``runs/eco.rst`` (round 12). The
design checks after the sign-offs all passed:

========================================= ======================== ========================
check                                     released top             ECO (1.1)
========================================= ======================== ========================
flat setup WNS, func slow                 +0.739 ns                +0.739 ns
flat hold WNS, func fast                  +0.117 ns                +0.117 ns
flat hold WNS, shift fast                 +0.031 ns                +0.026 ns
insertion from the clk_fast port (slow)   2.634 ns                 2.645 ns
skew within a domain (slow, worst)        0.421 ns (clk_quarter)   0.462 ns (clk_half)
crossing arrival difference (slow, fast)  0.393 ns, 0.169 ns       0.393 ns, 0.169 ns
partition utilization                     51.92%                   51.92%
========================================= ======================== ========================

``make eco-scan-shift`` shifted all 20 chains of the ECO layout at their
traced lengths (the top's 1,426, 1,642, 1,593 and 1,426) and failed its
three-fault copy, as it must. The ECO's shift-mode hold in flat timing fell by
5 ps and its clk_half skew rose by 56 ps against release 1.0; neither was
traced further.
