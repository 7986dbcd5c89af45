grade-200
=========

The 200 MHz grade was built from release 1.1's sources with ``make
grade-search-final grade-search-views grade-top-final`` (``flow/grade.mk``,
eight threads a tool run) and judged with ``signoff run --record`` on
``signoff/sfs_search_200.toml`` and ``signoff/firenzo_sfs_200.toml``, then
with ``make grade-checks grade-scan-shift grade-reset-x``. The figures below
come from the layouts of commit 048daff (the design checks of commit
67eb350, whose only change is the enable mode of the checks). The
release's builds were rebuilt after each change to a shared file and compared
with release run 1.1's: the partition's, the top's and the ECO's ``final.def``
stayed byte for byte the same. Their GDS files were not compared, and each
rebuild writes a new time stamp into them (corrected in ``runs/base.rst``).

Synthesis and placement
-----------------------

The first synthesis at 5.0 ns used the partition's flow constraints, which
leave ``test_mode`` and ``scan_en`` free and time them on clk_fast. It came
out 1,856 um2 above release 1.1's netlist, three and a half times the grade's
area window, and its estimate named the latest path as ``test_mode`` into the
half-rate reset synchronizer, a path that never switches in func. With the
func constraints, which hold both at 0 as sign-off does (review case G1),
synthesis met 5.0 ns with 0.02 ns to spare by its own estimate and came out
1,035 um2 below release 1.1's at 5.555 ns::

    release 1.1, 5.555 ns, flow constraints   16,466 cells, area 745,584.6 (with the memories)
    grade, 5.0 ns, flow constraints           16,646 cells, area 747,432.5
    grade, 5.0 ns, func constraints           16,474 cells, area 744,549.8

Both levels are synthesized with the func constraints and placed with them.
The placed partition had clk_fast +0.463 ns at the slow corner with ideal
clocks (release 1.1 +0.865 ns at 5.555 ns), and the first placed top +0.497
ns.
Neither placed report nor either final report has a path from ``scan_en``.

Shift hold
----------

With the test ports held in func, the flow no longer pads the scan paths. A
new stage after the partition's clock tree reads the shift constraints and
repairs hold there. With the partition's usual 0.1 ns margin it added 651
cells (5,258 um2, utilization 52.7%) although the worst shift hold before
repair was +0.001 ns, since the shift constraints already carry the 0.1 ns
stub margin in their 0.15 ns hold uncertainty. A margin of 0.03 ns added 64
buffers (762 um2).

At the top the flat shift check at the fast corner failed by 23 ps, on
``hop_data[2]`` into ``u_hop.slot[6][2]``. Shift mode times the inputs from
the mean clk_scan arrival. The flow takes that mean over the top's registers
only, while flat timing and sign-off also count the partitions' flops, which
arrive earlier. Three runs settled the fix, before the top took the release's pins:

============================================ ================ ====================== ==============
top shift repair                             hold buffers     flat shift hold, fast  top cells (um2)
============================================ ================ ====================== ==============
margin 0.05 ns (as released)                 --               -0.023 ns              698,170
margin 0.2 ns on every shift path            2,127            +0.085 ns              713,384
margin 0.05 ns, inputs 0.12 ns later (lead)  17               +0.043 ns              700,161
============================================ ================ ====================== ==============

A margin of 0.12 ns on every path had left +0.007 ns, so the flow sees the
inputs about 0.11 ns kinder than flat timing. The lead asks that of the
inputs alone (``shift_input_lead`` in ``flow/grade_200/firenzo_sfs.tcl``).

Pins
----

The grade's top takes every signal pin from the released floorplan
(``scripts/pins_from_def.py``), so its pins are release 1.1's to the
nanometre. We tried the same for the partition, whose pins lie inside the top.
With the release's pins the routed partition reached 364,419 um2 (52.0%, 17
um2 under the window's top) and sign-off setup was -0.070 ns, on
``u_replay.half_toggle`` into ``u_replay.elem_i[5]`` behind a 138 fF wire. The
partition's pins are therefore placed afresh, on the same sides and spans.
The top's sample pins then lie at the release's places and no longer straight
above the partition's sample pins, and the sample paths keep their budgets
(below).

Before and after
----------------

