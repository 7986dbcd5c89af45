base
====

The ECO-ready base was built from release 1.1's sources with ``make
base-search-final base-search-views base-top-final`` (``flow/base.mk``, eight
threads a tool run) and judged with ``signoff run --record`` on
``signoff/sfs_search_base.toml`` and ``signoff/firenzo_sfs_base.toml``, then
with ``make base-checks base-spares-fault base-floorplan-fault
base-scan-shift base-reset-x``. The partition's tries below ran in the work
tree before commit 7dc3baf, each from global placement on (40 s to GDS).
The final layouts are those of commit 7dc3baf. Release run 1.3
(``runs/release_1_3.rst``) rebuilt them from a clean clone and judged both
levels again.

Spare groups in the partition's window
--------------------------------------

The first layout without spares, with the grade's flow at 180 MHz, came to
362,318 um2 (51.70%), 1,585 um2 below release 1.1's partition, with
+0.893 ns of clk_fast setup in the flow's final report. A group is
243.1 um2, so six to eight groups looked possible.

=============================================== ============ =========== ==============
try                                             cells        utilization flow clk_fast
=============================================== ============ =========== ==============
no spares, the grade's flow                     362,318 um2  51.70%      +0.893 ns
8 groups (4 by 2)                               364,970 um2  52.08%      +0.779 ns
6 groups (3 by 2)                               365,892 um2  52.21%      +0.826 ns
6 groups, setup repair at global routing only   364,422 um2  52.00%      +0.786 ns
where it fails
8 groups, that and area recovery after routing  365,300 um2  52.12%      +0.282 ns
6 groups, that and area recovery after routing  363,036 um2  51.80%      +0.418 ns
=============================================== ============ =========== ==============

Six groups came out larger than eight. The stage reports showed the cause:
at global routing, with no endpoint failing (+0.779 ns), the repair resized
554 cells, 546 of them up, and the scan flops upsized to ``sdfrbpq_2`` went
from 76 to 231::

    [INFO RSZ-0051] Resized 554 instances: 546 up, 0 up match, 8 down, 0 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

The base therefore repairs setup at global routing only where it fails,
which removed that step's growth (+620 um2 there instead of +2,204 um2). The
rest of the spread between layouts is the hold repair after the tree and
after routing (179 hold buffers and 140 resized cells in the routed round of
the final layout). At 52.00% the layout had no margin, so the partition's
routed repair now also gives back area on paths with setup slack. Its first
round took the flow's worst slack from +0.785 to +0.405 ns and 432 cells
down::

    [INFO RSZ-0051] Resized 462 instances: 30 up, 0 up match, 432 down, 0 VT

With a setup margin of 0.3 ns or none the recovery stopped at the same
slack and the layouts differed by 2 um2. Eight
groups missed the window in every try, so the partition has six. The same
settings, rebuilt, gave the same ``final.def`` byte for byte.

Spare groups at the top
-----------------------

The top's first grid was 12 by 2 over the band. Its spare check failed on
the reach::

    FAIL: u_reference.ref_chips\[44\]$_DFF_P_ is 1168.4 um from the nearest sg13g2_buf_2 spare, over the planned 420.0 um

The fresh top places 1,007 cells, 108 registers among them, in the 16 um
strip between the partition row and the north edge of the die (the grade's
top places 1,193 there, release 1.1's 72 input buffers and 53 hold
buffers). A row of 12 groups
in that strip brought the farthest register to 341.8 um.

Checks of the spare check
-------------------------

The check's first runs found every partition chain broken after a few
hundred flops. It stopped at any memory pin on a flop's output and did not
follow the inverter pairs of repair, and both are mended. The chains it
traces equal the stitch log's lengths (775, 775, 775 and 772 in the
partition, 1,540, 1,540, 1,540 and 1,539 at the top). ``make
base-spares-fault`` fails the check on four bad copies of the partition::

    check_spares failed the unplaced copy, as it must: FAIL: spare_r0c0_nand2 is not placed (NONE)
    check_spares failed the open_input copy, as it must: FAIL: input B of spare_r0c1_nor2 is not tied low
    check_spares failed the group_removed copy, as it must: FAIL: spare_r1c1_flop0 is missing
    check_spares failed the group_struck copy, as it must: FAIL: u_diff_product.product_qq\[15\]$_DFF_P_ is 621.4 um from the nearest sg13g2_nand2_1 spare, over the planned 520.0 um

``make base-floorplan-fault`` fails the floorplan comparison on a copy of the
top with ``clk_ring`` moved by one database unit.

Spare report
------------

``make base-checks`` on the final layouts::

    spares sfs_search: PASS (6 groups, 90 cells, 4215 registers and memory pins within 445.0 um, 3557 decoupling cells, none beside a spare)
    spares firenzo_sfs: PASS (36 groups, 540 cells, 6797 registers and memory pins within 341.8 um, 9926 decoupling cells, none beside a spare)
    compare_floorplan sfs_search: PASS (4 macros, pins not compared)
    compare_floorplan firenzo_sfs: PASS (6 macros, 208 pins equal)

