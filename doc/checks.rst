Design checks
=============

Sign-off times each level on its own, and the top sees the four partitions
only through their Liberty views. Several numbers of the specification need
both levels at once: the insertion delay from the ``clk_fast`` port to a flop
deep in a partition, the skew of a domain whose sinks lie in the top and in all
four partitions, and the timing of paths that cross a partition's edge. The
checks in ``scripts/`` measure these on the routed design, with the top's
netlist and the partition's netlist placed four times, each with its own
extracted parasitics. They also hold the partition's utilization to its limit.

Every check reads what is in ``build/`` when it runs and rebuilds no layout.
Each writes a report into ``build/checks/`` whose last line is its verdict,
PASS or FAIL, and exits non-zero on FAIL. A missing input, a SPEF that does
not fit its netlist, or a figure that cannot be read stops the check with an
error, which fails it too.

Limits
------

The limits stand once, in ``scripts/check_limits.tcl``.

=========================== ========= ==================================================
check                       limit     measured over
=========================== ========= ==================================================
insertion delay             5.0 ns    every register and memory clock pin on clk_fast,
                                      clk_half and clk_quarter, from the clk_fast port
skew within a domain        0.6 ns    clk_fast, clk_half, clk_quarter and clk_ring, the
                                      top's sinks and all four partitions' together
clk_fast against a divided  0.5 ns    every register pair on a timed path between
clock at crossings                    clk_fast and clk_half or clk_quarter, either way
clock slew                  Liberty   every leaf pin of the clock network
setup and hold              WNS >= 0  the whole flat design
utilization                 51.5% to  standard cells over the partition's core less
                            52%       its four memories
=========================== ========= ==================================================

The same file holds the 40 um limit on the channels between partitions, which
``make check-top-floorplan`` applies to the top's floorplan together with the
partition row and the memories' places. ``make check-top-floorplan-fault``
moves ``u_search1`` 1 um east and expects that check to fail on the 40.84 um
channel.

Running
-------

``make checks`` extracts both routed levels if their databases changed, then
runs every check, two sessions at a time, and lists the verdicts. It takes
about a minute. ``make checks-fault`` feeds each check a bad input and passes
only when every check fails as it must (see Bad inputs). ``make signoff`` runs
the whole sign-off of every level, then the design checks of every layout,
and fails unless each level ends SIGNOFF PASS and each check passes. A level
that fails does not stop the levels after it.

The timing checks run once for each mode (func and shift) and corner (slow and
fast), each in a session of its own with one corner's libraries loaded. With
two corners in one session the divided clocks take the slow corner's latency
up to the gate trio at the fast corner as well.

The 200 MHz grade's layouts get the same checks (``make grade-checks``, with
``make grade-scan-shift`` and ``make grade-reset-x``) and one more mode,
enable. It is shift with ``scan_en`` left free and timed on clk_scan like
``scan_in``, so that the enable's paths into every scan flop are timed, which
sign-off cannot do because its shift mode holds ``scan_en`` at 1. Its report
adds the worst setup and hold of the paths from ``scan_en`` and stops if
``scan_en`` reaches no timed endpoint. A copy of the constraints that held
``scan_en`` in mode enable stopped it, in a run by hand
(``runs/grade_200.rst``).

Parasitics
----------

``make spef`` extracts each level's ``final.odb`` with the kit's rules and
writes ``build/sfs_search/spef/sfs_search.spef`` and
``build/firenzo_sfs/spef/firenzo_sfs.spef``. These files are hand-off views
too. The kit's extraction rules hold a single corner, so one file per level
serves the slow and the fast corner alike. A SPEF is written again only when
its database's content changes.

