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

Causes of the round-5 failures
------------------------------

* equiv: the signatures were too weak. With 4,096 uniform patterns, nets
  that differ only when a decoded queue pointer and a rare event meet shared
  a signature, so ``scripts/eco_cones.py`` took ``cancel_taken[3]`` and nine
  event-queue bits for unchanged and reused a released net of equal signature
  for ``cancel_taken[2]``'s next state. A comparison of the round-5 layout
  netlist against the patched synthesis netlist with the generator's own
  signatures found 5 of the 11 registers at 16,384 patterns with per-leaf
  biases, and all 11, and no others, at 131,072. The generator now draws
  131,072 patterns a net, three quarters of them with a bias of 1/16 to 15/16
  drawn for each leaf and segment: 566 endpoints changed, 1,558 cells.
* frozen: the ten moved cells came from the first round's setup repair
  (``RSZ-9496``, cells moved off the supply rails that sag most), not from the
  repair round as written above; its cell moves ignore the released cells'
  locked status. The stage now repairs setup with ``-skip_cell_moves``.
* electrical: each new register joined its sibling's leaf, and every leaf of
  the released ``clk_quarter`` tree drives eight registers (one leaf at the
  east edge drives one). The new registers of one leaf now hang on a twin of
  that leaf: the same inverter beside it on the same parent net, each parent
  driving at most seven leaves before. The twins are in the frozen table's
  ``except`` list beside the new registers.

Round 6 and 7
-------------

Round 6 (``make eco-final NUM_CORES=12`` with the three changes) routed with
115 markers left after three rounds of rerouting the marked nets, 82 on
Metal5 and 33 on TopMetal1, all between x = 1,400 and 2,000 um and y = 90 and
125 um: over the beam memory (``u_beam_memory``), where only the two upper
layers are free beside the macro grid's straps. The stage stopped, as it must
on an unclean route. Its added cells: 2,779, removed 1,512, nets rerouted
2,409.

Round 7 put the released global route's layer adjustments (0.65 on Metal2
down to 0.15 on Metal5 and TopMetal1) and a cut of 0.8 on the two upper
layers over both memories into the incremental global route. The released
wires already use more than that capacity, so the incremental route saw an
overflow of 23,436 and stopped (``GRT-0232``). Both were taken out again.