Release 1.1 is release run 1.1 (``runs/release_1_1.rst``): its partition and
its ECO top. Setup is at the slow corner in func with 5% OCV, hold at the fast
corner. TNS is zero wherever the WNS is positive, so only the WNS is listed.
The per-clock figures are sign-off's timing tables, grouped by the capturing
register's clock (``scripts/slack_by_clock.py``). The top's sign-off times the
partitions through their views, so its clk_fast endpoints are the top's own
few.

============================== ============== ================== ================ ===================
figure                         ``sfs_search`` ``sfs_search_200`` top, release 1.1 ``firenzo_sfs_200``
============================== ============== ================== ================ ===================
setup clk_fast (ns)            +0.663         +0.305             +3.119           +2.343
setup clk_half (ns)            +1.463         +1.413             +1.022           +1.224
setup clk_quarter (ns)         +1.534         +1.844             +1.916           +1.965
setup from memory outputs (ns) +1.957         +1.413             +0.758           +0.911
setup at output ports (ns)     +2.232         +0.982             +0.758           +0.911
worst setup, any check (ns)    +0.663         +0.305             +0.758           +0.516
hold, func, fast (ns)          +0.121         +0.109             +0.100           +0.116
hold, shift, fast (ns)         +0.017         +0.017             +0.052           +0.033
cell area (um2)                363,903        362,711            688,922          701,884
partition utilization          51.92%         51.75%             --               --
port buffers added             193            191                173              183
repair buffers added           555            280                3,310            5,322
hold buffers added             495            487                442              581
cells resized                  2,305          1,974              7,254            6,378
power, workload, typical (mW)  60.2           66.3               258.0            283.7
wire length (m)                1.262          1.220              3.210            3.673
clk_fast insertion, slow (ns)  --             --                 2.645            2.846
worst skew in a domain (ns)    --             --                 0.462 (half)     0.464 (half)
clk_fast to divided, slow (ns) --             --                 -0.101 to +0.393 -0.108 to +0.129
clk_fast to divided, fast (ns) --             --                 -0.068 to +0.169 -0.035 to +0.056
============================== ============== ================== ================ ===================