The flat design reads the top's SPEF and then the partition's SPEF once for
each instance (``read_spef -path u_searchN``). Every driver must then have its
parasitics. The only exception is a memory output that the design leaves open (the upper
data bits of the beam memory and the accumulators' ``B_DOUT``), which has no
wire and so no entry in the SPEF. Such a driver must have no load.

Measurements
------------

A sink is the clock pin of a flop, a latch or a memory. The lockup latches
count, and the clock gates do not. A sink's arrival is the midpoint of the
early and late arrival of the clock's rising edge. The SDC derates cells and
wires by 5% each way, so the midpoint is the arrival without derate. Skew and
crossing differences use this arrival. The insertion delay takes the late
arrival, derate included, because it is a bound on the longest tree.

The divided clocks are generated at the gate trio on the clk_fast trunk, and
their arrival counts from the clk_fast port, so the insertion delay of every
domain includes the trunk and the trio. clk_ring comes from its own port and
is held to the skew limit only.

A crossing pair is the launching and the capturing clock pin of a timed path
from clk_fast to a divided clock or back. The difference is the clk_fast
register's arrival less the divided clock register's, so a positive number
means that clk_fast comes later. For example, a pair from a clk_fast register
in ``u_packer`` to a clk_quarter register in ``u_ctl`` at -0.07 ns has its
clk_quarter register clocked 70 ps after its clk_fast register. Pairs are
filed under the level of the capturing register. A few crossings lie in the
top, which is listed beside the four partitions.

The slew limit at a pin is the timer's, which is the least of the Liberty
pin's ``max_transition``, its library's default and any
``set_max_transition`` of the SDC. Neither ``constraints/firenzo_sfs.sdc`` nor
the sign-off helper it sources sets one, so every limit comes from Liberty:
2.5074 ns on the standard cells at both corners, and 0.5952 ns (slow) and
0.38 ns (fast) on the memories' clock pins. The report names the source of the
limit in each run.

Utilization counts every standard cell except the kit's spacer cells (fill
and decap cells), so antenna diodes, tie cells and the base's spare groups are
included. The kit has no tap cells. Release 1.1's routed hold repair refilled
its partition's rows with 95 decap cells, and the base fills with decap
cells ahead of plain fill. The core is the outline of the rows, and the memories'
own area is taken off it, halos excluded. The figure is read from the routed
``final.def``. It must lie in a window, because a partition below 51.5% is
larger than its cells need, and the outline goal of 1,180,000 um2 leaves no
room to widen one above 52%.

Reports
-------

=================================== ===========================================================
file in ``build/checks/``           content
=================================== ===========================================================
``flat_timing_MODE_CORNER.rpt``     setup and hold WNS, TNS and failing endpoints, the same by
                                    kind of check and capturing clock and for the paths across
                                    the partitions' edges by the levels they start and end in,
                                    then the worst paths in full
``clock_checks_MODE_CORNER.rpt``    in func, each domain's sinks by level, insertion and skew,
                                    and the crossing summary; in both modes, clock slew by cell
                                    pin with each worst pin
``crossings_CORNER.rpt``            every crossing pair with both arrivals and the difference,
                                    by partition and direction, and a summary line for each
                                    partition, direction and corner with the least and greatest
                                    difference and the worst pair
``utilization.rpt``                 core, memory, cell and fill areas and the utilization
``*.log``                           the session's own log
=================================== ===========================================================

The crossing reports are the crossing arrival report of the hand-off views.

Bad inputs
----------

``make checks-fault`` builds its inputs in ``build/checks/fault/`` and expects
every check to fail on them, each for the reason it was built for.

================= ====================================================== =====================================
check             bad input                                              must fail on
================= ====================================================== =====================================
``flat_timing``   partition SPEF for ``u_search2`` with 100,000 times    setup or hold WNS
                  the resistance on its ``clk_fast`` pin net
``clock_checks``  the same                                               insertion and skew of clk_fast, the
                                                                         crossings of ``u_search2``, clock
                                                                         slew
``flat_timing``   no top SPEF                                            the missing input
``utilization``   partition DEF without its rows above 700 um            utilization above 52%
``utilization``   partition DEF with every row again 840 um higher       utilization below 51.5%
================= ====================================================== =====================================

Checks of the base
------------------

The ECO-ready base's layouts get the same checks in modes func, shift and
enable (``make base-checks``, with ``make base-scan-shift`` and ``make
base-reset-x``), and two more, which write into ``build/base/checks/``.

