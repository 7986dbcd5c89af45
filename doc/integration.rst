Integration notes
=================

Firenzo-SFS is handed over as two hard blocks: the search partition
``sfs_search``, placed four times, and the top ``firenzo_sfs``, which contains
them. The revision to go to production is release 1.6 (see Release 1.6), a
top laid out afresh on the ECO-ready base's partition (see ECO-ready base),
with spare cells and decap cells and release 1.1's outline and pins. This page
describes release 1.1 first, whose figures the later releases repeat where no
other is given. The chip sees only ``firenzo_sfs``, a hard block of 5,775.84 by 1,120 um
inside the repeater's digital processor. The top is handed off as the overrun
ECO's database (Overrun ECO), release 1.1: release 1.0's routed top with the
overrun and record-engine fixes brought in as a functional ECO, on the same
outline, pins and partitions (Release notes). Its ports and their rules are
specified in Interface, and its clocking, resets and floorplan in the Design
plan and Floorplan. Every figure on this page comes from release run 1.0
(``runs/release.rst``) unless another run is named; the ECO's figures come
from its round 12 (``runs/eco.rst``) and release run 1.1
(``runs/release_1_1.rst``).

Hand-off conditions
-------------------

The block is handed over on these conditions, which the chip must meet:

* Fill is not in the block. The chip's fill runs once over the merged chip GDS
  at finishing, and the block is open to it on every layer (see Fill).
* The chip's TopMetal2 grid joins the block's TopMetal2 supply straps and
  delivers the supply to them with its own static drop outside the block's
  3% per rail (see Supply).
* The processor times the hop and report ports against ``clk_quarter_out``
  (see Clocks).
* The processor accepts each carrier's hop entry for its n-th marker at
  least four clk_quarter cycles before that carrier's (n+4)-th marker
  arrives at the sample port, and resets the block with ``rst_n`` only after
  a kind 2 record with bit 51 set (see Hop schedule).

Hand-off views
--------------

``make ring-handoff`` collects release 1.6's views in ``build/handoff_ring/``
in the same form, with each level's spare list. ``make handoff`` builds
release 1.1's views from a clean checkout and collects them in
``build/handoff/``: the partition's from its released database and the top's
from the overrun ECO's database (``build/eco/layout``), with the crossing
arrival report of the ECO layout, with a list of checksums (``SHA256SUMS``). ``build/`` is
not committed. Each level's Liberty is written one corner a session, from
constraints without driving cells, so the fast view carries the fast
corner's clock-to-output. The constraints of each mode are written as the
timer holds them after the clock tree, with every port budget's reference pin
resolved, so they need nothing outside the file. The committed sources of
these constraints are in ``constraints/``.

============================= =================================================== ======================================
view                          content                                             file in ``build/handoff/``
============================= =================================================== ======================================
GDS                           layout of each level, memories merged               ``LEVEL/LEVEL.gds``
LEF                           abstract of each level, pins and blockages          ``LEVEL/LEVEL.lef``
Liberty                       timing model of each level at the three corners     ``LEVEL/LEVEL_CORNER.lib``
netlist                       Verilog of each level after routing                 ``LEVEL/LEVEL.v``
SPEF                          extracted parasitics of each level, one corner      ``LEVEL/LEVEL.spef``
SDC                           constraints of each level, func and shift modes     ``LEVEL/LEVEL_MODE.sdc``
crossing arrival report       clk_fast against each divided clock at every        ``crossings_slow.rpt``,
                              crossing register, four partitions, both corners    ``crossings_fast.rpt``
============================= =================================================== ======================================

The kit's extraction rules hold one corner, so one SPEF a level serves every
corner. The crossing arrival report is described in Design checks.

Pins
----

Every signal pin is on Metal3 or Metal4 at the die edge, at least two tracks
from its neighbours. The supply pins are the TopMetal2 straps (see Supply).

================================================================= ====== ======= ====== ===================================
ports                                                             edge   layer   pins   place (x or y, um)
================================================================= ====== ======= ====== ===================================
``sample0_*``                                                     north  Metal4  18     x = 490.6 to 605.8
``sample1_*``                                                     north  Metal4  18     x = 1,934.9 to 2,050.1
``sample2_*``                                                     north  Metal4  18     x = 3,725.8 to 3,841.0
``sample3_*``                                                     north  Metal4  18     x = 5,170.1 to 5,285.3
``clk_fast``, ``clk_scan``                                        south  Metal4  2      x = 2,888.2 and 2,897.8
``clk_quarter_out``, ``hop_*``, ``report_*``, ``rst_n``,          south  Metal4  128    x = 2,234.9 to 3,541.4
``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
``clk_ring``, ``ring_rst_n``, ``ring_in_*``                       west   Metal3  4      y = 14.3 to 121.8
``ring_out_*``                                                    east   Metal3  2      y = 180.6 to 181.4
================================================================= ====== ======= ====== ===================================