In the partition the farthest point is ``u_correlator.line_q[32][3]``
(445.0 um from a nand2 spare), at the top a register of ``u_loop`` (341.8 um
from a buffer spare). Each spare flop's line in the report names its clock,
leaf, leaf driver and chain, for example::

    spares: spare_r0c1_flop0 on clk_quarter, leaf clknet_leaf_12_clk_quarter (8 sinks) of clkbuf_leaf_12_clk_quarter, chain scan_in[3] to scan_out[3]

=========== ========================== ========= ========== ==========================
level       groups by clock            flops     cells      chains
=========== ========================== ========= ========== ==========================
partition   2 clk_fast, 2 clk_half,    12        90         2 on chain 0, 2 on 1,
            2 clk_quarter                                     8 on 3
top         31 clk_quarter, 2          72        540        26, 18, 14 and 14 on
            clk_half, 3 clk_ring                              chains 16 to 19
=========== ========================== ========= ========== ==========================

The stitch orders flops by clock and then by place, so a group's flops sit
between their neighbours of the same clock. In the partition the clk_fast
groups' flops fell on chains 0 and 1, and the clk_half and clk_quarter ones
on chain 3, which holds the last clk_half flops and all clk_quarter ones.

Decap cells and M1.b
--------------------

Decap cells were placed ahead of plain fill before detailed routing at both
levels. After each fill, decap cells that abut a spare were replaced by plain
fill: 2 in the partition and 14 at the top after the first fill, none after
the routed repair's refill. The routed repair refilled with spacer cells of
the same list only: the final layouts hold decap_8, decap_4 and fill_8, 4, 2
and 1 and no other spacer cell. Sign-off's DRC of the partition (862 rules of the kit's
deck, with the extra rules) found no marker, M1.b among them, and its routing
check no violation.

=================== =============== =============== ===================
level               decap_4         decap_8         capacitance, typ
=================== =============== =============== ===================
sfs_search_base     2,794           763             77.1 pF
firenzo_sfs_base    7,689           2,237           217.2 pF
release 1.1 sfs     95              0               1.7 pF
=================== =============== =============== ===================

Release 1.1's partition holds 95 decap cells, which its routed repair's
refill placed after detailed routing. Its records said that the flow places
no decap, which was wrong, and it passed DRC with them.

Sign-off
--------

The partition's whole run with ``--record`` in the work tree (commit
5e75af7's layouts, 8 min 33 s) ended::

    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run 1.3 gave the same verdict on the same layout, rebuilt byte for
