search-signoff
==============

Two whole sign-off runs of ``sfs_search`` were made on the routed partition
(run search-route-2), the first at 1a50d52 and the second at 72d04a2 with
``--record``, which wrote ``runs/signoff.csv``.

First run
---------

The first run ended SIGNOFF FAIL with 22 checks passed. Its misses were in the
configuration and the testbench, not in the layout::

    ERROR rtl          [[inserted]] stage is "layout" or "synthesis"
    FAIL  structure    2 latches not listed: scan_lockup_2_0, scan_lockup_3_1
                       8 unread inputs not listed: window_beam[0] ...
    FAIL  crossings    1861 crossings with no [[crossing]] entry
    FAIL  gatesim      sfs_loop_carrier.v:401: Assertion failed (seed1, seed3)
    ERROR record       no runs/signoff.csv

The gate-level runs start every bench variable from a random value. When
``rst_n`` started at 0, the testbench's assignment of 0 at time zero made no
falling edge, so the reset synchronizers kept their random state until the
first clk_quarter edge, and an assertion in the loop judged that state. The
testbench now drives both resets high and lets them fall at 1 ps. The
configurations now declare the scan ports as inserted at layout, list the
lockup latches and the unused beam number with their reasons, and declare
clk_fast, clk_half and clk_quarter related, since the two divided clocks are
gated from clk_fast and the constraints time the three together.

Second run
----------

The second run ended SIGNOFF OPEN: every check passed except the mutants,
which stand in ``signoff/pending``. Its verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 25 s
    PASS  bench        13 of 13 items passed, 26 s
    PASS  crossings    3 of 3 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  corners      12 of 12 items passed, 61 s
    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        39 of 39 items passed, 61 s
    PASS  macros       11 of 11 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  constrained  19 of 19 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 127 s
    PASS  sdc          22 of 22 items passed, 128 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  lvs          11 of 11 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 342 s
    PASS  power        5 of 5 items passed, 421 s
    PASS  gatesim      16 of 16 items passed, 424 s
    PASS  ir           2 of 2 items passed, 449 s
    OPEN  mutants      1 of 2 items passed, 565 s
    PASS  drc          3 of 3 items passed, 663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its main figures:

========================================= ==================
figure                                    value
========================================= ==================
setup slack, func, slow                   +0.680 ns
hold slack, worst (shift, fast)           +0.018 ns
hold slack, func, fast                    +0.103 ns
synthesized cells                         16,462
placed cells                              20,129
standard-cell area                        362,570 um2
power on the workload                     55.7 mW
static IR drop                            0.17%
router violations, DRC markers            0, 0
line and branch coverage                  99.8%, 99.0%
mutants caught, all and control           73.3%, 80.0%
========================================= ==================

Not judged here: flat timing with the top, the top's clock tree and the
crossing arrival report across the four partitions. The hold slack in shift
mode (18 ps on sample inputs into the packer at the fast corner) is thin.

Third run: signed off
---------------------

The partition's bench now drives ``sfs_search`` at its own ports
(``tb/sfs_search_tb.sv``, eight runs generated from the model by
``tests/partition/generate.py``), so the bank choices, the busy flag and the
window handshake are checked where the top cannot see them. A whole run with
``--record`` at commit 473d0a1, on the same routed layout, ends::

    PASS  mutants      2 of 2 items passed, 307 s
    PASS  drc          3 of 3 items passed, 693 s
    SIGNOFF PASS sfs_search: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

========================================= ================== ==================
figure                                    second run         third run
========================================= ================== ==================
search figure (bench)                     33,569 (top bench) 33,333 (own bench)
line and branch coverage                  99.8%, 99.0%       99.8%, 99.8%
mutants caught, all and control           73.3%, 80.0%       90.0%, 85.0%
power on the bench's activity             55.7 mW            59.7 mW
setup and hold slack                      +0.680, +0.018 ns  +0.680, +0.018 ns
========================================= ================== ==================

The power figure moved because the activity now comes from the partition's own
searches run, which keeps both banks busier. The three survivors are an idle
bank read whose data no output takes, the older-first bank choice, which legal
stimulus never tests because the older dwell is always ready a cycle earlier,
and the bank of the first dwell after a reset, which the interface
specification leaves open.

Fourth run
----------

Interface now says that the first dwell after ``rst_n`` takes bank 0, which
the RTL already did, and the partition bench checks it. A whole run with
``--record`` at commit 7b46c3d ended SIGNOFF PASS with the same layout
figures and 28 of 30 mutants caught (93.3%). The lost reset of
``u_packer.last_bank`` is now caught. The two survivors are the idle bank read
and the older-first bank choice described above.
