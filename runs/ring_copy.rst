ring-copy
=========

Release 1.5 mends the ring settings copy into clk_quarter (Design plan,
Resets; review cases R1 to R4) and lays out a new top from the mended RTL
(``make ring-layouts``, ``flow/ring.mk``, eight threads a tool run, about
3.5 minutes from synthesis to GDS on the first machine). It was judged with
whole ``signoff run`` on ``signoff/firenzo_sfs_ring.toml``, each time after the
partition's own whole run (``sfs_search_base``).

Faults on release 1.4's RTL
---------------------------

Release 1.4's clk_quarter copy (``u_ring.settings``) was reset by ``rst_n``
alone. ``ring_rst_n`` reached it only through the load toggle, which a ring
reset clears to 0, so after an odd number of loads (toggle already 0) the
copy kept the loaded settings until the ring flipped the toggle at its third
edge after the release. After ``rst_n`` the copy was made once without the
toggle, and ``toggle_seen`` restarted at 0, so a load whose toggle moved from
1 to 0 at that edge was never copied.

The new cases fail on release 1.4's RTL. ``make ring-bench-released`` runs
reset_ring with release 1.5's cases on it::

    ERROR cycle 437206: dwell 33: got result c3 beam 113 hyp 4 offset 427 sffi 1 row 26 locked 1 peak 4729 freq 5640, expected result c3 beam 113 hyp 0 offset 0 sffi 0 row 0 locked 0 peak 0 freq 5472 (mask fff000010000ffff)
    ERROR cycle 477194: dwell 34: got result c0 beam 110 hyp 4 offset 670 sffi 1 row 0 locked 0 peak 7901 freq -8976, expected result c0 beam 110 hyp 0 offset 670 sffi 1 row 0 locked 0 peak 7901 freq -8976 (mask ffffffffffffffff)

Dwell 33 is beam 113's update under a ``ring_rst_n`` held for 770 clk_ring
cycles after one load: a hit that moves the frequency by 168. Dwell 34 is a
window read 10 clk_fast cycles after a 16-cycle ``ring_rst_n``, which takes
the old ``window_step`` (hypothesis 4 instead of 0). Dwell 32, the same hold
after two loads, passes on release 1.4, whose copy cleared at once then.

``make ring-unit-bench`` runs the ring unit's bench (``tb/sfs_ring_tb.sv``,
4,230 checks in about a second) on both RTLs. Release 1.4 fails 166 checks of
case A (a load across ``rst_n``'s release) and 48 of case C (``ring_rst_n``
held after one or three loads), and passes cases B and D::

    ERROR case A, 0 loads before, delay 1 ns, offset -1 ns: settings four clk_quarter cycles after the load are wrong, lock_threshold 0, expected 1200, 141 bits differ (at 4288914.52 ns)
    ERROR case A, 0 loads before, delay 10 ns, offset -2 ns: settings four clk_quarter cycles after the load are wrong, lock_threshold 0, expected 1200, 135 bits differ (at 9975722.56 ns)
    ERROR case C, 1 load, delay 0 ns, reset offset 7 ns: settings 42 us into the ring reset are wrong, lock_threshold 1200, expected 0, 128 bits differ (at 48073192.29 ns)

With a uniform delay d on the settings path, offsets -d to -1 ns before the
first clk_quarter edge out of reset fail; with half the bits 3 ns late and
half 21 ns, offsets -21 to -1 fail and the mixed-value monitor also catches
copies of two loads at +24 to +41 ns (review case R3). A bad copy of the
mend that compares ``toggle_synced == toggle_seen`` fails 205 checks, all on
the mixed-value monitor. The bench's own self-test fails on copies without
the force, with zero delay and with an inertial delay.

The mend
--------

The first form of the mend (commit 9636001) reset the copy from a clk_quarter
reset synchronizer of ``ring_rst_n``. Its asynchronous clear would reach 292
registers with skew while clk_quarter's readers run on (review case R4), so
the second form (commit d2ae583) takes ``ring_rst_n`` through a two-stage
synchronizer (``u_ring.u_clear_sync``) and copies the ring side's zeros at
clk_quarter edges while it is low. The copy's asynchronous reset
(``u_reset_settings``, from ``rst_n | ring_rst_n``) acts only while both
resets are low. The published toggle after a ring reset is gone, since the
copy no longer needs it. The reset check (``make ring-reset-x``) finds no
control output unknown from any of its four starts.