``scripts/check_spares.tcl`` reads a level's routed database with its spare
list and its settings. It fails unless every planned cell of every listed
group is there as ``spare_<group>_<cell>``, of the planned master and placed;
every gate input is driven by a low tie and every gate output drives nothing;
gates and ties are dont_touch; each flop's ``D`` is on a low tie, ``RESET_B``
on a high tie and ``SCE`` behind ``scan_en``; each flop's clock pin hangs on a
clock buffer whose tree starts at the group's listed clock, with at most
eight sinks on that leaf; each flop lies on a chain traced from a
``scan_in`` port to a ``scan_out`` port through flops, lockup latches and the
buffers and inverters of repair; no decap cell abuts a spare; and every
register and memory pin of the level has a spare of each master within the
settings' ``spare_reach`` (Manhattan distance between cell centres and pin
centres). Its report lists each spare flop's clock, leaf and chain and ends
with the farthest point.

``scripts/compare_floorplan.py`` compares a level's layout with release
1.1's: the die, the rows' outline, every memory and partition instance's place
and orientation, and at the top every signal pin's direction, layer, shape and
place. It fails on a line of the DEF that it cannot read.

================================ ====================================================== =====================================
check                            bad input                                              must fail on
================================ ====================================================== =====================================
``check_spares``                 partition with ``spare_r0c0_nand2`` unplaced           the unplaced spare
``check_spares``                 partition with input B of ``spare_r0c1_nor2`` open     the input that is not tied low
``check_spares``                 partition without group r1c1, spare list kept          the missing spares
``check_spares``                 the same, with r1c1 struck from the spare list         a register beyond the reach
``compare_floorplan``            base top with ``clk_ring`` moved by one unit           the moved pin
================================ ====================================================== =====================================

``make base-spares-fault`` and ``make base-floorplan-fault`` build these
inputs and pass only when each check fails as it must.

Checks of the threshold ECO
---------------------------

The threshold ECO's layout gets the same design checks in func, shift and
enable (``make threshold-checks``), the scan shift through all twenty chains
with the base's partition (``make threshold-scan-shift``) and the reset
check on its patched RTL (``make threshold-reset-x``), and three more, which
write into ``build/threshold/checks/``.

With ``CELL_PLAN`` set, ``scripts/check_spares.tcl`` holds every spare that
the cell plan names to it: each named pin on exactly the named net, each
other input still on a low tie, and the loads of the plan's compare net
(from the base's DEF) moved to the gated net. Every other spare is held to
the spare list as for the base. ``scripts/mask_list.py`` compares the base
top's GDS with the ECO's, shape by shape on each layer and datatype and cell
by cell, writes the layers that differ with the kit's names, and fails if one
of them is not a metal or via layer or if any cell below the top differs.
``scripts/compare_lef.py`` holds the ECO's abstract to the base's, pin by pin
in any order, since the database that the ECO reads back from DEF lists the
supply pins first.

================================ ====================================================== =====================================
check                            bad input                                              must fail on
================================ ====================================================== =====================================
``check_spares``                 ECO top with input B of ``spare_r1c7_nand2`` on        the pin off its planned net
                                 ``threshold_nor_0_1``
``check_spares``                 ECO top with ``rebuffer12174/A`` back on ``_01776_``   the load that was not moved
``check_spares``                 ECO top with input B of ``spare_r1c6_xnor2`` open      the unplanned input not tied low
``mask_list``                    ECO GDS with one contact added in the top cell         a base layer that differs
``mask_list``                    ECO GDS with a Metal1 box added in ``sg13g2_inv_1``    a library cell that differs
``compare_lef``                  ECO abstract with ``clk_fast`` 10 nm to the right      the moved pin
================================ ====================================================== =====================================

``make threshold-spares-fault``, ``make threshold-masks-fault`` and ``make
threshold-lef-fault`` build these inputs and pass only when each check fails
as it must. ``make threshold-loop-bench`` also runs the loop's unit bench on
the base's RTL, where the worked case must fail.

Checks of the ring settings copy
--------------------------------

Release 1.6's top is laid out afresh, so it gets the base's design checks
(``make ring-checks``: flat timing in func, shift and enable at both corners,
the clock checks and the crossing report, the floorplan against release 1.1's
and the spare check), the scan shift through all twenty chains (``make
ring-scan-shift``), the reset check on its patched RTL (``make
ring-reset-x``), the hand-off with its abstract held to the base's pin by pin,
all but the pins' antenna areas, which come from its own wiring (``make
ring-handoff``) and that comparison's bad copy (``make
ring-lef-fault``). Two benches show the settings copy on the earlier RTLs.

