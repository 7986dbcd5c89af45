Release notes
=============

Release 1.6
-----------

Release 1.6 is the revision to go to production. Its top, the level
``firenzo_sfs_ring``, is laid out afresh from release 1.5's RTL with the ring
settings copy corrected for a ``ring_rst_n`` that falls while a load's copy
is on its way (Design plan, Resets; review cases R5 and R6), with the base's
settings, outline, pins, spare groups and decap cells, on the base's
partition ``sfs_search_base``, unchanged. Its figures come from the whole
sign-off run and the design checks recorded in ``runs/ring_reset.rst``.

What changes at the ports (Interface, Resets): a ``ring_rst_n`` that falls
between a load's edge and that load's copy leaves the whole load and then
zeros in clk_quarter, or drops the load when the fall comes before the next
clk_quarter edge after its load edge, never a mix. In release 1.5 such a
fall, with settings bits slow on their way, left a mix of the load and zeros
for two clk_quarter cycles, so that a loop update written then could take a
threshold that no load had set. Nothing else changes.

What the revision is:

* An RTL patch (``eco/ring_reset/rtl.patch``) after release 1.5's: the ring
  side's settings register loses its reset and moves only at a load edge,
  and the clk_quarter copy takes zeros of its own while the synchronized
  ``ring_rst_n`` is high, ahead of a toggle change.
* A new top layout from it. Release 1.5's delay swap of the forwarded clock is
  not needed on the new clock tree, so no cell changes after routing, and the
  swap's script runs as of commit 9634cbc. The LEF abstract equals the base's
  pin by pin but for the pins' antenna areas, and the floorplan comparison
  finds release 1.1's die, core, memory and partition places and all 208
  pins.
* Case E in the ring unit bench (``eco/ring_reset/tb.patch``), which fails on
  release 1.5's RTL, and a design check of the order in which a fall reaches
  the clear synchronizer and the ring side's register (review case R6).