The sample pins of carrier c stand straight above partition c, so the
processor's four sample buses arrive from the north, and everything else but
the configuration ring leaves the south edge between the two top memories.

Clocks
------

``clk_fast`` (180 MHz) comes from the repeater's clock generator and enters on
the south edge. ``clk_half`` and ``clk_quarter`` are made inside from it by
clock gates, and their rising edges are ``clk_fast`` edges. The insertion delay
from the ``clk_fast`` port to any register or memory pin is at most 5.0 ns,
and the release run measured 2.634 ns (slow) and 1.188 ns (fast).
``clk_ring`` (25 MHz) enters on the west edge and is asynchronous to the rest.
``clk_scan`` (25 MHz) is used in shift mode only, where it replaces every other
clock.

The hop and report ports are on ``clk_quarter``, and the block forwards that
clock as ``clk_quarter_out`` on the south edge beside them. It rises on every
fourth ``clk_fast`` edge, the one on which ``clk_quarter`` rises, and leaves
its port 2.720 ns (slow) and 1.178 ns (fast) after that ``clk_fast`` edge at
the ``clk_fast`` port. That is 0.457 ns (slow) and 0.165 ns (fast) after the
mean arrival at the block's clk_quarter registers, because a delay cell holds
it back for shift-mode hold (these figures are from ``make checks`` on the
release layouts, ``runs/release.rst``). The processor must time these ports
against ``clk_quarter_out``, not against its own copy of the clock. A
processor that divides ``clk_fast`` by four itself has no defined phase
against it.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers.
An input budget is the time that the sender uses outside the block before the
port, and an output budget the time that the receiver needs outside after it.
Hold budgets are zero: an input may change at the mean clock arrival, and an
output holds until then.

=============================== ===================== ======= ================ ======
ports                           clock                 edge    budget           load
=============================== ===================== ======= ================ ======
``sample{c}_*``                 ``clk_fast``          north   2.5 ns input     10 fF
``hop_*``                       ``clk_quarter_out``   south   11 ns each way   20 fF
``report_*``                    ``clk_quarter_out``   south   11 ns each way   20 fF
``ring_in_*``                   ``clk_ring``          west    16 ns input      10 fF
``ring_out_*``                  ``clk_ring``          east    16 ns output     10 fF
``scan_in[*]``, ``scan_out[*]`` ``clk_scan``          south   10 ns each way   10 fF
=============================== ===================== ======= ================ ======

Inputs are timed with an ``sg13g2_buf_4`` driver. In shift mode the other
ports keep a 10 ns budget against ``clk_scan``, so that none goes unchecked.

Resets
------

``rst_n`` must be low for at least 16 ``clk_fast`` cycles with ``clk_fast``
running, and ``ring_rst_n`` for at least two ``clk_ring`` cycles with
``clk_ring`` running. Both are asynchronous, may be asserted at any time and
are released through synchronizers in each clock domain. After ``rst_n`` the
block clears its beam table before it raises ``hop_ready``, and a processor
should send no hop entry before that. The divided clocks and
``clk_quarter_out`` keep running through ``rst_n``. What each reset does alone
is specified in Interface (Resets).

Configuration ring
------------------

Firenzo's part of the ring is 292 bits followed by one output register. The
host sends the blocks' groups one after the other, the farthest block's group
first and each group from bit 0 to bit 291, and raises the load with the last
bit of the nearest block's group. Loads must be at least
four ``clk_ring`` cycles apart, so that the settings copied into the block's
quarter-rate domain never change while they are being taken. Every setting is
zero after ``ring_rst_n``, and a zero reference gives every tap a weight of +1,
so the ring should be loaded before searches are relied on. In the threshold
revision a zero threshold also keeps every beam from locking (see Threshold
revision).

Hop schedule
------------

One ``hop_ready`` serves all four carriers, and it stays low while any
carrier's four-entry schedule is full. The processor should therefore send a
carrier no more entries than it has dwells due, or one idle carrier stops the
other three.