``make ring-checks`` also times the order of a ``ring_rst_n`` fall at the
settings copy (review case R6) with ``scripts/ring_reset_order.tcl``, on the
flat routed design at each corner. Timing runs through the registers'
asynchronous reset, and the fall's latest arrival at the clear synchronizer
(``u_ring.u_clear_sync``) must come before its earliest arrival at any of the
292 ``ring_settings`` inputs. A copy of the top's SPEF whose net into the
clear synchronizer has 100,000 times its resistance must fail it.

``make ring-unit-bench`` runs ``tb/sfs_ring_tb.sv``, a bench of the ring unit
that places every clk_ring edge itself and delays each settings bit on its way
to clk_quarter. The delayed value is forced onto ``ring_settings``, which only
the clk_quarter copy reads, and it comes from an unforced twin of the ring
unit, so it follows the load and reset rules of the RTL under test. The bench
sweeps a load across the release of ``rst_n`` (case A) and of ``ring_rst_n``
(case B) in 1 ns steps with the settings 0 to 21 ns late, holds
``ring_rst_n`` after one, two and three loads (case C), loads during
``rst_n`` (case D), and drops ``ring_rst_n`` 1 to 120 ns after a load edge
at six phases of that edge against clk_quarter (case E, with a seventh delay
setting that brings the threshold's low byte 2 ns after the register and the
rest 10 ns). Every load that no ``ring_rst_n`` fall meets must be in
clk_quarter within four clk_quarter cycles, the zeros within four clk_quarter
cycles of a ``ring_rst_n`` fall, and a monitor fails any value that is neither
zero nor a loaded word. Case E does not judge whether the load that the fall
meets arrives before the zeros or is dropped (Interface, Resets). The target
fails unless the patched RTL passes, release 1.5's RTL fails case E with a
mixed copy under the split delay, and release 1.4's RTL, wired as release 1.4
wires it, fails cases A and C. ``make ring-bench-released`` runs the top
bench's reset_ring with the ring cases on release 1.4's RTL and fails unless
the update under a held ``ring_rst_n`` (dwell 33) and the window read just
after a release (dwell 34) fail there.

Premise checks in simulation
----------------------------

Five mutants of the top up to release 1.4 survive sign-off because their
proofs stop undecided at the CPU limit (Top mutant bar, third attempt). For
four of them the claim that no port shows them rests on a property of the
design, and ``tb/premise_rules.sv`` checks each property in every run of both
testbenches, with one checker module for each. Release 1.5's mutant 95 has a
checker of its own in ``tb/pick_premise_rules.sv``, which shares the first
file's error count. ``make bench-rules`` binds both inside the design beside
the memory rules, fails a run in which either reports an error or the pick
checker prints no count, and fails a level at which no run launches a
search. Sign-off's own bench compiles neither.

======= =================================== ==========================================================
mutant  checker, bound in                   checked
======= =================================== ==========================================================
4       ``fill_premise_rules`` in           every product with ``d_valid`` high and ``d_first`` low
        ``sfs_correlator``, for ``fill``    comes after a product with both high since the last fall
        never reset                         of the correlator's reset
10      ``replay_premise_rules`` in         every stream taken by the unit (``in_valid`` high,
        ``sfs_diff_product``, for the hold  ``in_sffi`` low) runs from its ``in_first`` element to its
        of ``previous_i``                   last without a gap, and no element is taken outside a
                                            stream
28, 30  ``seen_premise_rules`` in           ``symbol_seen`` equals ``symbol_toggle`` and
        ``sfs_search_ctl``, for             ``load_seen`` equals ``load_toggle`` at every release of
        ``symbol_seen`` and ``load_seen``   ``rst_fast_n``, and a copy of each seen register without
        never reset                         reset matches it at every clk_quarter edge out of reset
95      ``pick_premise_rules`` in           no search is launched from IDLE while both banks are full
(1.5)   ``sfs_search_ctl``, for ``pick``    and windowed, so ``pick`` never chooses between them
        with ``!newest`` stuck at 1
======= =================================== ==========================================================

