top-signoff
===========

The first whole sign-off run of ``firenzo_sfs`` on the routed top (run
top-route, rerun from the tree stage after the forwarded clock's net fix) and
the routed partition, at commit 5132c4f.

The run passed the bench, gate-level simulation from random starts,
equivalence, structure, power, static IR drop and LVS (the partitions taken
as black boxes whose own run passed LVS). Its verdicts as far as they were
read::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  bench        14 of 14 items passed, 16 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  grid         7 of 7 items passed, 44 s
    FAIL  crossings    1 of 3 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 102 s
    FAIL  electrical   18 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 104 s
    FAIL  slack        39 of 48 items passed, 105 s
    PASS  macros       11 of 11 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 247 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  sdc          22 of 22 items passed, 249 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  power        5 of 5 items passed, 397 s
    PASS  rtl          6 of 6 items passed, 426 s
    PASS  gatesim      18 of 18 items passed, 485 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  lvs          11 of 11 items passed, 626 s
    OPEN  mutants      1 of 2 items passed, 849 s

The misses, each now listed in ``signoff/pending``::

    fail unlisted/func: 295 crossings with no [[crossing]] entry: ring_rst_n
         to u_reset_ring.chain[1], u_ring.publish_toggle to
         u_ring.u_toggle_sync.stage1, u_ring.ring_settings[9] to u_ring.settings[9]
    fail reset/rst_n: rst_n reaches u_search0.rst_n, which is no flip-flop
    fail port_buffers: 76 ports meet logic with no buffer or pad between
    fail hold/shift/slow_1p08V_125C: -0.93047 ns, u_ring.publish_toggle/Q to
         u_ring.u_toggle_sync.stage1/D; 293 of 12030 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.086573 ns, rst_n to
         u_reset_quarter.chain[0]/RESET_B
    fail output_hold/shift/slow_1p08V_125C: -0.14091 ns, u_ring.ring_out_data to
         ring_out_data

The shift-mode hold misses are where the ring's clock and the quarter-rate
clock both become clk_scan: the paths from the ring domain into its
synchronizers, which are false in the functional mode, are timed as ordinary
hold paths in shift mode, where the two trees differ by about a nanosecond.
They need either hold repair in shift mode or a tree that balances the ring
against the quarter-rate registers. The crossings need entries for the ring's
toggle synchronizer and the qualified settings copy. The port buffers were
added to the partition's flow but not yet to the top's. These are the next
work.

Not read here: DRC on the merged GDS (still running when the session's figures
were taken), the levels check, which needs the partition's run to say PASS
(it says OPEN for the mutants), and the record of the top's figures.

Second run
----------

After the shift-mode and port fixes (``top_shift.rst``) and the partition's
own sign-off (SIGNOFF PASS, ``search_signoff.rst``), a whole run with
``--record`` at commit 9016ef8 took 52 minutes, 51 of them in DRC, and ended::

    PASS  slack        42 of 42 items passed, 93 s
    PASS  crossings    7 of 7 items passed, 94 s
    PASS  gatesim      18 of 18 items passed, 388 s
    OPEN  mutants      1 of 2 items passed, 577 s
    PASS  lvs          11 of 11 items passed, 599 s
    PASS  drc          3 of 3 items passed, 3085 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN firenzo_sfs (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

========================================= ================== ==================
figure                                    first run          second run
========================================= ================== ==================
setup slack, worst of modes and corners   met                +0.332 ns
hold slack, worst of modes and corners    -0.930 ns          +0.038 ns
crossings, port buffers                   fail, fail         pass, pass
DRC (862 rules, partitions as boxes)      not finished       clean
LVS                                       clean              clean
static IR drop, VDD and VSS               pass               0.057%, 0.054%
power on the workload                     not read           254.3 mW
line and branch coverage                  not read           99.9%, 98.8%
mutants caught, all and control           83.3%              83.3% (25 of 30)
search figure (to the report record)      33,569             33,569
========================================= ================== ==================

The one open item is the mutant bar, listed in ``signoff/pending``. The five
survivors are lost resets of ``u_correlator.fill``, ``u_ctl.symbol_seen`` and
``u_ctl.load_seen``, whose registers are loaded again before their values are
used, a hold of ``u_diff_product.previous_i`` in a stall that the replay never
makes, and an idle dwell-bank memory enable. No run within the specification
shows any of them. DRC took the partitions as black boxes, which their own run
checked, and left density out at both levels.