In the handed-off database (the overrun ECO) a dwell overrun takes its
carrier's next hop entry, as a cancelled dwell does, and its kind 2 record
carries that entry's beam in bits [59:52]. The processor therefore sends one
entry for every marker that the partition takes, overrun or not, and needs no
reset after a kind 2 record. A dwell that waits for its entry while other
carriers' dwells end is recorded when it takes the entry, so its record
follows theirs. The processor must accept the entry for a carrier's n-th
marker at least four clk_quarter cycles before that carrier's (n+4)-th marker
arrives at the sample port. A kind 2 record with bit 51 set shows that this
rule was broken (the overrun found no entry), and the processor must then
reset the block. A searched dwell counts as ended when its loop update is
ready, 35 to 69 clk_quarter cycles after its ``sffi_last``, so a cancel or
overrun record of the same carrier raised in that window can come before or
after the search's record, and the processor must not rely on their order.
Overrun ECO gives the cases where events meet.

In release 1.0's database an overrun takes no entry, and the processor must
reset the block after every kind 2 record.

Scan
----

In shift mode ``test_mode`` is high, ``scan_en`` is high and ``clk_scan``
clocks every flop at up to 25 MHz. There are 20 chains.
``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` belong to partition c, and
``scan_in[19:16]`` and ``scan_out[19:16]`` to the top. Each partition's four
chains hold 772, 772, 772 and 769 flops and the top's four hold 1,426, 1,642,
1,593 and 1,426 (the ECO's 383 new registers joined the chains of their
sibling registers; release 1.0 had 1,426 in each, so a shift now takes 1,642
clk_scan cycles), with a lockup latch wherever a chain changes clock. ``scan_out[19]`` leaves
from a ring flop and is timed on the ring's clock branch. ``make scan-shift``
shifts all 20 chains of the routed netlists in the simulator and checks their
lengths and ends, and ``make eco-scan-shift`` does the same on the ECO
layout. The block has no compression and no test controller, and
``test_mode`` and ``scan_en`` must be held low in functional use.

Supply
------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins
are the top's TopMetal2 straps, 4 um wide in VDD and VSS pairs every 50.4 um,
running west to east over the whole die (22 VDD and 23 VSS shapes). The chip's
grid joins them from above, and every strap must be fed, since the straps
over the partitions reach the band only through the TopMetal1 pairs in the
channels. Inside, TopMetal2 reaches the partitions' TopMetal1 supply pins and
the band's TopMetal1 straps, and the memories' ``VDD!`` and ``VDDARRAY!`` pins
join VDD.

The static drop budget of 3% per rail is shared as 1.0% in the top and 2.0% in
each partition, so the chip grid must keep its own drop out of that budget.
Sign-off's static analysis, with ideal supplies at the supply pins and the
power of the workload run, reads 0.084% in the partition and 0.047% in the
top. Power on the top's workload run is 256.8 mW at the typical corner, each
partition counted at 60.2 mW.

Fill
----

Neither level carries metal or active fill, and sign-off's DRC, as its limits
set it, leaves density out. The chip's fill runs once over the merged chip
GDS, and must fill inside the block on every layer. The kit's density deck
(``run_drc.py --density_only``) on the unfilled release layouts reads as
below (``runs/density_antenna.rst``). Every layer but GatPoly lies under its
minimum at both levels.

=========== ========= ============ ============== ==============
layer       minimum   maximum      ``sfs_search`` ``firenzo_sfs``
=========== ========= ============ ============== ==============
Activ       35%       55%          34.10%         32.97%
GatPoly     15%                    19.78%         19.88%
Metal1      35%       60%          30.00%         28.38%
Metal2      35%       60%          20.73%         18.00%
Metal3      35%       60%          24.24%         21.97%
Metal4      35%       60%          25.38%         21.19%
Metal5      35%       60%          12.70%         13.72%
TopMetal1   25%       70%          11.48%         10.95%
TopMetal2   25%       70%          0.00%          15.69%
=========== ========= ============ ============== ==============

Fill must keep out of the 18 memories' outlines on Activ to Metal4, where the
macros' own layouts are complete, and should keep its usual spacing from the
clock nets. The margins left for the coupling that fill adds, which
sign-off's extraction does not see, are the release run's worst slacks: setup
+0.663 ns in the partition and +0.904 ns at the top (slow corner), hold
+0.017 ns and +0.047 ns (fast corner, shift mode), and +0.739 ns setup and
+0.031 ns hold in flat timing across both levels. The hold margins are thin
(see Thin margins), so fill that loads the clock nets unevenly should be
checked by the chip's own timing after fill.

Antennas
--------

Sign-off's antenna check passes on both levels' databases. The partitions'
abstracts carry no antenna values, so the top places a diode beside each
partition input and each gate that a partition drives. The kit's
``antenna.drc``, with the diode credit removed for a driver that only a higher
metal joins (a stricter reading than the kit's), was run flat on the top's
merged release GDS, partitions included, and found no violation
(``runs/density_antenna.rst``).

Speed grade 200
---------------

The 200 MHz grade is the same block for a 200 MHz channelizer: release 1.1's
function, synthesized and laid out afresh at a clk_fast period of 5.0 ns
(Design plan, Speed grade 200). It drops into the same slot. Its outline,
memories, partition places and every signal pin of ``firenzo_sfs`` are release
1.1's to the nanometre, since the grade's floorplan takes them from the
released one, and its ports, modes and clocks have the same names. Its views
are built by ``make grade-handoff`` into ``build/handoff_200/``, in the same
files as the release's. Its figures come
from release run 1.2 (``runs/release_1_2.rst``) and the grade's record
(``runs/grade_200.rst``).

What differs at the pins and in timing:

* ``clk_fast`` runs at 200 MHz, and ``clk_quarter_out`` and the hop and
  report ports at 50 MHz. The port budgets stay in nanoseconds (2.5 ns for the
  samples, 11 ns each way at the hop and report ports, 16 ns at the ring, 10 ns
  for scan), so the block keeps 8.4 ns of each 20 ns ``clk_quarter_out``
  period inside, against 10.55 ns at 180 MHz.
* ``clk_quarter_out`` leaves its port 3.257 ns (slow) and 1.440 ns (fast)
  after the ``clk_fast`` edge at the ``clk_fast`` port, 0.453 ns and 0.191 ns
  after the mean arrival at the clk_quarter registers (the grade's final
  clock report). The insertion delay is 2.846 ns at the slow corner, within
  the 5.0 ns that is now one fast period.
* The Liberty views and the constraints of each mode are the grade's: the
  views are timed at 5.0 ns, and the func constraints hold ``test_mode`` and
  ``scan_en`` at 0, as release 1.1's do.
* The partition's pins are placed afresh inside the top and differ from
  release 1.1's. Only a flow that reuses the released partition's views
  needs to know it.

Power at the typical corner over the bench's workload rises with the clock
rate: 66.3 mW for each partition (60.2 mW in release 1.1) and 283.7 mW for
the top (258.0 mW). The static drop stays far inside its budget: 0.106% in the
partition and 0.065% at the top, against 2.0% and 1.0%. The hand-off
conditions above hold for the grade unchanged, the processor rule on hop
entries included, since they count in clk_quarter cycles.

ECO-ready base
--------------

The base is the 180 MHz block to tape out (Design plan, ECO-ready base). It
is release 1.1's function laid out afresh with spare cells and decap cells,
as the levels ``sfs_search_base`` and ``firenzo_sfs_base``. Its outline,
memories, partition places and every signal pin of ``firenzo_sfs`` are
release 1.1's, so the chip sees the same footprint and pin shapes, and its
ports, modes, clocks and timing budgets are release 1.1's too. ``make
base-floorplan`` holds the top's die, core, partition and memory places and
all 208 signal pins to release 1.1's floorplan. The partition's pins lie
inside the top and are placed afresh. Its views are built by ``make
base-handoff`` into ``build/handoff_base/``, in the same files as the
release's, with each level's spare list (``LEVEL/LEVEL_spares.txt``). Its
figures come from the base's record (``runs/base.rst``) and release run 1.3
(``runs/release_1_3.rst``).

Differences at the pins and in timing:

* ``clk_quarter_out`` leaves its port 2.881 ns (slow) and 1.268 ns (fast)
  after the ``clk_fast`` edge at the ``clk_fast`` port, 0.417 ns and
  0.160 ns after the mean arrival at the top's clk_quarter registers (the
  base's final clock report).
* The Liberty views and the constraints of each mode are the base's. The
  func constraints hold ``test_mode`` and ``scan_en`` at 0.

Spare cells
~~~~~~~~~~~

A spare group holds two scan flops with reset (``sdfrbpq_1``), a nand2, a
nor2, two inverters, a buffer, a mux2, an xnor2, an aoi22 and an oai21, with
three low ties and one high tie. The partition has six groups on a 3 by 2
grid, so every partition in the chip holds six, and the top 36: 24 in the
band below the partition row and 12 in the strip north of it. Every register
and memory pin has a spare of each kind within 445 um in a partition and
342 um at the top. The spare lists give each group's place, clock and cells. A partition's
places are in its own coordinates, and ``u_search2`` and ``u_search3`` are
mirrored in the top.
A group is named ``r<row>c<column>`` and its cells ``spare_<group>_<cell>``,
for example ``spare_r0c1_flop0``.

A later change uses the spares in the metal and via layers alone:

* A gate's inputs are tied low through the group's ``tielo`` cells and its
  output is open. The change cuts the tie wire at the pin, wires the inputs to
  their drivers and the output to its loads. Gates and ties are dont_touch in
  the database.
* Each spare flop is already a sink of its clock tree, on a leaf of at most
  eight sinks, and on a scan chain, with ``SCE`` on ``scan_en``. Its ``D`` is
  tied low and its ``RESET_B`` high. A register change wires ``D`` and ``Q``,
  and moves ``RESET_B`` to the reset of its domain where the register needs
  one. The flop's clock is the one its region uses most. In a partition the
  two groups at the south pins and ``u_ctl`` run on clk_quarter, the two in the
  west on clk_half and the two in the middle and east of the north half on
  clk_fast. At the top 31 groups run on clk_quarter, 2 on clk_half and 3 on
  clk_ring.
* Plain fill lies beside every spare, so that vias on its pins meet no decap
  cell's Metal1 supply shapes.

Decap cells
~~~~~~~~~~~

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free sites
of both levels ahead of plain fill: 77.1 pF in each partition and 217.2 pF
at the top's own level, 525.6 pF in the whole block at the typical corner.
They count as fill. The block still carries no metal or active density fill.

Release 1.6
-----------

Release 1.6 is the revision to go to production. Its top (level
``firenzo_sfs_ring``) is laid out afresh from the threshold ECO's RTL with
the ring settings copy mended (Design plan, Resets), with the base's
settings, outline, pins, spare groups and decap cells, on the base's
partition ``sfs_search_base``, which is unchanged. Release 1.5 made the first
mend, and release 1.6 corrects it for a ``ring_rst_n`` that falls while a
load's copy is on its way. Against release 1.4 the mend moves the reset of the
292 ring-side settings registers, adds a choice of zero in front of the 292
copy registers and adds two synchronizers. That is far more than the top's
spare groups hold (36 buffers over the whole band), so it was not made in
metal.
Every mask of the top changes, and the partition's GDS is the base's. The LEF
abstract equals the base's pin by pin, all but the pins' antenna areas, which
come from the new wiring (``make ring-handoff``), and the floorplan
comparison finds release 1.1's die, core, memory and partition
places and all 208 pins. No cell changes after routing. Release 1.5's top
needed its forwarded clock's delay cell swapped in place for flat shift hold
(``flow/ring/forward_delay.tcl``, as of commit 9634cbc), and release 1.6's
top meets that hold without it.

What the host sees:

* ``ring_rst_n`` alone sets every setting in clk_quarter to zero within four
  clk_quarter cycles, all bits at one edge, and holds it there while
  ``ring_rst_n`` is low, so hits are off and a locked beam unlocks at its next
  dwell with its frequency kept, whatever the number of loads before. A load
  whose copy is still on its way at the fall arrives whole first, or is
  dropped when the fall comes before the next clk_quarter edge after its load
  edge; the host loads again after the release. In release
  1.4 the loaded settings stayed in force after an odd number of loads until
  the ring's third edge after the release, and in release 1.5 such a fall
  could leave a mix of the load and zeros in clk_quarter for two cycles.
* A load during ``rst_n`` or at its release is in force in clk_quarter within
  four clk_quarter cycles of its load edge. In release 1.4 a load that met the
  release could leave clk_quarter on zero or mixed settings until the next
  load.
* ``clk_fast`` must run during ``ring_rst_n`` unless ``rst_n`` is low too
  (Interface, Resets).

Nothing else changes at the ports. The threshold rule of release 1.4 is in
the RTL, so a zero threshold still keeps every beam from locking.

Threshold revision
------------------

Release 1.4 is the ECO-ready base with the threshold ECO (Threshold ECO) made
in the top's metal and via layers. Releases 1.5 and 1.6 build the same rule
from their RTL, and the ECO's stage and checks run as of commit c5e317a. The partitions
are the base's, unchanged.
The top keeps every cell of the base in its place and size, spares included,
and sign-off's frozen check counts no cell added, removed, moved or resized.

Only metal and via masks change, Metal1 to Metal5 and Via1 to Via4, from the
comparison of the two tops' GDS (Threshold ECO, Frozen table). Every other
layer, the base layers and TopVia1 to TopMetal2 among them, is the base's, so
wafers of the base held before Metal1 can be finished as the revision. The LEF abstract, the pins and the pins of the timing views are
the base's as well. The frozen check finds no change of ports, pins, pin
order or outline.

The host sees one difference. Hits are off while ``lock_threshold`` is not
positive (Interface, Configuration ring), so before the first ring load and
after ``ring_rst_n`` alone no beam locks and every beam's frequency holds.
Kind 0 records then carry [32] = 0 and an unchanged frequency. A beam that was
locked when ``ring_rst_n`` came unlocks at its next dwell and keeps its
frequency. A threshold must be loaded positive for tracking. In the base a
threshold of 0 or below made a hit of every dwell whose best peak I reached
it.

A later fix in the partition takes the spares of its six groups, which lie up
to 445 um from the registers that they serve (Spare cells). The base
partition's worst clk_fast setup slack is +0.399 ns (``runs/base.rst``), so a
fix on a clk_fast path has little room for wire. This ECO's own wires show
the cost. Its buf_2 spares drive 521 to 621 um, and its _1 gates (two nand2
and a mux2) drive 527 to 575 um, with slews up to 1.23 ns at the slow corner.
On the compare path the spare mux2 takes 0.722 ns to drive 209 um from an
input slew of 0.78 ns (slow corner).

A spare buf_2 driving 521 to 621 um takes 0.38 to 0.48 ns at the slow corner,
and a _1 gate driving 527 to 575 um takes 0.88 to 1.10 ns with an output slew
of up to 1.23 ns (the ECO's timing on its final database, paths through each
long net).

The one spare stage on this ECO's compare path took more than the
partition's margin, so a clk_fast fix in the partition must take the nearest
spares and keep each wire short.

Thin margins
------------

* Hold in shift mode at the fast corner: +0.017 ns in the partition, +0.047 ns
  at the top, and +0.031 ns in flat timing, on the forwarded clock's port.
* The crossing arrival difference between ``clk_fast`` and the divided clocks
  at the partitions' crossing registers reaches 0.393 ns of the 0.5 ns allowed
  (slow corner), because the top's balancing delay cells ahead of each
  partition's ``clk_fast`` pin come in steps of about 0.1 ns.
* The partition's utilization is 51.92%, inside its window of 51.5% to 52%
  with 0.08 points to spare, and the die area 1,179,763 um2 of the
  1,180,000 um2 allowed.

Open items
----------

============================================= =================================================================
item                                          effect on the chip
============================================= =================================================================
The top's mutant bar (25 of 30, 26 needed)    None seen on function, but not proved. Sign-off's proof of each
                                              of the five survivors stopped undecided at its time-out. That no
                                              port shows four of them rests on simulation checks over every
                                              bench run of both levels (``make bench-rules``, Design checks,
                                              Premise checks in simulation), and the fifth is failed by
                                              ``make bench-rules`` in simulation (``runs/mutants_third.rst``).
                                              None of this is a proof. The top is not signed off until the bar
                                              is met (``signoff/pending``).
Two cancel records of one carrier in          In release 1.0's database the second record repeats the first
consecutive record slots (review case V5)     one's beam when both are written back to back. The handed-off
                                              ECO database fixes it. Only with release 1.0's database must the
                                              processor not rely on the beam of a kind 1 record that follows
                                              another of the same carrier.
Cancels at the closest marker spacing in      In release 1.0's database the four-place beam queue can overflow
release 1.0 (review case E1)                  while other carriers' updates hold the record engine, and a
                                              kind 1 record then carries a later dwell's beam. The handed-off
                                              ECO database fixes it: no record waits more than 67 clk_quarter
                                              cycles for the engine, a carrier holds at most eight beams in
                                              eight places, and at most 27 events wait in 32 entries (Overrun
                                              ECO, Record engine wait).
Memory selection and segment-sum checks run   None on function. They run in ``make bench-rules`` in CI, because
outside sign-off                              sign-off's design check fails a testbench that reaches inside the
                                              design.
============================================= =================================================================
