Release run 1.0
===============

A clean checkout of commit fc10068 ran ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=4`` once, from 07:45 to 08:33 UTC (48 minutes on 4 threads for the
flow and 8 for sign-off): synthesis and layout of both levels to GDS, the
whole sign-off of the partition and then of the top, and ``make checks``.
Every figure in the README's table comes from this run. Its rows are in
``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS sfs_search: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 943 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The partition is signed off. The top is not: its mutant bar is open, with
the five survivors and their reasons in ``signoff/pending``. Every other
check of the top passed, DRC (35.5 minutes) and LVS among them.

The lock check was not applicable in the clean checkout, which has no locked
limits beside it. ``signoff run --only lock`` on each level in the work tree,
at commit 0aae099 with the same limits, passed both. No ``--release`` run was
made, since the top is not SIGNOFF PASS.

The target's last line read "both levels SIGNOFF PASS and every check
passed", which was wrong: a run that ends SIGNOFF OPEN exits with 0, and the
target judged the runs by their exit status. Since commit 4fa441f it judges
each level by its verdict line, and that test lists ``firenzo_sfs`` as not
passed on this run's log.

Figures
-------

========================================= ==================== ====================
figure                                    ``sfs_search``       ``firenzo_sfs``
========================================= ==================== ====================
die (um)                                  1,404.48 x 840       5,775.84 x 1,120
die area (um2), goal                      1,179,763, 1,180,000 6,468,941, 6,470,000
standard cell area (um2)                  363,903              644,858
synthesized cells                         16,462               26,503
setup slack, func, slow (ns)              +0.663               +0.904
hold slack, worst (ns)                    +0.017 (shift, fast) +0.047 (shift, fast)
hold slack, func, fast (ns)               +0.121               +0.118
power, workload, typical (mW)             60.2                 256.8
static IR drop                            0.084%               0.047%
line and branch coverage                  99.8%, 99.8%         99.9%, 98.8%
mutants, all modules                      28 of 30 (93.3%)     25 of 30 (83.3%)
search cycles (bench)                     33,333               33,569
========================================= ==================== ====================

``make checks`` on the same layouts::

    flat_timing func slow: setup WNS 0.739 ns, hold WNS 0.321 ns: PASS
    clock_checks func slow: clk_fast insertion 2.634 skew 0.270, clk_half insertion 2.491 skew 0.406, clk_quarter insertion 2.613 skew 0.421, crossing 0.393, clock slew margin 0.517: PASS
    flat_timing func fast: setup WNS 1.910 ns, hold WNS 0.117 ns: PASS
    clock_checks func fast: clk_fast insertion 1.158 skew 0.129, clk_half insertion 1.106 skew 0.173, clk_quarter insertion 1.188 skew 0.218, crossing 0.169, clock slew margin 0.347: PASS
    flat_timing shift slow: setup WNS 8.420 ns, hold WNS 0.266 ns: PASS
    clock_checks shift slow: clock slew margin 0.517: PASS
    flat_timing shift fast: setup WNS 8.622 ns, hold WNS 0.031 ns: PASS
    clock_checks shift fast: clock slew margin 0.347: PASS
    utilization sfs_search: 51.92% of the core less the memories, limits 51.5% to 52.0%: PASS

The crossing arrival report's differences run from -0.102 to +0.393 ns at
the slow corner and from -0.069 to +0.169 ns at the fast one (limit 0.5 ns).
The forwarded clock's phase (``clk_quarter_out`` at its port 2.720 ns slow
and 1.178 ns fast after the ``clk_fast`` port edge) was read by ``make
checks`` at commit 0aae099 on layouts whose ``final.def`` files equal this
run's.

Not run here
------------

``make scan-shift``, ``make handoff`` and the density and antenna probes are
not part of ``make signoff``. On layouts equal to this run's, the scan shift
passed in CI at fc10068 (``ci_clean_checkout.rst``), ``make handoff`` wrote
every view in the work tree, and the probes are in ``density_antenna.rst``.