Mutant 95 was drawn in release 1.5's sign-off. ``pick`` chooses the older bank
only when both banks are eligible in IDLE, and Interface makes that state
unreachable: a marker while a bank fills cuts that dwell short, so banks fill
one at a time in dwell order, and windows come in dwell order, so the older
dwell is eligible first and is launched at once. The checker samples at the
rising edge, because ``bank_full`` comes from the clk_fast packer and can
change after the falling edge of the gated clk_quarter. ``make bench-rules``
also runs the partition's late run on a copy of the RTL that holds a launch
until every announced dwell has its window, which must fail the checker. The
other two survivors of that draw, 92 and 101, show at the ports, and the
shared and overlap runs gained a section each that fails on them
(``runs/ring_copy.rst``, Mutants).

Each checker samples its inputs on the falling edge of its clock, so it sees
what the next rising edge takes.

The correlator's ``fill`` reaches a register only through ``fill_next`` in a
cycle with ``d_valid`` high and ``d_first`` low. A first product sets
``fill_next`` to 1 whatever ``fill`` holds, and ``tap_even`` and
``tap_pair_first`` matter only together with ``tap_valid``, which needs
``d_valid``. The checker therefore counts every valid product that is not a
first as a read of ``fill``. This reading of the RTL is not itself simulated.
The assertion on ``stream_open`` reads ``fill`` in every cycle, but it is not
part of the netlist.

A hypothesis's stream has 2 x (PASSES x 512 + TAPS / 2) elements (4,160 with
64 taps). These are the upper sample of word 511, both samples of each
following word and the lower sample of the last word. ``previous_i`` holds in
every cycle without a take, so with no gap inside a stream the held value
never reaches a valid product. Without a gap, the correlator's delay line also
holds only valid products at each sum.

A seen register that loses its reset copies its toggle on every clk_quarter
edge, in reset as well. The copy without reset in the checker does the same,
from the toggle as it stood before the edge. Note that on the released RTL the
equality at the release of ``rst_fast_n`` follows from the resets alone, since
``rst_n`` clears both registers and the fast domain cannot toggle before its
release. It is the comparison with the copy without reset that shows the
mutants' premise. The checker also requires, before each release, at least one
clk_quarter edge with the control out of reset and the fast domain still in
reset, which is where the seen registers take the cleared toggles.

Every run prints one line, for example::

    premise rules: fill 40 streams (166320 products), replay 40 streams (166400 elements), seen copies 1 releases (42844 edges), 0 errors

A run passes only with this line and 0 errors. A
premise with a count of 0 is printed as not exercised, and a level fails when
a premise is exercised in none of its runs. The counts over all runs of the
RTL in ``rtl/`` are:

=============== ============== ================ ===================
level           fill streams   replay streams   releases of
                                                ``rst_fast_n``
=============== ============== ================ ===================
``sfs_search``  226            225              12
``firenzo_sfs`` 1,075          1,051            68
=============== ============== ================ ===================

A stream cut by a reset counts toward the fill and not toward the replay.

Each check is seen to fail on a copy of the RTL in
``build/bench_rules/premise_rtl/COPY``, in the partition's ``searches`` run.
``make bench-rules`` fails unless each copy fails with its own message.

======= =============================================== ======================================================
copy    change                                          must fail on
======= =============================================== ======================================================
fill    ``sfs_diff_product`` gives a valid product on   ``fill read by a product before a first product has
        the ``in_first`` element, one element early     written it since reset``
replay  ``sfs_replay`` drops the upper sample of word   ``replay stream stalls after element 200 of 4160``
        100
symbol  ``symbol_seen`` resets to 1 and is copied only  ``symbol_seen 1, symbol_toggle 0 when the clk_fast
        while ``rst_fast_n`` is high                    domain leaves reset`` and the copy without reset
load    ``load_seen`` takes the inverse of              ``load_seen 1, load_toggle 0 when the clk_fast domain
        ``load_toggle`` while ``rst_fast_n`` is low     leaves reset``
toggle  ``symbol_toggle`` resets to 1                   ``symbol_seen 0 where a copy without reset holds 1``
======= =============================================== ======================================================

The partition's bench passes the copies with ``symbol_seen`` or
``symbol_toggle`` reset to 1, so these faults show in the premise checks alone.