Sign-off: ``firenzo_sfs_ring`` SIGNOFF PASS in ``signoff run --release`` at
commit 5bbf505 (31 passed, every figure within the record's 2%, DRC without
the kit's extra rules as sign-off does for a release of this size). The whole
run before it, at commit 65a6a6b, passed every other check, the extra DRC
rules included, and failed the record comparison alone, since the figures had
moved from release 1.5's row; the record was then renewed. The partition
``sfs_search_base`` is unchanged, and its whole run at commit 025aadb stands.
Every design check, the order check, the scan shift, the reset check, the
benches on release 1.5's and 1.4's RTL and the hand-off passed
(``runs/ring_reset.rst``).

Figures of release 1.6 against release 1.5:

======================================== ============== =============================== ===============================
target                                   limit          release 1.5                     release 1.6
======================================== ============== =============================== ===============================
setup slack, slow, OCV                   >= 0           +0.399 ns partition, +0.415 ns  +0.399 ns partition, +1.126 ns
                                                        top, +0.418 ns flat             top, +0.418 ns flat
hold slack, every corner and mode        >= 0           +0.029 ns partition, +0.076 ns  +0.029 ns partition, +0.089 ns
                                                        top, +0.020 ns flat             top, +0.084 ns flat
skew within a domain, flat, slow         0.6 ns         0.510 ns (clk_quarter)          0.266 ns (clk_half)
insertion from the clk_fast port, slow   5.0 ns         3.256 ns                        2.579 ns
static IR drop, top                      1.0%           0.049%                          0.045%
power, workload, typical corner          none           59.8 mW partition, 256.3 mW top 59.8 mW partition, 256.0 mW top
top synthesized cells                    none           28,413                          28,299
top cell area                            none           721,710 um2                     702,735 um2
top wire length                          none           3,782,943 um                    3,610,738 um
DRC and LVS                              clean          clean at both levels            clean at both levels
mutants caught, all modules and control  85% / 70%      86.7% (26 of 30) and 95.0%      the same draw, the same
                                                        (19 of 20) top                  survivors
ring unit bench, case E                  pass           156 of 30,240 checks fail       0 of 30,240 fail
======================================== ============== =============================== ===============================

Release 1.5
-----------

Release 1.5's top, the level ``firenzo_sfs_ring`` as of commit 9634cbc, is
laid out afresh from the threshold ECO's RTL with the
ring settings copy mended (Design plan, Resets; review cases R1 to R4), with
the base's settings, outline, pins, spare groups and decap cells, on the
base's partition ``sfs_search_base``, unchanged. Release 1.6 replaces it. Its
figures come from the whole sign-off runs and design checks recorded in
``runs/ring_copy.rst``.

What changes at the ports (Interface, Configuration ring and Resets):

* ``ring_rst_n`` alone sets the settings in clk_quarter to zero within four
  clk_quarter cycles, all bits at one edge, and holds them there while it is
  low, so a locked beam's next update is a miss with its frequency kept
  whatever the number of loads before. Release 1.4 kept the loaded settings in
  clk_quarter after an odd number of loads until the ring's third edge after
  the release.
* A load during ``rst_n`` or at its release is in force in clk_quarter within
  four clk_quarter cycles of its load edge, and no copy mixes two loads.
  Release 1.4 could stay on zero or mixed settings until the next load.
* ``clk_fast`` must run during ``ring_rst_n`` unless ``rst_n`` is low too.

What the revision is:

* An RTL patch (``eco/ring/rtl.patch``) after the overrun and threshold ECOs'
  patches: ``ring_rst_n`` reaches the copy through a two-stage clk_quarter
  synchronizer (``u_ring.u_clear_sync``), a copy is made only on a toggle
  change or while that synchronizer's output is high, and the copy's
  asynchronous reset (``u_reset_settings``) acts only while both resets are
  low. The ring side no longer flips the toggle after its own reset. The
  change moves the reset of 292 registers, more than the top's 36 spare
  buffers could drive in metal, so the top was laid out again.
* A new top layout, every top mask new, with one scripted ECO stage on the
  routed database (``flow/ring/forward_delay.tcl``) that swaps the forwarded
  clock's delay cell in place for flat shift hold. The LEF abstract equals the
  base's pin by pin but for the pins' antenna areas, and the floorplan
  comparison finds release 1.1's die, core, memory and partition places and
  all 208 pins.
* New cases in reset_ring (a held ``ring_rst_n`` through a locked beam's
  update after two and after one load, a release just before a window read),
  shared and overlap (mutants 92 and 101), the ring's unit bench
  (``tb/sfs_ring_tb.sv``), and a premise check for mutant 95. The top bench
  keeps twelve runs.

Sign-off: ``sfs_search_base`` and ``firenzo_sfs_ring`` SIGNOFF PASS in whole
runs in the work tree at commit 025aadb, with every design check,
the scan shift, the reset check, both benches on release 1.4's RTL and the
hand-off passed, and ``signoff run --release`` on both levels at commit
81f2e91 SIGNOFF PASS as well (``runs/ring_copy.rst``).

Figures of release 1.5 against release 1.4:

======================================== ============== =============================== ===============================
target                                   limit          release 1.4 (threshold ECO)     release 1.5
======================================== ============== =============================== ===============================
setup slack, slow, OCV                   >= 0           +0.399 ns partition, +1.223 ns  +0.399 ns partition, +0.415 ns
                                                        top, +0.418 ns flat             top, +0.418 ns flat
hold slack, every corner and mode        >= 0           +0.029 ns partition, +0.059 ns  +0.029 ns partition, +0.076 ns
                                                        top, +0.067 ns flat             top, +0.020 ns flat
skew within a domain, flat, slow         0.6 ns         0.376 ns (clk_half)             0.510 ns (clk_quarter)
insertion from the clk_fast port, slow   5.0 ns         2.551 ns                        3.256 ns
power, workload, typical corner          none           59.8 mW partition, 256.1 mW top 59.8 mW partition, 256.3 mW top
top wire length                          none           3,572,150 um                    3,782,943 um
DRC and LVS                              clean          clean at both levels            clean at both levels
mutants caught, all modules              85%            83.3% (25 of 30) top, open      86.7% (26 of 30) top, and 95.0%
                                                                                        (19 of 20) in control logic
======================================== ============== =============================== ===============================

Release 1.4
-----------

Release 1.4 is the threshold ECO, a metal-only change on the base's routed
top, as the level ``firenzo_sfs_threshold`` (Threshold ECO in
``doc/eco.rst``), which release 1.5 builds from its RTL. The partition is
the base's ``sfs_search_base``, unchanged. Release 1.1, the 200 MHz grade and
the base stay as they were. Its figures come from release run 1.4
(``runs/release_1_4.rst``) and its record (``runs/threshold_eco.rst``).

What changes at the ports: a ``lock_threshold`` of 0 or below turns hits off
(Interface, Search arithmetic). Before the host's first ring load and after
``ring_rst_n`` alone no beam locks, and a locked beam unlocks at its next
dwell with its frequency and timing kept. Up to release 1.3 the zero
settings locked every beam on whatever its dwells held, so that an all-zero
dwell moved a beam's frequency by 0x4705. With a positive threshold nothing
changes.

What the revision is:

* 23 of the base top's 540 spare cells in three groups beside the settings
  registers and the compare, wired as NOR2, NAND2, OR2 and inverters in
  forms that leave no input tied, with three spare buffers on long wires
  (review case T3). No cell is added, removed, moved or resized.
* 51 nets rerouted: the 49 whose pins change and two neighbours that the
  router moved by a short jog to reach a spare output, all named in the
  ECO's frozen table (review case T1). Every other wire is the base's.
* The masks that change are Metal1 to Metal5 and Via1 to Via4, from a layer
  by layer comparison of the GDS (``make threshold-masks``). Every base layer
  and every cell below the top is the base's.
* The LEF, the pins and the partition are the base's. The hand-off of the
  revision is ``make threshold-handoff``, with the list of spares used, the
  nets changed and the mask list.
* The RTL, model, bench and case changes are patches in ``eco/threshold/``,
  applied after the overrun ECO's to a copy. The new cases are folded into
  the runs reset_ring and directed, so the top bench keeps its twelve runs
  (review cases T2 and T4).

The partition's RTL and the base's layouts are unchanged. Release run 1.4
(commit c5e317a) gave ``sfs_search_base``, ``sfs_search`` and
``sfs_search_200`` SIGNOFF PASS, and ``firenzo_sfs_threshold`` SIGNOFF OPEN
on the mutant bar alone, with the base's 30 mutants and verdicts (25 of 30,
``signoff/pending``), every other check passed, the frozen table and the
goals of no cell changed among them. Its own checks (spare check against the
cell plan, mask list, design checks, scan shift, reset check, loop unit
bench and hand-off) pass, each check seen to fail on a bad copy. The base's
tops and release 1.1's end SIGNOFF OPEN on the mutant bar alone, as in
release run 1.3. No ``--release`` run was made, since not every level is
SIGNOFF PASS.