byte from a clean clone, and judged the top after it::

    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN firenzo_sfs_base (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's only open item is the mutant bar under its ``tool:`` row: 25 of 30
caught with survivors 4, 10, 14, 28 and 30, release 1.1's five, and the
control bar passed (17 of 20). LVS and levels passed with the partition's GDS
as the partition's own run left it.

The partition's worst setup endpoints at the slow corner, with the paths from
the flow's final report:

=== ============================================ ======== =================================================
no. path                                         slack    what limits it
=== ============================================ ======== =================================================
1   ``u_diff_product.previous_i[1]`` to          +0.399   the 8 by 8 product's adder tree, 21 cells and
    ``u_diff_product.product_qi[14]``                     4.18 ns from clock pin to D, after the routed
                                                          recovery downsized its side branches
2   ``u_derotator.out_i[3]`` to                  +0.401   the same product's other arm, from the derotator
    ``u_diff_product.product_iq[14]``
3   ``u_correlator.stage3_inverted[0]`` to       +0.431   the correlator's last adder, release 1.1's worst
    ``u_correlator.even_i[15]``                           path
=== ============================================ ======== =================================================

Before and after
----------------

Release 1.1 against the base: the partition, and release 1.1's ECO top
against the base top. Setup is at the slow corner and hold at the fast
corner, from sign-off's timing tables (release run 1.2 for release 1.1,
release run 1.3 for the base). TNS is 0 for every clock on every level.
Insertion, skew and the crossing difference are the design checks' flat
figures. Buffers and resized cells are counted from the layout stages' logs
(repair_design's buffers, hold buffers, resized cells); release 1.1's top is
release 1.0's top flow, and its ECO stage added about 1,100 buffers more.

================================ ================ ================ ================ ================
figure                           sfs_search 1.1   sfs_search_base  top 1.1 (ECO)    firenzo_sfs_base
================================ ================ ================ ================ ================
setup clk_fast (ns)              +0.663           +0.399           +3.119           +2.991
setup clk_half (ns)              +1.463           +0.903           +1.022           +1.603
setup clk_quarter (ns)           +1.534           +1.747           +1.916           +2.612
worst setup (ns)                 +0.663           +0.399           +0.758           +1.223
hold, func (ns)                  +0.121           +0.115           +0.100           +0.123
hold, shift (ns)                 +0.017           +0.029           +0.052           +0.062
cell area (um2)                  363,903          363,036          688,922          701,697
utilization                      51.92%           51.80%           --               --
spare groups, cells, area        --               6, 90, 1,459 um2 --               36, 540, 8,752 um2
decap cells, capacitance (typ)   95, 1.7 pF       3,557, 77.1 pF   0                9,926, 217.2 pF
buffers, hold buffers, resized   243, 495, 2,305  143, 491, 1,598  1,378, 442,      2,019, 540,
                                                                   7,254            2,421
power (mW)                       60.2             59.8             258.0            256.1
clk_fast insertion, slow (ns)    --               --               2.645            2.551
worst skew in a domain (ns)      --               --               0.462 (half)     0.376 (half)
crossing difference, slow (ns)   --               --               -0.101 to +0.393 -0.216 to -0.058
crossing difference, fast (ns)   --               --               -0.068 to +0.169 -0.073 to -0.007
scan chains (flops)              772, 772, 772,   775, 775, 775,   up to 1,642      1,540, 1,540,
                                 769              772                               1,540, 1,539
wire length (m)                  1.262            1.276            3.210            3.566
================================ ================ ================ ================ ================

The partition's setup fell by 0.26 ns, most of it the routed area recovery,
which took the flow's estimate from +0.79 to +0.41 ns to pay for the spares.
The top's worst setup path moved from the ECO's ``scan_out[3]`` budget to the
sample inputs, and its clk_quarter slack grew by 0.7 ns. The top holds 12,775
um2 more than the ECO's, 8,752 of it spares. Shift hold, thin in release 1.1,
is wider at both levels. The crossing difference stays within -0.22 ns,
against +0.393 ns in release 1.1.

Worst paths of the top
----------------------

=== ============================================ ======== =================================================
no. path                                         slack    what limits it
=== ============================================ ======== =================================================
1   ``sample3_q[5]`` to ``u_search3``             +1.223  the sample input budget: 2.5 ns of input delay,
                                                          the port buffer and the wire to the partition's
                                                          north pin, against the partition view's setup
2   ``sample1_q[5]`` to ``u_search1``             +1.232  the same budget on the next partition
3   ``sample2_q[5]`` to ``u_search2``             +1.234  the same
=== ============================================ ======== =================================================

Design checks
-------------

``make base-checks`` on the final layouts (the top's whole sign-off is in
release run 1.3)::

    flat_timing func slow: setup WNS 0.418 ns, hold WNS 0.264 ns: PASS
    clock_checks func slow: clk_fast insertion 2.551 skew 0.198, clk_half insertion 2.681 skew 0.376, clk_quarter insertion 2.684 skew 0.218, crossing 0.216, clock slew margin 0.541: PASS
    flat_timing func fast: setup WNS 1.964 ns, hold WNS 0.098 ns: PASS
    clock_checks func fast: clk_fast insertion 1.117 skew 0.078, clk_half insertion 1.183 skew 0.171, clk_quarter insertion 1.213 skew 0.149, crossing 0.073, clock slew margin 0.356: PASS
    flat_timing shift slow: setup WNS 8.091 ns, hold WNS 0.244 ns: PASS
    flat_timing shift fast: setup WNS 8.494 ns, hold WNS 0.067 ns: PASS
    flat_timing enable slow: setup WNS 8.091 ns, hold WNS 0.244 ns: PASS
    flat_timing enable fast: setup WNS 8.494 ns, hold WNS 0.067 ns: PASS
    utilization sfs_search: 51.80% of the core less the memories, limits 51.5% to 52.0%: PASS

The crossing arrival difference lies between -0.216 and -0.058 ns at the slow
corner and between -0.073 and -0.007 ns at the fast corner, over every
crossing register pair of the four partitions and the top. ``make
base-scan-shift`` shifted every chain at its layout length (the partition's
four alone, then all twenty at the top with the partitions), and its netlist
check found ``scan_en`` reaching all 18,547 scan flops through a buffer tree.
``make base-reset-x`` passed from all four divider starts on the ECO's RTL.

Mutant retry
------------

The mutant rows were tried again with sign-off 1.6d (run mutants-retry,
``signoff run signoff/firenzo_sfs_eco.toml --only mutants``, 4 min 26 s). It
ended as before, 25 of 30 caught with the same five survivors, none decided::

    OPEN  mutants      1 of 2 items passed, 265 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Runs that were stopped
----------------------

A whole run of the base top in the work tree was stopped in DRC after six
minutes, to leave the machine to the clean-checkout CI run and release run
1.3. Every check it had finished passed: lock, design, size, bench,
structure, placement, grid, antenna, crossings, equivalence, parasitics,
electrical, corners, slack, macros, coverage, constraints, clocks,
exceptions, SDC, RTL, power and routing.