Building the first layout showed that the top's synthesis key held no RTL for
a patched copy (top.mk was read before the copies' file lists existed), so the
second form's RTL was at first not synthesized again. Commit b14613b adds the
sources to the key; the released top's key is unchanged.

Layout and the forwarded clock
------------------------------

The top laid out afresh from the second form met timing in the flow and
routed with no violation, but flat timing in shift failed by 38 ps at the
slow corner and 17 ps at the fast one, on ``clk_quarter_out`` against the
mean register arrival over the partitions' registers::

    flat_timing shift slow: setup WNS 8.286 ns, hold WNS -0.038 ns: FAIL (hold WNS -0.038 ns)
    flat_timing shift fast: setup WNS 8.572 ns, hold WNS -0.017 ns: FAIL (hold WNS -0.017 ns)

Sign-off's own shift hold (partition views) was +0.070 ns. The new top's tree
puts the forwarded clock's leaf earlier against the partitions than the
base's did. Trials on copies of the netlist with the same parasitics:

=============================== ================ ================ ==============
delay cell, port buffer         shift hold slow  shift hold fast  func hold fast
=============================== ================ ================ ==============
dlygate4sd1, buf_4 (as routed)  -0.038 ns        -0.017 ns        +0.101 ns
dlygate4sd1, buf_2              -0.047 ns        -0.021 ns        +0.101 ns
dlygate4sd1, buf_1              -0.016 ns        -0.009 ns        +0.101 ns
dlygate4sd2, buf_4              +0.038 ns        +0.020 ns        +0.091 ns
=============================== ================ ================ ==============

A later clock costs the func output hold at the fast corner, which sign-off
gave as +0.127 ns, so the one-step slower delay cell is the fix. It has sd1's
outline and pin shapes, so ``flow/ring/forward_delay.tcl`` swaps it in place
on the routed database, checks rules, wiring and antennas (0, 0, 0) and hands
it to the final stage. The final DEF differs from the routed one in that cell
alone.

Sign-off
--------

Each whole run used ``-j 12`` and ``--record``; the partition's figures are
the same in every run below and equal release run 1.4's.

* ring-signoff-1 (layout of the second form, before the delay swap): SIGNOFF
  PASS, 30 passed. Setup +0.415 ns (the divider to the clk_half gate), hold
  +0.070 ns (shift, fast, ``clk_quarter_out``), mutants 86.7% (26 of 30) and
  85.0% (17 of 20).
* ring-signoff-2 (commit 0ab21bf, after the delay swap): SIGNOFF PASS, 30
  passed. Setup +0.415 ns, hold +0.076 ns (shift, fast), 256.27 mW, wire
  3,782,943 um, cell area 721,710 um2, IR drop 0.049%, DRC 0, coverage 99.86%
  of lines and 99.07% of branches, mutants 86.7% (26 of 30) and 85.0% (17 of
  20), survivors 4, 10, 14 and 29 of all modules and 92, 95 and 101 of the
  control draw.
* ring-signoff-3 (commit 163b774, with the shared and overlap sections): its
  mutant check passed with 26 of 30 and 19 of 20, 95 the only control
  survivor, and then the machine was shut down; its verdict and the rest of
  its log are lost. Its lock check cannot have passed: commit 1665de0 had
  put the pick premise inside ``tb/premise_rules.sv``, a locked file.
* On a new machine every layout was built again from committed files at
  commit 477b671 (``make ring-layouts NUM_CORES=8``, the released partition
  and top floorplan for the pins, ``make ring-handoff`` for the base's top):
  the partition and the top took about one and five minutes. The design
  checks gave the first machine's figures to the picosecond (flat func setup
  +0.418 ns, hold +0.263 ns slow and +0.091 ns fast, shift hold +0.038 ns and
  +0.020 ns, clk_quarter skew 0.510 ns, clk_fast insertion 3.256 ns, 208 pins
  equal, 36 spare groups within 341.8 um). The partition's whole run then
  failed lock alone (SIGNOFF FAIL, 28 passed) on ``tb/premise_rules.sv``.
  Commit 40b83e6 restores the locked file and moves the pick premise to
  ``tb/pick_premise_rules.sv``.
* base-partition-signoff-2 (commit 025aadb): SIGNOFF PASS, 29 passed (record
  not compared, since the run records). Setup +0.399 ns, hold +0.029 ns,
  59.81 mW, 16,451 synthesized cells, wire 1,275,560 um, mutants 93.3% and
  85.0%.
* ring-signoff-4 (commit 025aadb, on the rebuilt layout): SIGNOFF PASS, 30
  passed. Its figures equal ring-signoff-2's in every recorded figure (setup
  +0.4154 ns, the divider to the clk_half gate; hold +0.0761 ns, shift, fast,
  ``ring_in_data``; 256.27 mW; 28,413 synthesized cells; wire 3,782,943 um;
  cell area 721,710 um2). IR drop 0.049% (VDD) and 0.048% (VSS), no marker
  from the 862 rules of the DRC deck, LVS 97,170 instances and 40,654 nets compared with
  no open or short, coverage 99.86% of lines and 99.20% of branches, mutants
  86.7% (26 of 30; survivors 4, 10, 14 and 29) and 95.0% (19 of 20; survivor
  95).