Figures of release 1.4, from release run 1.4 and the threshold ECO's design
checks (``runs/threshold_eco.rst``):

======================================== ============== ===============================
target                                   limit          release 1.4
======================================== ============== ===============================
setup slack, slow, OCV                   >= 0           +0.399 ns partition, +1.223 ns
                                                        top, +0.418 ns flat
hold slack, every corner and mode        >= 0           +0.029 ns partition, +0.059 ns
                                                        top, +0.067 ns flat
power, workload, typical corner          none           59.8 mW partition, 256.1 mW top
cells added, removed, moved, resized     0              0, 0, 0, 0
nets rerouted                            none           51
masks changed                            metal and via  Metal1 to Metal5, Via1 to Via4
                                         only
DRC and LVS                              clean          clean at both levels
mutants caught, all modules              85%            83.3% (25 of 30) top, open
======================================== ============== ===============================

Release 1.3
-----------

Release 1.3 adds the ECO-ready base, the 180 MHz block to tape out, beside
release 1.1 and the 200 MHz grade, which it leaves as they were: release
run 1.3 rebuilt their ``final.def`` byte for byte from a clean checkout, and
their GDS equal release runs 1.1's and 1.2's with the time stamps left out
(``scripts/compare_gds.py``). The base is release 1.1's function (the frozen
RTL with the overrun ECO's patches at the top, the partition's RTL unpatched)
laid out afresh at 180 MHz with spare cells and decap cells, as the levels
``sfs_search_base`` and ``firenzo_sfs_base`` (Design plan, ECO-ready base).
Its figures come from release run 1.3 (``runs/release_1_3.rst``) and its
record (``runs/base.rst``).

