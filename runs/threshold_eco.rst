threshold-eco
=============

The threshold ECO (Threshold ECO in ``doc/eco.rst``) was built on the base
top's routed database with ``make threshold-layout`` (``flow/threshold.mk``,
eight threads a tool run) and judged with ``signoff run`` on
``signoff/firenzo_sfs_threshold.toml``, first group by group in the work
tree, then whole in release run 1.4 (``runs/release_1_4.rst``). The stage
from the base's ``final.odb`` to the ECO's GDS takes about 22 s.

Failing runs on the base's RTL
------------------------------

The new cases were run on the base's RTL (the overrun ECO's patched copy)
before the change, in a scratch copy of ``build/threshold/src`` with its
``rtl/`` replaced. Of the twelve top bench runs, reset_ring failed with 16
errors and directed with 6, and the other ten passed::

    reset_ring: ERROR cycle 37310: dwell 0: got result c0 beam 7 hyp 0 offset 0 sffi 1 row 0 locked 1 peak 0 freq 18181, expected ... locked 0 peak 0 freq 0
    reset_ring: ERROR cycle 37794: dwell 1: got result c1 beam 23 hyp 0 offset 65 sffi 1 row 14 locked 1 peak 308 freq -7209, expected ... locked 0 peak 308 freq 0
    reset_ring: ERROR cycle 71026: dwell 2: got ... c0 beam 7 ... locked 1 peak 0 freq -29174, expected ... locked 0 peak 0 freq 0
    directed:   ERROR cycle 341858: dwell 33: got result c0 beam 52 hyp 0 offset 497 sffi 1 row 26 locked 1 peak 353 freq -4369, expected ... locked 0 peak 353 freq 0

Dwell 0 is the worked case's first record (0x4705 = 18,181), dwell 2 its
second (0x8E0A, read as -29,174), and dwell 1 the noise twin on carrier 1.
The loop's unit bench fails 20 checks on the base's RTL, first::

    ERROR worked case, dwell 1: record 0070640100004705, expected 0070640000000000 (locked 0, freq 0000)
    ERROR worked case, dwell 2: record 0070640100008e0a, expected 0070640000004705 (locked 0, freq 4705)

``make threshold-loop-bench`` repeats the unit bench's failure on every run
and fails if the worked case passes on the base's RTL. On the patched RTL all
twelve top runs, the unit bench and the model's tests pass. The ring run's
case files are byte for byte the base's, and of the released records 6 of 18
change in reset_ring (locked 1 to 0, frequency 0) and 4 of 29 in directed
(beams 0x34 to 0x37).

The patched model also lets a load that changes the threshold alone leave a
search in flight known, as Interface says of a load that keeps the reference
(a search takes its reference from the next pass). Without it the mid-search
load in reset_ring could only give masked records. Regenerating every
released case with and without that change gives the same files.

Cell plan against the built layout
----------------------------------

The plan (``flow/threshold/cell_plan.txt``) uses 23 spares in three groups:
8 in r1c7, 8 in r0c7 and 7 in r1c6. The built layout has exactly these, and
the spare check reads them back from the final database::

    spares firenzo_sfs: PASS (36 groups, 540 cells, 23 used and 1 gated net as cell_plan.txt gives, 6797 registers and memory pins within 341.8 um, 9926 decoupling cells, none beside a spare)

The ECO stage looks for the compare's output in the routed netlist and stops
if it is not the plan's. Run once by mistake on release 1.1's top, it found
``_01886_`` where the plan names ``_01776_`` and stopped::

    compare outputs found: _01886_, planned: _01776_
    Error: eco_connect.tcl, 140 threshold ECO: the routed netlist's compare outputs differ from the cell plan's

The wires between groups, from ``eco_nets.rpt``:

=================================== ============== ============== ========
net                                 from           to             wire, um
=================================== ============== ============== ========
``threshold_or_0_3``                r1c7 nand2     r1c6 nor2      526.6
``threshold_or_4_7``                r0c7 nand2     r1c6 nor2      570.8
``threshold_or_8_9_buffered``       r1c7 buf       r1c6 aoi22     521.2
``threshold_or_10_11_buffered``     r0c7 buf       r1c6 aoi22     620.7
``threshold_or_12_13``              r0c7 mux2      r1c6 mux2      575.2
``threshold_not_positive_buffered`` r1c6 buf       r1c7 mux2      526.0
``u_ring.settings[270]`` (t14)      its register   r1c6 mux2      517.8
``u_ring.settings[271]`` (t15)      its register   r1c6 xnor2     496.6
``_01776_``                         ``_24019_``    r1c7 mux2      222.4
``threshold_hit_gated_n``           r1c7 mux2      rebuffer12174  209.0
=================================== ============== ============== ========

The changed nets hold 8,437 um of wire in all. The sixteen threshold bits
were routed again whole, each to its old loads and its spare.

The ECO stage's tries
---------------------