The buffer and resize counts are the flow's own repair lines summed over its
stages (for the top, release 1.0's flow, since the ECO adds cells of its own).
Insertion, skew and the crossing difference are the design checks' flat
figures (``make eco-checks`` in release run 1.1, ``make grade-checks`` here).
The partition's worst setup is 0.358 ns below release 1.1's, about the 0.555
ns that the shorter period takes less what synthesis and repair won back.

Worst clk_fast paths
--------------------

The three worst clk_fast endpoints of the partition at the slow corner in
sign-off:

=== ============================================ ======== =================================================
no. path                                         slack    what limits it
=== ============================================ ======== =================================================
1   ``u_replay.half_toggle`` (clk_half) to       +0.305   a clk_half to clk_fast crossing (0.25 ns of
    ``u_replay.elem_i[5]``                                uncertainty) of nine cells, 1.35 ns of it in one
                                                          ``a22oi_1`` driving a 126 fF wire to the register
2   ``u_replay.half_toggle`` to                  +0.386   the same select fan-out into the next element bit
    ``u_replay.elem_i[4]``
3   ``u_diff_product.d_valid`` to                +0.434   14 cells: the valid's fan-out tree into the sign
    ``u_correlator.signs[29]``                            register's enable, then a 0.64 ns hold delay cell
                                                          that the same register needs at the fast corner
=== ============================================ ======== =================================================

Release 1.1's worst clk_fast path, the correlator adder from ``stage3_i``
into ``odd_i``, is not among them. The first two are long wires from weak
gates, which a slew bound in the partition's repair would shorten at some
area; with 1,725 um2 left below the window's top there is room for it.

Checks on the grade's layouts
-----------------------------

The partition's whole run with ``--record`` (``runs/signoff.csv``) ended::

    SIGNOFF PASS sfs_search_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run in the work tree (commit 5ac8073's layouts) passed lock,
design, bench, placement, structure, grid, antenna, parasitics, electrical,
slack, corners, crossings, equivalence, macros, constraints, clocks,
exceptions, coverage, routing, power, gatesim, IR drop and the RTL check, and
left the mutant bar open (25 of 30, the pending row). Its LVS and levels
checks failed: the partition had been rebuilt after its own run, and its GDS,
whose header carries the time it was written, no longer matched the one that
run judged, so nothing showed the macro clean. The run was stopped in DRC.
Release run 1.2 judged both levels in order from one build of the same
layouts (``runs/release_1_2.rst``), and its verdicts are the grade's::

    SIGNOFF PASS sfs_search_200: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_200 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

LVS and levels passed there, DRC too (2,642 s). The top's area, power and
wire length in the table below are from that run, and its slack figures
equal the work tree's run.

Design checks (``make grade-checks``), with the crossing report of each
corner::

    flat_timing func slow: setup WNS 0.546 ns, hold WNS 0.279 ns: PASS
    flat_timing func fast: setup WNS 1.704 ns, hold WNS 0.093 ns: PASS
    flat_timing shift slow: setup WNS 7.953 ns, hold WNS 0.279 ns: PASS
    flat_timing shift fast: setup WNS 8.457 ns, hold WNS 0.093 ns: PASS
    flat_timing enable slow: setup WNS 7.953 ns, hold WNS 0.279 ns: PASS
    flat_timing enable fast: setup WNS 8.457 ns, hold WNS 0.093 ns: PASS
    scan_en setup      18442 endpoints, WNS 19.068 ns     (enable, slow)
    scan_en hold       18442 endpoints, WNS 0.133 ns      (enable, fast)
    clock_checks func slow: clk_fast insertion 2.846 skew 0.159, clk_half insertion 2.875 skew 0.464,
      clk_quarter insertion 3.125 skew 0.413, crossing 0.129, clock slew margin 0.520: PASS
    clock_checks func fast: clk_fast insertion 1.235 skew 0.054, clk_half insertion 1.253 skew 0.188,
      clk_quarter insertion 1.397 skew 0.203, crossing 0.056, clock slew margin 0.347: PASS
    utilization sfs_search: 51.75% of the core less the memories, limits 51.5% to 52.0%: PASS

Mode enable is shift with ``scan_en`` free and timed on clk_scan like
``scan_in``, so that the enable's paths into every scan flop are timed (review
case G1). Sign-off holds ``scan_en`` at 1 in shift and cannot time them. A
copy of the constraints that holds ``scan_en`` in mode enable stopped the
check with "scan_en reaches no timed setup endpoint", run once by hand.

The scan shift (``make grade-scan-shift``) passed every chain at its layout
length, four in the partition and twenty in the top (chains 16 to 19 of 1,522,
1,522, 1,522 and 1,521 flops), and failed its three bad inputs. The
four-state reset check (``make grade-reset-x``) passed all four seeds on the
ECO's patched RTL at a 5.0 ns clk_fast period; it is an RTL simulation and
does not read the layouts.

Review cases
------------

======== ====================================================================================
case     covered by
======== ====================================================================================
G1       no ``scan_en`` path in the placed and final func reports of either level; ``scan_in``
         timed in shift by sign-off (hold +0.017 ns partition, +0.033 ns top) and ``scan_en``
         in mode enable by the design checks; the scan shift on both layouts
G2       utilization 51.75% and the floorplan check; die areas 1,179,763 and 6,468,941 um2,
         each within its goal in sign-off
G3       the sample paths in sign-off, from the ports' budgets: setup at the slow corner
         +0.578 ns in the partition (18 paths, release 1.1 +1.072 ns) and +0.627 ns at the top
         (72 paths, +1.541 ns); hold at the fast corner +0.124 ns and +0.223 ns
G4       every crossing register pair within -0.108 to +0.129 ns (slow) of the 0.5 ns limit, and
         flat setup of every crossing met
G5       every path from a memory output met in sign-off at the slow corner: +1.413 ns in the
         partition, +0.911 ns at the top
======== ====================================================================================

Not run or open
---------------

The mutant bar of ``firenzo_sfs_200`` stays open as release 1.1's does
(``signoff/pending``): 25 of 30 caught, the same five survivors. No ECO stage
was needed on the grade's routed databases, since every check passed from the
flow. The partition's first two clk_fast paths above are listed as a
weakness, not fixed.