What the base adds:

* Release 1.1's outline, core width, memory places, partition places and
  every signal pin of the top, held to release 1.1's layouts by ``make
  base-floorplan`` (Integration notes, ECO-ready base).
* Spare groups of two scan flops, nand2, nor2, two inverters, a buffer, mux2,
  xnor2, aoi22 and oai21 with their ties: six in each partition and 36 at the
  top, within 445 um and 342 um of every register and memory pin. The spare
  flops are sinks of their clock trees and lie on the scan chains. In the
  partition the groups at ``u_ctl`` and the south pins run on clk_quarter
  (review cases B2 and B3).
* Decap cells ahead of plain fill before detailed routing, 77.1 pF in each
  partition and 217.2 pF at the top, with plain fill beside every spare
  (review case B1).
* The partition at 51.80% of its core less the memories with its spares in,
  against a window top of 364,436 um2 (review case B4). To make room, setup
  is repaired at global routing only where it fails, and the partition's
  routed repair gives back area on paths with setup slack.
* GDS without time stamps at both base levels, so a rebuild is the same file.
* A spare check (``scripts/check_spares.tcl``) and a floorplan comparison
  (``scripts/compare_floorplan.py``) in the base's design checks, each seen
  to fail on bad inputs, the hand-off views with each level's spare list
  (``make base-handoff``), and the base in ``make signoff`` and in CI.

The RTL, testbench and reference model are unchanged. Release run 1.3
(commit eea43c6) gave ``sfs_search_base``, ``sfs_search`` and
``sfs_search_200`` SIGNOFF PASS, and ``firenzo_sfs_base``, ``firenzo_sfs``,
the ECO and ``firenzo_sfs_200`` SIGNOFF OPEN on the mutant bar alone (25 of
30, the same five survivors, ``signoff/pending``), with every design check,
the spare check, the scan shifts and the reset checks passed. No
``--release`` run was made, since not every level is SIGNOFF PASS.

Figures of the base and the grade, from release run 1.3 (commit eea43c6):

======================================== ============== =============================== ===============================
target                                   limit          ECO-ready base, 180 MHz         200 MHz grade
                                                        (to tape out)
======================================== ============== =============================== ===============================
search, 1,024th sample to eighth peak    34,000 cycles  33,333 (partition bench);       33,333 (partition bench);
                                                        33,577 at the top, an upper     33,577 at the top
                                                        bound
setup slack, slow, OCV                   >= 0           +0.399 ns partition, +1.223 ns  +0.305 ns partition,
                                                        top, +0.418 ns flat             +0.516 ns top,
                                                                                        +0.546 ns flat
hold slack, every corner and mode        >= 0           +0.029 ns partition, +0.062 ns  +0.017 ns partition,
                                                        top, +0.067 ns flat (shift,     +0.033 ns top,
                                                        fast)                           +0.093 ns flat
partition outline                        1,180,000 um2  1,179,763 um2 (1,404.48 by      the same
                                                        840 um), release 1.1's
top outline                              6,470,000 um2  6,468,941 um2 (5,775.84 by      the same, pins equal
                                                        1,120 um), all 208 pins equal
                                                        to release 1.1's
partition utilization                    51.5% to 52%   51.80% with its spares          51.75%
channels between partitions              40 um          39.84 um                        39.84 um
partition cells                          about 17,000   16,451 synthesized              16,470 synthesized
skew within a domain                     0.6 ns         0.376 ns (clk_half, slow,       0.464 ns (clk_half, slow,
                                                        flat)                           flat)
clk_fast to divided clock at crossings   0.5 ns         -0.216 to -0.058 ns slow,       -0.108 to +0.129 ns slow,
                                                        -0.073 to -0.007 ns fast        -0.035 to +0.056 ns fast
insertion delay from clk_fast port       5.0 ns         2.551 ns (slow, flat)           2.846 ns (slow, flat)
static IR drop                           2.0% / 1.0%    0.097% partition, 0.045% top    0.106% partition,
                                                                                        0.065% top
