Release notes
=============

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
n-th marker is accepted at least four clk_quarter cycles before the carrier's
(n+4)-th marker reaches the block (Integration notes).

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