Round 6's twins put a pin on eight parent nets of the ``clk_quarter`` tree,
which are routed again, and those carry the tree's double-spaced rule
(round 7's global route dropped it on five of them to ease congestion).


Round 8 took the double-spaced rule off the eight parent nets before they are
routed again, with up to five rounds of rerouting the marked nets. The
incremental global route still left an overflow (18,715 before its own
reroute passes, tightest near x = 1,642 um, y = 86 um over the beam memory),
and the rounds went from 66 markers to 52, 30, 23 and 44: no convergence, so
the run was stopped.

Round 9 took out, in each round, the wires of every net whose global route
passes within 4 um of a marker on its layer (204 to 270 nets a round). The
markers grew to 153, 276 and 115, and the run was stopped.

From round 10 the stage has two parts, so that the rounds can be judged
without the first 10 minutes: ``flow/top/eco.tcl`` ends after the first
detailed route and saves ``eco_first_route.odb`` with its state, and
``flow/top/eco_clean.tcl`` runs the rounds (``flow/top/eco_rounds.tcl``: the
nets at the markers rerouted, each round with a router seed of its own, up to
ten rounds), the fill, the checks and the frozen table.

Round 10 ran the first part once and three variants of the rounds on its
database side by side: the stage's own (nets at the markers, a seed a round),
the same with ``-spread_off_track``, and the same without timing. After three
rounds they stood at 64, 64 and 48 markers, with 19 to 21 antenna nets, and
were stopped. The rounds could not close what the global route had left.

The cause was the placement of the new cells. Each was put at the mean of
its released neighbours, but a cone's inner cells have only new neighbours,
so they were put by their released neighbours alone or, with none, at one
anchor, and legalized wherever the rows had room. Their nets were long: the
first round's repair put 1,079 buffers on 711 nets, and the global route left
an overflow of 18,715.

Round 11 places each new cell at the mean of all its neighbours, released and
new, over twelve passes, with nets of more than 16 pins left out; the twin
leaves stay beside their leaves. No cell fell back to the anchor. The repair
then put 294 buffers on 261 nets, the global route's overflow fell to 3,420
before its own reroute passes and left no warning, and the first detailed
route ended clean in round 1 of the rounds: 1,891 cells added, 1,512 removed,
2,409 nets rerouted, 470 endpoints of released cells changed and 32 registers
added.

Round 11: size, timing and sign-off
-----------------------------------

The ECO stage of round 11 (``make eco-final`` at 9303dd5, 12 threads; the
same database came out again at 3ab7689 on 2 threads, since the final step's
content key did not change) has the size below. The frozen check of sign-off
counts 4,897 nets whose wires changed, which adds the nets whose wires the
router moved to make way to the 2,439 that the stages rerouted.

=========================================== =========================
ECO size                                    round 11
=========================================== =========================
endpoints of released cells changed         470 (566 with the new registers' pins)
registers added                             32, on 8 twin leaf inverters
cells added                                 1,891 in the stage, 23 in the repair round (1,914 by sign-off's count)
cells removed                               1,512
cells resized, released cells moved         0 and 0 (sign-off's frozen check)
nets rerouted                               2,409 in the stage, 30 in the repair round
repair buffers on the new nets              294 on 261 nets
=========================================== =========================

Timing of the final step against the released top's final step (slow corner
setup, fast corner hold, worst per clock):

============ ============= ============= ============= =============
clock        setup, 1.0    setup, ECO    hold, 1.0     hold, ECO
============ ============= ============= ============= =============
clk_fast     +0.407 ns     +0.394 ns     --            +0.143 ns
clk_half     +0.794 ns     +0.793 ns     --            +0.124 ns
clk_quarter  +1.137 ns     +1.136 ns     +0.117 ns     +0.117 ns
============ ============= ============= ============= =============

``signoff run signoff/firenzo_sfs_eco.toml --only
equiv,gatesim,frozen,electrical,parasitics,slack`` (check3) passed all six,
and then the whole run with ``--record`` at 5caffb6's layout (started at
3ab7689, 20:36 to 21:27 UTC, ``-j 12``) ended::

    SIGNOFF OPEN firenzo_sfs-eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 605 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2933 s
    PASS  lvs          11 of 11 items passed, 632 s

============================= ================== ==================
figure                        released top (1.0) ECO, round 11
============================= ================== ==================
setup slack (func, slow)      +0.904 ns          +0.824 ns
hold slack (shift, fast)      +0.047 ns          +0.049 ns
hold slack (func, fast)       --                 +0.113 ns
equivalence                   to the RTL         5,750 of 5,750 registers and 69 outputs equal to the patched RTL
frozen                        --                 ports, pins, order, outline, placement and clock tree kept; 1,512 removed cells, 32 registers and 8 twins excepted
power (workload, typical)     256.8 mW           256.9 mW
static IR drop                0.047%             0.047%
DRC, LVS                      clean              clean
coverage (lines, branches)    99.9%, 98.8%       99.9%, 98.7%
mutants                       25 of 30           25 of 30 (the same five survivors; ``tool:`` row)
============================= ================== ==================

The setup figure is the worst over every path group, and in both runs it is
the same path: ``u_search0/scan_out[3]`` to the port ``scan_out[3]`` against
its output budget. It is 80 ps slower at the ECO although no cell on it
changed; which wire moved on it was not traced. The ECO's own
checks on this layout: ``make eco-scan-shift`` shifted all 20 chains (the
top's four at 1,426, 1,438, 1,446 and 1,426 flops) and failed its three-fault
copy as it must; ``make eco-checks`` passed every design check (flat setup
+0.739 ns func slow, flat hold +0.037 ns shift fast, insertion 2.634 ns, skew
0.420 ns, crossings 0.393 ns); ``make handoff`` collected the top's views from
this database.

Round 12: the E1 fix
--------------------

Round 12 is the ECO stage with the fix for review case E1 (Overrun ECO,
Record engine wait): the kind 0 token queued at the update, the report memory
taking dropped records at once, a 32-entry event queue and eight-place beam
queues. It adds twelve times the registers of round 11, and the stage needed
four changes before the layout passed sign-off's quick checks (``--only
frozen,equiv,electrical,parasitics,slack``, each with its own ``--out``):

========= ======================================================= ===================================================
try       what failed                                             change
========= ======================================================= ===================================================
12a       eco.tcl stopped: a twin's parent net already drove 8    a twin takes at most 8 new registers, and the
          cells (all new u_loop registers had one sibling)         nearest leaf of the tree with room takes the rest
12b       global route overflow 24,805, router 32,602 violations  an incremental global placement at the released
          (3,520 new cells at their neighbours' mean, 1785, 216)  density spreads the new cells: overflow 3,495, clean
12c       equivalence: 39 registers unequal (queue head, count,   three schemes of patterns with whole buses at one
          ``current``, ``dropped``)                               value; ``dropped`` then equal, 23 left
12d       equivalence: 23 registers, the same head, count and     their cones brought in whole (``eco/cones_whole.txt``);
          ``current``                                             all equal
12e       beam memory ``A_DOUT[14]`` at 69.5 fF of 64 (both       ``repair_design -cap_margin 10`` on the ECO's nets
          modes, slow)
12f       hold -0.030 ns, fast, on the scan hop from              ``repair_timing -hold -hold_margin 0.1`` on the
          ``queue[26][9]`` to ``queue[27][0]``                    ECO's nets
12g       clock slew at the typical corner 386 ps of 150 ps at    clocks chosen after the spread, from the leaf
          91 new registers' clock pins (whole run, stopped)       nearest to each register: 12 pins over, 183 ps
12h       the 12 pins, on twins whose registers lie up to 850 um  a twin spanning over 250 um is twice as strong
          apart where the near leaves have no room                (24 of 50 twins): every check passes
========= ======================================================= ===================================================

The equivalence failures came from signatures again. The new record handshake
differs from the released one only while the report memory holds 256 records
and a read starts, and the new drop count only when the count stands at
0x7fff and more. Biased bits almost never put a 9-bit or 16-bit count at one
value, so the signatures matched the new nets to released ones. With the bus
values the count's cones came out right. The event queue's head, count and
``current`` need the full memory, a record in its last cycle and one pending
token together, which the patterns still did not reach, so those cones are
now built without released nets. The check that decides is sign-off's
equivalence, as before.

=========================================== ========================= =========================
ECO size                                    round 11                  round 12
=========================================== ========================= =========================
endpoints of released cells changed         470                       505 (1,654 with the new registers' pins)
registers added                             32, on 8 twin leaves      383, on 50 twin leaves (24 at twice the strength)
cells added                                 1,891 + 23 repair round   4,360 + 4 repair round
cells removed                               1,512                     1,836
released cells resized or moved             0 and 0                   0 and 0 (sign-off's frozen check)
nets rerouted                               2,409 + 30                4,482 + 5
repair buffers on the new nets              294 on 261 nets           598 on 426 nets, 330 for setup
=========================================== ========================= =========================

Final step, slow corner setup and fast corner hold, worst per clock:

============ ============= ============= ============= ============= =============
clock        setup, 1.0    setup, r11    setup, r12    hold, r11     hold, r12
============ ============= ============= ============= ============= =============
clk_fast     +0.407 ns     +0.394 ns     +0.404 ns     +0.143 ns     +0.143 ns
clk_half     +0.794 ns     +0.793 ns     +0.793 ns     +0.124 ns     +0.124 ns
clk_quarter  +1.137 ns     +1.136 ns     +1.105 ns     +0.117 ns     +0.117 ns
============ ============= ============= ============= ============= =============

The ``scan_out[3]`` output budget
---------------------------------

Sign-off's worst setup path at the released top and at both ECO rounds is
``u_search0/scan_out[3]`` through four released buffers to the port. At round
11 it had +0.824 ns against +0.904 ns released, and at round 12 +0.758 ns.
No cell on it changed, and the wires of its nets are byte for byte the
released ones (net6478, net6479 and net7016 compared in both DEFs). What
changed is their neighbours. In sign-off's slow-corner extraction:

============ ================ ================ ================ ==========================================
net          driver           released         round 11         new neighbours at round 11 (coupling)
============ ================ ================ ================ ==========================================
net6478      rebuffer6478     73.0 fF          94.1 fF          net11439 12.8 fF, net10833 7.1 fF,
                                                                eco_net_1554 6.5 fF, net11502 3.6 fF
net6479      rebuffer6479     85.1 fF          95.4 fF          _01800_ 6.5 fF, net11578 6.5 fF,
                                                                net11627 5.8 fF
============ ================ ================ ================ ==========================================

These are ECO nets and the repair buffers' nets (numbers above the released
netlist's), routed in the tracks beside the two long Metal4 and Metal5 runs of
the path over the loop. At try 12f of round 12 the two nets read 117.9 and 112.2 fF, and
the launching clock's net ``clkbuf_3_0__f__00425_`` gained 32 fF the same way.
The stage does not keep these neighbours away. The router here takes no
spacing rule against wires that it does not route, a blockage over the
released wires would be a fault against those wires, and a wider rule on the
new nets would double their tracks in a band that already runs near its
limit. The path keeps +0.758 ns, and the README lists the loss.