power, workload, typical corner          none           59.8 mW partition, 256.1 mW     66.3 mW partition,
                                                        top                             283.7 mW top
DRC and LVS                              clean          clean at both levels            clean at both levels
line and branch coverage                 90%            99.8% and 99.8% partition,      99.8% and 99.8% partition,
                                                        99.9% and 99.1% top             99.9% and 99.1% top
mutants caught, all modules              85%            93.3% partition; 83.3% (25 of   93.3% partition; 83.3%
                                                        30) top, open                   top, open
spare groups, reach to every register    520 / 420 um   6 a partition within 445 um,    none
and memory pin                           planned        36 at the top within 342 um
decap capacitance, typical               none           77.1 pF a partition, 217.2 pF   none
                                                        at the top
======================================== ============== =============================== ===============================

The base's flat, clock and spare figures are from the design checks of that
run. The grade's figures equal release run 1.2's.

Release 1.2
-----------

Release 1.2 adds the 200 MHz grade beside release 1.1, which it leaves
exactly as it was: ``make`` still rebuilds release 1.1's partition, top and
ECO ``final.def`` byte for byte. Their GDS files carry the time of each
rebuild in their headers, so they can be compared only with the time stamps
left out (corrected in release 1.3). The grade is release 1.1's function (the frozen RTL with
the overrun ECO's patches at the top) synthesized and laid out afresh at a
clk_fast period of 5.0 ns, as the levels ``sfs_search_200`` and
``firenzo_sfs_200`` (Design plan, Speed grade 200). Its figures come from
release run 1.2 (``runs/release_1_2.rst``) and its record
(``runs/grade_200.rst``).

What the grade adds:

* The outline, memories, partition places and every signal pin of the top
  are release 1.1's, so the grade drops into the same slot (Integration notes,
  Speed grade 200). The partition keeps release 1.1's core width and
  reaches 51.75% of it less the memories, inside 51.5% to 52%.
* Both levels are timed at 5.0, 10.0 and 20.0 ns with the same constraint
  files, which take the period from ``CLK_FAST_PERIOD``. In func the flow and
  synthesis hold ``test_mode`` and ``scan_en`` at 0 as sign-off does, and
  shift hold is repaired in shift (review case G1). The budgets at 200 MHz
  and review cases G1 to G5 are in Design plan and Design review.
* Hand-off views of the grade (``make grade-handoff``), and the design checks,
  scan shift and reset check on its layouts and RTL (``make grade-checks
  grade-scan-shift grade-reset-x``). The design checks gain mode enable, which
  times ``scan_en`` into every scan flop on clk_scan.
* ``make signoff`` builds and judges release 1.1 and the grade, every level
  and every check. CI adds the grade's lock, design and bench checks at
  5.0 ns and its layout through placement with the early sign-off of both
  levels.
* The loop unit bench's fault copy whose event queue wraps at 16 entries is
  in ``make eco-loop-bench``.

The RTL, testbench and reference model are unchanged. Release run 1.2 (commit 5ac8073) gave
``sfs_search`` and ``sfs_search_200`` SIGNOFF PASS, and ``firenzo_sfs``, the
ECO and ``firenzo_sfs_200`` SIGNOFF OPEN on the mutant bar alone (25 of 30,
the same five survivors, ``signoff/pending``), with every design check, the
scan shifts and the reset check passed. No ``--release`` run was made, since
not every level is SIGNOFF PASS.

Figures of release 1.1 and the grade, from release run 1.2 (commit 5ac8073):

======================================== ============== =============================== ===============================
target                                   limit          release 1.1, 180 MHz            200 MHz grade
======================================== ============== =============================== ===============================
search, 1,024th sample to eighth peak    34,000 cycles  33,333 (partition bench);       33,333 (partition bench);
                                                        33,569 at the top, an upper     33,577 at the top
                                                        bound
setup slack, slow, OCV                   >= 0           +0.663 ns partition, +0.758 ns  +0.305 ns partition,
                                                        ECO top, +0.739 ns flat         +0.516 ns top,
                                                                                        +0.546 ns flat
hold slack, every corner and mode        >= 0           +0.017 ns partition, +0.052 ns  +0.017 ns partition,
                                                        ECO top, +0.026 ns flat         +0.033 ns top,
                                                        (shift, fast)                   +0.093 ns flat