* release-signoff (commit 81f2e91, the same layouts, no design change since
  025aadb): ``signoff run --release`` on each level, with the record check
  comparing every figure with ``runs/signoff.csv``. ``sfs_search_base``
  SIGNOFF PASS, 30 passed, and ``firenzo_sfs_ring`` SIGNOFF PASS, 31 passed,
  the same mutants caught and the same figures. Sign-off left the kit's
  extra DRC rules out of both release runs ("a release of over 10,000
  cells"); the whole runs before them ran those rules and passed.

The verdict lines of the whole runs at 025aadb, from the logs in
``build/signoff``::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 74 s
    PASS  ir           2 of 2 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 224 s
    PASS  lvs          11 of 11 items passed, 317 s
    PASS  drc          3 of 3 items passed, 768 s
    figures: bench_search_cycles=33333 synth_cells=16451 die_area_um2=1.1798e+06 core_area_um2=1.1616e+06 cell_area_um2=3.6304e+05 wire_length_um=1.2756e+06 power_mw=59.811 period_ns=5.555 setup_slack_ns=0.399 hold_slack_ns=0.029385 timed_endpoints=13097 exceptions=8 excepted_endpoints=12 max_delays_ns=5.555
    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        42 of 42 items passed, 173 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  lvs          11 of 11 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  drc          3 of 3 items passed, 3999 s
    figures: bench_search_cycles=33577 bench_dwell_cycles=33717 synth_cells=28413 die_area_um2=6.4689e+06 core_area_um2=6.4081e+06 cell_area_um2=7.2171e+05 wire_length_um=3.7829e+06 power_mw=256.27 period_ns=5.555 setup_slack_ns=0.4154 hold_slack_ns=0.076149 timed_endpoints=27212 exceptions=13 excepted_endpoints=628 max_delays_ns=27.108
    SIGNOFF PASS firenzo_sfs_ring: 30 passed; not applicable: frozen, rebuilt, faults, record

The release runs' record, DRC and verdict lines::

    PASS  drc          3 of 3 items passed, 411 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sfs_search_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1031 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS firenzo_sfs_ring: 31 passed; not applicable: frozen, rebuilt, faults

Mutants
-------

Release 1.5's RTL differs from the older tops', so sign-off draws another 30
mutants over all modules and 20 in control logic. Ring-signoff-2 left 92, 95
and 101 of the control draw alive:

* 92, ``bank_held`` inverted in ``bank_held == bank`` (``closing`` of a
  carrier's bank in ``sfs_loop_carrier``), and 101, ``~newest`` inverted in
  ``candidate``, change what the ports show. The shared run gained a cancel
  in bank 1 during a search of bank 0 whose restart on the same beam must
  wait for that update, and the overlap run two late dwells on one beam whose
  entries both arrive before the older is read (commit 163b774). Sign-off's
  mutant table (``mutants/mutants.csv``) of the run at commit 025aadb gives
  92 caught by ``test=shared`` and 101 by ``test=overlap``.
* 95, ``!newest`` stuck at 1 in ``pick`` (``sfs_search_ctl``), changes only
  a choice that Interface's fill and window order never offer: both banks
  full and windowed in IDLE. ``tb/pick_premise_rules.sv`` checks that no
  launch meets that state. Over every run of both benches (``make
  bench-rules``) it saw 29 launches in the partition bench and 39 at the
  top, and no cycle with both banks eligible, and it fails a copy of the
  RTL that holds a launch until every announced dwell has its window. That
  is a simulation check, not a proof. Once by hand, ``tools/bench_rules.sh``
  ran the partition's late run with a copy of the checker that prints its
  count under another name, and failed it as it must ("sfs_search late
  FAILED", "premise pick exercised in no run", exit 1).

Not run or open
---------------

* Mutant 95 survives sign-off; that no port shows it rests on a simulation
  check (Mutants), not on a proof.
* The benches run in zero delay, so no simulation shows a part-cleared copy
  (review case R4). The fix rests on the RTL's structure.
* Metastability in the synchronizers is not simulated.
