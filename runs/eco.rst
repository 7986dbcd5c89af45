Overrun ECO, first layout rounds
================================

The overrun ECO (Overrun ECO) was built on the released top's routed database
in this session's work tree, from commit 0f3a6f7 onward. The patched design
passes its bench, and the ECO stage gives a routed, clean layout that meets
setup and hold, but that layout is not equal to the patched RTL, so the ECO
is not signed off.

Function of the patched design
------------------------------

``make eco-bench`` (the ECO's configuration with ``--only
lock,design,bench,coverage,mutants``):

============ ===========================================================
check        result
============ ===========================================================
bench        all 10 runs pass, the new ``overrun`` run included (15 items)
coverage     pass
mutants      25 of 30 (the same five survivors as the released top), open
============ ===========================================================

The new ``overrun`` run fails on the released RTL with 13 errors, so it checks
the change. It also found V5: two kind 1 or kind 2 records of one carrier
written in consecutive slots repeat the first beam, which release 1.0 shows
for two cancels. The ECO pops the beam queue when the record is loaded.

Layout rounds
-------------

Each round is ``make eco-final`` on the released ``final.odb``: 556 changed
endpoints and 32 new registers (``scripts/eco_cones.py``), then
``flow/top/eco.tcl``.

===== ================================= ====== ======= ======== ================= =================
round change                            added  removed rerouted route             clk_quarter setup
===== ================================= ====== ======= ======== ================= =================
1     first patch (before V5)           1,548  1,405   2,399    clean             not extracted
2     patch with V5                     --     --      2,434    3 Metal5 shorts,  not reached
                                                                17 antenna nets
3     wires of the nets at the router's 1,621  1,409   2,434    clean             -14.521 ns
      markers taken out and rerouted
4     buffers and sizes for the new     2,683  1,409   2,434    clean             +1.114 ns
      nets before routing
4b    second round on extracted wires   +86    --      99       clean             +1.112 ns
      (``flow/top/eco_repair.tcl``)
===== ================================= ====== ======= ======== ================= =================

Round 3 showed the cause of the setup miss in its limits report: the new cells
drive nets that synthesis sized for its own placement, and the detailed
placement had moved 203 of them more than 12 rows (up to 120 um), so their
nets ran 10 ns slews::

    eco_cell_1435/A1                        0.60   10.70  -10.10 (VIOLATED)

Round 4 buffered them with every released cell and every net that reaches no
new cell held as it was (1,106 buffers, 143 resizes). At the slow corner the
round-4b layout reads, against the released top's final step:

============ ============= ==============
clock        released WNS  ECO round 4b
============ ============= ==============
clk_fast     +0.407 ns     +0.336 ns
clk_half     +0.794 ns     +0.758 ns
clk_quarter  +1.137 ns     +1.112 ns
hold (fast)  +0.117 ns     +0.117 ns
============ ============= ==============

Round 4b still leaves 25 pins over the 0.6 ns slew limit (worst 0.87 ns), and
eight clk_quarter leaf buffers drive 12 registers against a fanout limit of 8,
because the new registers join their sibling's leaf, and every leaf of that
tree already has 8.

Sign-off of round 4
-------------------

The whole sign-off of the ECO's configuration on a copy of the round-4 layout
(``-D layout=build/eco/layout_r1``) was started once and stopped after the
checks below, once equivalence had failed. Its rtl, mutants, LVS, DRC, levels
and goals checks did not run.

=========== ====== ==========================================================
check       result reason
=========== ====== ==========================================================
frozen      FAIL   ports, pins, order, outline, placement (1,409 removals
                   excepted) and clock tree (32 flops excepted) held; the
                   except list also named the added cells, which are no
                   change for any kept item
equiv       FAIL   12 of 5,750 registers' next states differ from the
                   resynthesized patched RTL: ``u_loop.cancel_taken[1..3]`` and
                   nine bits of the event queue
gatesim     FAIL   the overlap and overrun runs fail on the layout netlist
                   from every start (the synthesized netlist passes)
parasitics  FAIL   113 nets with no or partial parasitics, clock leaves among
                   them
electrical  FAIL   the eight clock leaves at a fanout of 12
power, ir   ERROR  the parasitics do not fit the layout (a new register's
                   name)
others      PASS   lock, design, size, structure, bench, placement, grid,
                   antenna, crossings, slack, corners, macros, constrained,
                   clocks, exceptions, sdc, coverage, routing
=========== ====== ==========================================================

In these two runs the configuration had ``related_clocks`` below its
``[vars]`` table, where TOML reads it as a variable, so the crossing and clock
checks of round 4 ran without it; it is back at the top level now.

The equivalence failure has a cause we can name. ``scripts/eco_cones.py``
takes a net from the released database wherever its signature matches a net
of the released synthesis netlist, and finds it there by its driver's name.
The router's repairs rebuilt some of that logic under the same instance
names, so a name no longer stands for the synthesized function. The released
signatures must come from the routed netlist (``final.v``) instead, and
``scripts/eco_cones.py`` now reads it, with the scan pins, lockup latches and
scan outputs, which only the routed netlist has, left out of the comparison.
The frozen table now lists only the removed cells and the new registers.

Round 5
-------

Round 5 ran the stage with the released signatures taken from the routed
netlist and with the new registers named as the database names synthesis
registers (escaped brackets). The stage gave 2,648 cells added, 1,406 removed
and 2,426 nets rerouted, and the repair round 108 buffers and 115 nets, all
routed clean. At the slow corner the final step reads clk_fast +0.347 ns,
clk_half +0.767 ns and clk_quarter +1.116 ns, and hold +0.117 ns at the fast
corner. ``signoff run signoff/firenzo_sfs_eco.toml --only
equiv,gatesim,frozen,electrical,parasitics,slack`` on it:

=========== ====== ==========================================================
check       result reason
=========== ====== ==========================================================
parasitics  PASS   the names fixed the 113 partial nets of round 4
slack       PASS   setup +0.653 ns, hold +0.048 ns (the run's worst)
frozen      FAIL   10 released cells moved by one site, in the repair round
                   (its buffer pass moves cells off sagging rails although
                   the released cells are held); the clock tree and every
                   other kept item pass
electrical  FAIL   eight clk_quarter leaves drive 12 registers (at most 8)
equiv       FAIL   11 registers differ: ``u_loop.cancel_taken[2..3]`` and
                   nine event-queue bits
gatesim     FAIL   overlap and overrun runs fail on the layout netlist
=========== ====== ==========================================================

So the name reuse was not the only cause of the equivalence failure, and the
cones of ``cancel_taken`` and of the event-queue write are still wrong in the
layout. That is the next thing to find, from ``equiv/points.txt`` and the
cones that ``build/eco/edits.tcl`` brings in for those registers.

Not done: a whole sign-off of an ECO layout that is equal to the patched RTL,
``make checks`` and ``make scan-shift`` on the ECO layout, the hand-off views
from the ECO database, and the release run.