partition outline                        1,180,000 um2  1,179,763 um2 (1,404.48 by      the same
                                                        840 um)
top outline                              6,470,000 um2  6,468,941 um2 (5,775.84 by      the same, pins equal
                                                        1,120 um)
partition utilization                    51.5% to 52%   51.92% of the core less the     51.75%
                                                        memories
channels between partitions              40 um          39.84 um                        39.84 um
partition cells                          about 17,000   16,462 synthesized              16,470 synthesized
skew within a domain                     0.6 ns         0.462 ns (clk_half, slow,       0.464 ns (clk_half, slow,
                                                        flat)                           flat)
clk_fast to divided clock at crossings   0.5 ns         -0.101 to +0.393 ns slow,       -0.108 to +0.129 ns slow,
                                                        -0.068 to +0.169 ns fast        -0.035 to +0.056 ns fast
insertion delay from clk_fast port       5.0 ns         2.645 ns (slow, flat)           2.846 ns (slow, flat)
static IR drop                           2.0% / 1.0%    0.084% partition, 0.047% top    0.106% partition,
                                                                                        0.065% top
power, workload, typical corner          none           60.2 mW partition, 258.0 mW     66.3 mW partition,
                                                        ECO top                         283.7 mW top
DRC and LVS                              clean          clean at both levels and on     clean at both levels
                                                        the ECO
line and branch coverage                 90%            99.8% and 99.8% partition,      99.8% and 99.8% partition,
                                                        99.9% and 99.1% ECO             99.9% and 99.1% top
mutants caught, all modules              85%            93.3% partition; 83.3% (25 of   93.3% partition; 83.3%
                                                        30) top and ECO, open           top, open
======================================== ============== =============================== ===============================

Release 1.1's top figures are the ECO's. Its flat figures are from the design
checks on the ECO's layout.

Release 1.1
-----------

Release 1.1 is the top's overrun ECO database (``build/eco/layout``, built by
``make eco-final`` on release 1.0's routed top) with the partition of release
1.0 unchanged. Its figures come from release run 1.1 (``runs/release_1_1.rst``).

What changed since release 1.0, all at the ports of ``firenzo_sfs``:

============================= ===================================================================
review case                   change
============================= ===================================================================
C1 (an overrun took no entry) An overrun takes its carrier's next hop entry, and its kind 2 record
                              carries that beam in [59:52]. The processor sends one entry for every
                              marker that the partition takes, and resets the block only after a
                              kind 2 record with bit 51 set, which shows that it broke the entry rule.
V5 (repeated beam)            Two kind 1 or kind 2 records of one carrier in consecutive slots carry
                              their own beams.
E1 (beam queue overflow)      No record waits more than 67 clk_quarter cycles for the record engine,
                              and the engine's queues hold the worst case (Overrun ECO, Record
                              engine wait). A searched dwell's record is now ordered when its update
                              is ready, 35 to 69 clk_quarter cycles after its ``sffi_last``, so a
                              cancel or overrun record of the same carrier raised in that window can
                              come before it.
============================= ===================================================================

The processor rule that comes with the release: the hop entry for a carrier's
n-th marker is accepted at least four clk_quarter cycles before that
carrier's (n+4)-th marker arrives at the sample port (Integration notes).

The outline, pins, partitions and clock tree are release 1.0's. The ECO adds
383 registers on 50 new clock leaves beside released ones, and two top scan
chains grow from 1,426 to 1,642 and 1,593 flops. Its worst setup path, the
``scan_out[3]`` output budget, is 0.146 ns slower than in release 1.0 (new
wires beside its released wires, ``runs/eco.rst``).

Signed off, and open
--------------------

``sfs_search`` is signed off (SIGNOFF PASS). ``firenzo_sfs`` is not: the whole
sign-off of release 1.1 passes every check but the mutant bar, which is open
at 25 of 30 caught (26 needed). Sign-off's proofs of the five survivors stop
undecided at a fixed time-out, and four of them rest on simulation checks over
every bench run (``make bench-rules``), not on a proof (``signoff/pending``).
No ``--release`` run was made. The block carries no fill (Integration notes,
Fill).