The first cell plan had 20 spares and no buffer. The router's first pass
found two spare outputs shut in: the base had routed ``net13204`` on Metal2
over the output of ``spare_r0c7_mux2`` and ``net1879`` over that of
``spare_r1c7_aoi22``, since an open pin is no obstacle::

    [WARNING DRT-0074] No access point for spare_r0c7_mux2/X (sg13g2_mux2_1).
    [ERROR DRT-0073] No access point for spare_r1c7_aoi22/Y (sg13g2_a22oi_1). 2 pins have none

A first fix released every net whose Metal1 or Metal2 lay over any pin that
the change connects. That freed eight nets, one of them a clock leaf
(``clknet_leaf_564_clk_quarter_out`` over the gate's input A1), where the
router needed only two. The stage now runs the router once as a probe, reads
the pins that it finds no way into, and releases only the nets over those
pins, never a clock net. The two neighbours kept their wires except for a
short jog each beside the pin (``net1879`` moved about 4 um of Metal2 one to
three tracks west), and the frozen table names them.

Writing the scratch database failed on the held nets' shapes, which DEF can
not give as special paths (``ODB-0465 ... odd in both directions``). The
fixed shapes are now dropped before the scratch DEF is written, since only
the changed nets are taken from it.

That layout met timing, but eight nets between the groups had a slew of
0.84 to 1.93 ns at the slow corner, above the flow's repair target of
0.6 ns though inside the kit's 2.5 ns. The three worst were oai21 outputs
driving 520 to 620 um to pin-paired inputs. The second plan puts each
group's spare buf_2 on those three (``threshold_or_8_9``,
``threshold_or_10_11`` and ``threshold_not_positive``) and inverts t15 at
r1c6 from the register's own output, for 23 spares. The worst slew fell to
1.23 ns (``threshold_or_4_7``, a nand2_1 driving 571 um). Two more nets
would need buffers that the groups no longer have, and the remaining slews
are left, since these nets change only at a ring load.

Reading the routed layout back from DEF dropped the base's dont_touch
marks on every spare gate and tie, which the spare check caught (468
faults). The connection step now lists the marks, and the load step sets
them again.

Sign-off
--------

In the work tree the logic group passed first (equivalence with the
resynthesized patched RTL, and the frozen table), then timing, layout and
the decks (DRC 1,953 s). Release run 1.4 ran the whole configuration::

    PASS  frozen       18 of 18 items passed, 214 s
            note: layer/Metal2: frozen.except allows 51 changes
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  rtl          6 of 6 items passed, 434 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  goals        6 of 6 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 669 s
    SIGNOFF OPEN firenzo_sfs_threshold (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Its figures give 0 cells added, removed, moved and resized and 51 nets
rerouted. The mutant draw is the base's 30 mutants, each with the same
verdict as in release run 1.3 (caught, survived or equivalent; only the run
that catches some of them changed), so the ``tool:`` row of the base's top
holds for the ECO with its own row in ``signoff/pending``.

Before and after
----------------

From sign-off's timing tables and figures, the base in release run 1.3
against the ECO in release run 1.4, whose layout and figures are the work
tree's. Setup is at the slow corner and hold at the fast corner. TNS is 0
everywhere.

===================================== ================= =================
figure                                firenzo_sfs_base  threshold ECO
===================================== ================= =================
setup clk_fast, top registers (ns)    +2.991            +2.991
setup clk_half (ns)                   +1.603            +1.603
setup clk_quarter (ns)                +2.612            +2.612
setup clk_ring (ns)                   +13.528           +13.527
worst setup, memory pins (ns)         +1.223            +1.223
hold, func (ns)                       +0.123            +0.123
hold, shift (ns)                      +0.062            +0.059
power, workload (mW)                  256.09            256.09
wire length (um)                      3,566,371         3,572,150
vias                                  322,967           323,353
nets rerouted (sign-off's figure)     -                 51 (49 changed, 2 moved)
spares used                           0 of 540          23 of 540
cells added, removed, moved, resized  -                 0, 0, 0, 0
===================================== ================= =================

The 3 ps of shift hold went with a 4 ps later mean clk_quarter arrival and a
3.7 ps later scan clock: the new wires add coupling capacitance to clock
wires beside them. Nothing else moved by more than 4 ps.

The worst path through the gate is the compare's own, from the carrier
select through the signed compare to the beam memory's write data, at
+5.309 ns (clk_quarter, slow corner). The compare's last gate (a22oi_1)
takes 0.661 ns to drive 222 um to the gate, and the gate (mux2_1) 0.722 ns
to drive 209 um back to the inverter. Through the detector the worst is
+10.610 ns, from a settings bit through ``spare_r0c7_nand2`` (1.104 ns for
571 um) and the r1c6 stages to the gate. Hold through the gate is +3.243 ns
slow and +1.319 ns fast.

Not checked
-----------

The slews of the five unbuffered nets between the groups (0.81 to 1.23 ns)
stay above the flow's 0.6 ns target. Sign-off's electrical check holds them
to the kit's limits and passes. The ECO's mutants are the base's 30 with the
same verdicts, so no mutant lies in the changed compare, and the change's
own term is covered by the bench runs and the unit bench, not by a mutant.
