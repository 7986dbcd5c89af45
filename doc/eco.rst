Overrun ECO
===========

In release 1.0 a dropped dwell (overrun, kind 2 record) takes no entry of its
carrier's hop schedule. The next dwell of that carrier then takes the entry
meant for the dropped one, is searched with the wrong beam's window and
updates the wrong beam's state, and every later dwell of the carrier stays one
entry behind until ``rst_n`` (review case C1). The processor had to reset the
whole block after every kind 2 record, which also threw away the lock of the
other three carriers.

The overrun ECO fixes this on the released top. An overrun now takes its
carrier's next hop entry, as a cancelled dwell does, and its kind 2 record
names that beam. The partitions and the port list stay as released. What
changes at the ports is the kind 2 record and which dwell takes which entry.
The change is built as a functional ECO on the released top's routed database
(see ECO stage), and the RTL, model and testbench changes are patches in
``eco/``.

Behaviour at the ports
----------------------

Each carrier keeps its dwells in dwell order until they have their hop
entries. A dwell waits there from its ``dwell_start`` (or its overrun) until
the carrier's schedule offers an entry, and the dwells take entries strictly
in that order. There are three kinds of waiting dwell:

======================= ================================================ ==========================
waiting dwell           when it takes its entry (beam b)                 record
======================= ================================================ ==========================
started                 reads beam b's state and offers the window       kind 0 at the search's end
started, then cancelled the dwell ends                                   kind 1 with beam b
overrun                 the dwell ends                                   kind 2 with beam b
======================= ================================================ ==========================

A dwell that ends when it takes its entry (a cancelled or overrun dwell)
counts as ended then, so its record follows the records of other dwells that
ended while it waited (review case C2). An overrun never changes a beam's
state and holds no beam-state read.

A searched dwell counts as ended when its loop update is ready, that is when
both its SFFI row and its frequency estimate are in, and not when its
``sffi_last`` transfer arrives. So a cancel or an overrun of the same carrier
that comes in between is recorded ahead of it. This keeps the record engine
from waiting on a computation while other records queue behind it (review case
E1, see Limits).

Kind 2 records now carry the beam:

================ ==================== ===========================================================
kind [63:62]     name                 fields
================ ==================== ===========================================================
2                dwell overrun        [61:60] carrier, [59:52] beam, [51] no entry taken,
                                      others zero
================ ==================== ===========================================================

Entries are matched to a carrier's markers in marker order, whatever their
relative timing, so the processor sends one entry for every marker that the
partition takes, overrun or not. An overrun takes no bank, so it neither
changes a bank's beam nor holds a beam-state read, and it never changes a
beam's state.

At most four dwells of a carrier wait for entries, and the processor must keep
each schedule within that: the entry for a carrier's n-th marker must be
accepted at least four clk_quarter cycles before that carrier's (n+4)-th
marker arrives at the sample port, counting every marker after ``rst_n`` (the
processor sends no marker in the first 28 clk_fast cycles after ``rst_n``
rises, Interface, Resets). Under that rule an overrun always finds a place. An
overrun that finds four dwells of its carrier waiting breaks the rule: it
takes no entry, and its record is written at once with bit 51 set and beam 0,
so that the processor can see the fault. The schedule is then one entry behind
until ``rst_n``, as after every overrun in release 1.0, and the processor must
reset the block.

``rst_n`` empties every schedule and every waiting dwell. An overrun that was
still waiting for its entry is lost without a record, like every other dwell
in flight.

Cases where events meet
-----------------------

======================================================== ===========================================================
events of one carrier                                    outcome
======================================================== ===========================================================
overrun while the schedule is empty                      the overrun waits behind the started dwells and takes the
                                                         entry after theirs
two overruns before the next entry                       both wait, in order, and take the next two entries
overrun and an entry close together                      entries go to the carrier's dwells in marker order, whatever
                                                         their relative timing
a search's end and a waiting dwell's take in one cycle   records of one cycle are written carrier 0 first, and within
                                                         a carrier as kind 0, kind 1, kind 2
a cancel or a take 35 to 69 cycles after ``sffi_last``   order against that search's kind 0 record free: it
                                                         follows the angle unit's turns, which the ports do not
                                                         show (Record timing)
overrun with four dwells waiting                         no entry taken, kind 2 record at once with bit 51 set
``rst_n`` while an overrun waits                         the overrun is lost without a record
======================================================== ===========================================================

Record timing
-------------

A waiting overrun or cancelled dwell ends at most four clk_quarter cycles after
the entry it takes is accepted at the hop port, and its record is queued for
the record engine in that cycle. A searched dwell ends 35 to 69 clk_quarter
cycles after the cycle of its ``sffi_last`` transfer: the transform gives the
SFFI row 34 cycles after the last symbol, and the one angle unit of the top
serves the four carriers in turn, 17 cycles each, lowest carrier first, from
the cycle after each carrier's eighth peak. A queued record reaches the
report memory at most 67 cycles later (Limits).

Limits
------

A started dwell needs a free place as well. A carrier has at most two started
dwells alive and a dwell starts only into a free bank, so a starting dwell
finds all four places taken only if at least three cancelled or overrun dwells
wait behind an empty schedule: a marker while a bank fills cancels that
dwell, which then waits for its entry, and each marker with both banks full
overruns. A dwell that starts while four dwells of its carrier wait gets no
place, is never given an entry and keeps its bank until ``rst_n``. In release
1.0 this took four cut-short dwells in a row, and now overruns count towards it
too. The processor rule above keeps this case out of reach.

Record engine wait
~~~~~~~~~~~~~~~~~~

The record engine takes the loop's event queue in order, one token at a time,
and each carrier unit holds the beams of its cancelled and overrun dwells in a
beam queue until the engine loads their records. Both queues must hold
whatever can wait. All figures here are in clk_quarter cycles, the loop's
clock.

======================================= ==============================================
step                                    cycles
======================================= ==============================================
event raised to its token in the engine 2 (queue write, then load)
kind 1 or kind 2 record                 2 (idle, record)
kind 0 record                           5 (idle, request, data, update, record)
report memory read                      1 more for the record that meets it
beam place freed                        1 after the engine loads the record
======================================= ==============================================

The report memory starts a read at most once every four cycles. The events
that the engine serves come at these rates:

* Each marker gives at most one kind 1 or kind 2 record: a cancel of the
  filling dwell (at once if that dwell has its entry, otherwise when it takes
  one) or an overrun. One carrier's markers reach the loop at least 16 cycles
  apart.
* A carrier's four waiting places can all hold cancelled or overrun dwells
  (two started dwells with entries fill both banks, and four overruns wait
  behind them), and the processor rule keeps the fifth marker's dwell out
  until the first of them has its entry.
* Waiting dwells take their entries as the entries arrive, and the hop port
  takes one transfer a cycle, so such takes come at most one a cycle for all
  carriers together.
* A carrier ends one search at most every 8,320 cycles (33,280 clk_fast), so
  at most four kind 0 records meet in any stretch considered here.

In release 1.0 and in the first ECO a kind 0 token was queued at the search's
``sffi_last``, and the engine waited at it until the update was ready, up to
69 cycles. For example, carriers 0 to 2 ask the angle unit one cycle before
carrier 3, whose search ends without SFFI replay just after its eighth peak.
Carrier 3's token then heads the queue and holds the engine for 67 cycles, and
the other three updates take 15 more. A carrier whose other bank is cut short
at the closest marker spacing raises three events from waiting dwells and
five from markers in those 82 cycles, so its fifth beam overwrote the oldest
of four places, and four such carriers filled the 16-entry event queue in
about 40 cycles.

The ECO now bounds the wait with three changes:

#. A searched dwell is queued once its update is ready (Behaviour at the
   ports), so the engine serves every token at once.
#. The report memory takes a record that it drops without holding it, also in
   a read cycle and beside the kind 3 record that fills its last place. Only a
   read start with room in the memory holds a record, for one cycle.
#. The event queue has 32 entries and each beam queue 8 places.

Take a stretch in which the engine is busy from cycle 0. Up to cycle L at most
four kind 0 records arrive (5 cycles each), at most min(16, L + 1) records of
waiting dwells and at most 4 (floor(L / 16) + 1) records from markers (2
cycles each), and read starts add at most one cycle in four. An event raised
at cycle L reaches the engine at most 2 + work(L) - L cycles later. For the
oldest waiting event of one carrier only the other three carriers' twelve
takes can come before it, so it waits at most as the count with min(12,
L + 1) gives: largest at L = 16, with 20 kind 1 or kind 2 records and four
kind 0 records (81 cycles of work), so at most 67 cycles. Its beam is freed
one cycle later. In that time the carrier raises its other waiting takes and
marker records, but a ninth beam needs the marker n + 8, where the first beam
was the take of dwell n. The processor rule puts that take at least four
cycles before marker n + 4, so marker n + 8 comes at least 68 cycles after it,
when the first beam has left. Eight places therefore suffice. At the bound a
push meets the pop in one cycle, which the carrier unit's assertion on a full
queue would report although no beam is lost. Counted with 16 takes, at most
27 events wait in the event queue, against its 32 entries.

These bounds count every waiting take and every marker of all four carriers in
one stretch, and a read start every four cycles, so they are not reached. The
loop's unit testbench drives a case close to them: four updates ready
together, then twelve takes of waiting cancelled dwells and four cancels back
to back, with ``record_ready`` always high. The event queue then holds at most
13 entries, where the first ECO's 16-entry queue was full. The ECO bench's
``engine_wait`` run, which drives the same kind of traffic through the ports,
fills a beam queue to four places at most (runs/eco_engine_wait.rst). The
storage beyond that is used only by two unit bench cases that hold
``record_ready`` low, which the report unit never does: one carrier's eight
beams in eight places, and the event queue at 32 entries with every beam
queue full, each read back in order with its own beams. A copy whose beam
queues wrap at four places fails the first.

Design
------

The change stays inside the loop's carrier units (``sfs_loop_carrier``), the
record engine of ``sfs_loop`` and the report queue (``sfs_report``). Each carrier unit already keeps a four-place
queue of dwells waiting for entries, with a bank bit and a cancel mark for
each place. We add an overrun bit to each place:

================== ==============================================================
signal             change
================== ==============================================================
``queue_overrun``  new, one bit a place; set for a place pushed by an overrun
push               a registered overrun pulse pushes a place, as ``dwell_start``
                   does, if the queue has room after this cycle's take
take               an overrun place at the head takes an entry like any place
``has_entry``      set only when a started, uncancelled place takes its entry
cancel mark        a cancel marks only started places of its bank
``overrun_event``  the take of an overrun place, or an overrun with no room
``cancelled_beam`` now the beam queue of both kinds: one push for each kind 1
                   or kind 2 event, with the no-entry bit beside the beam
engine             pops that queue in the idle cycle that loads a kind 1 or a
                   kind 2 record (V5), and writes the beam and bit 51 into kind
                   2 records
beam queue depth   eight places a carrier, three-bit pointers (E1)
``update_queued``  new, one bit a carrier; ``end_event`` is raised in the first
                   cycle of ``update_ready``, and the bit holds it off until the
                   engine's ``update_done`` (E1)
event queue depth  32 entries, five-bit pointers (E1)
``record_ready``   also high while the report memory is full, and beside the
                   kind 3 record that takes the last place, where the record is
                   dropped and counted (E1)
================== ==============================================================

The cancel and overrun events of one carrier never fall in the same cycle.
Only the newest dwell can be cut short, and a dwell that has its entry is
older than every waiting one, so a cancel of a dwell with an entry never meets
the take of a waiting overrun. One beam queue therefore keeps both kinds in
record order.

A partition raises ``status[1]`` only for a marker that neither starts nor
cuts short a dwell, and markers come at least 16 clk_quarter cycles apart, so
an overrun pulse never meets ``dwell_start`` or ``dwell_cancel`` of its
carrier in one cycle. The carrier unit asserts this.

ECO stage
---------

The frozen RTL (726fa25) and the scripts that build the released databases
stay as they are, so ``make`` still rebuilds release 1.0. ``make eco-src``
applies ``eco/*.patch`` to a copy of the sources under ``build/eco/src`` and
regenerates the cases from the patched model, and ``make eco-bench`` runs the
patched bench, coverage and mutants through ``signoff/firenzo_sfs_eco.toml``
(also in CI). The layout ECO (``make eco-final``) then runs in these steps:

#. The patched RTL is synthesized with the released top's script.
#. ``scripts/eco_cones.py`` simulates the released routed netlist and the
   patched synthesis netlist on the same values at their leaves (registers by
   name, ports, memory and partition outputs) and marks every endpoint whose
   signature differs. Each net gets 196,608 patterns. Half of them are drawn
   with a bias of its own for each leaf (1/16 to 15/16), so that nets that
   differ only when a decoded pointer meets a rare event do not share a
   signature. In a third of them each register bus takes one value (zero, all
   ones, a power of two or one below) with bits flipped at 1/16, so that a
   count at one value (the report queue's 256, where the E1 fix changes the
   record handshake) is reached as well. Each changed cone is brought in cell
   by cell, and a net whose signature equals a net of the released database is taken from there. The
   signatures only propose a match, and the ECO layout is proved against the
   patched RTL by the equivalence check of its sign-off.
#. ``flow/top/eco.tcl`` works on the released ``final.odb``. It adds the
   cells and nets and gives each new register the reset and scan enable of a
   released register of the same module (its sibling), splicing it into that
   register's scan chain just ahead of it. Every leaf of the released
   ``clk_quarter`` tree already drives eight registers, the fanout limit, so
   the new registers of a leaf hang on a twin of that leaf: the same inverter
   beside it, driven by the same parent net. The stage removes the gates that
   no longer drive anything, places each new cell at the mean of its
   neighbours, released and new (twelve passes; nets of more than 16 pins do
   not pull), and spreads the new cells by an incremental global placement at
   the released density with every released cell held. Then each new register
   takes the twin of the leaf nearest to where it stands, among leaves whose
   parent drives fewer than eight cells and twins with fewer than eight
   registers, and a twin whose registers span more than 250 um is twice the
   leaf's strength. The stage legalizes the new cells with every released cell
   locked, buffers and
   sizes the new nets with released cells and nets held, repairs setup
   without moving any cell, and reroutes the touched nets incrementally.
#. ``flow/top/eco_clean.tcl`` runs up to ten rounds of antenna repair and
   rerouting of the nets at the router's markers, fills, checks and writes
   the frozen table that ``signoff/firenzo_sfs_eco.toml`` includes.
#. ``flow/top/eco_repair.tcl`` repairs slew and load of the ECO's nets on
   extracted wires and reroutes what it changed, and the released final step
   and GDS merge follow.

``make eco-scan-shift`` shifts every chain of the ECO layout (its top chains
traced from the routed database by ``flow/top/eco_chains.tcl``), ``make
eco-checks`` runs the design checks on it, and ``make handoff`` takes the
top's views from it. The run record is ``runs/eco.rst``.

========================================= ============ ============== ==============
figure                                    edits of     round 11       round 12
                                          f524cb0                     (E1 fix)
========================================= ============ ============== ==============
endpoints changed                         556          566            1,654
registers added                           32           32             383
cells brought in                          1,546        1,558          3,230
========================================= ============ ============== ==============

Most of the new cells build the loop's 32-entry event queue and the eight-place
beam queues, and rebuild the event queue's write logic, whose push now also
comes from an overrun's take.


Threshold ECO
=============

Every ring setting resets to 0, and up to release 1.3 the loop compared
``lock_threshold`` (settings[271:256]) with the best peak I as signed
numbers, so at 0 every dwell whose best peak I is 0 or more was a hit. Before
the host's first ring load, and after ``ring_rst_n`` alone (which leaves the
searches running, see Interface, Resets), every dwell on every carrier was
therefore a hit. Each beam locked, and its frequency moved by the angle of
whatever peak the dwell gave. An all-zero dwell (a blanked or absent carrier)
has a zero best peak, whose CORDIC angle is the sum of the angle table,
18,181 (0x4705).

The ECO is release 1.4. Releases 1.5 and 1.6 carry its rule in the RTL that
their tops are laid out from, so the stage and checks below are no longer part of
``make signoff`` or CI. They run as of commit c5e317a.

Take the ring unloaded and carrier 0 on beam 7, with two dwells of 1,024
samples of I = Q = 0. Worked through the RTL by hand, the two kind 0 records
read as follows:

============ ================================ ================================
record       release 1.3                      threshold ECO
============ ================================ ================================
1            [32] locked = 1, [15:0] = 0x4705 [32] locked = 0, [15:0] = 0x0000
2            [32] locked = 1, [15:0] = 0x8E0A [32] locked = 0, [15:0] = 0x0000
============ ================================ ================================

The first dwell is a hit on an unlocked beam, so it takes the whole
correction of 0x4705. The second dwell's window carries 0x4705, its estimate
lies 0x4705 further on, and ``loop_shift`` = 0 applies the whole correction
again. With the ECO both dwells are misses, and the beam keeps the frequency
of 0 that the cleared beam table gave it.

The ECO turns hits off while the threshold is not positive::

    hit = lock_threshold > 0 and peak_i(best) >= lock_threshold      (signed)

A dwell whose largest in-phase peak is not positive has no correlation, so a
threshold of 0 or below has no use in operation. With such a threshold the
loop holds every beam's frequency and timing, counts misses and ends lock by
the miss rule. A beam locked before ``ring_rst_n`` alone therefore unlocks at
its next dwell, because ``miss_limit`` is then 0 as well, and keeps its
frequency. Records, windows, the hop schedule and the search are otherwise
unchanged. Interface and Search arithmetic state the rule, and the RTL change
is the one term in the loop's compare (``eco/threshold/rtl.patch``).
Release 1.4 makes the change in the metal and via layers alone, with the
spares of the ECO-ready base's top (Design plan, ECO-ready base).

Cell plan
---------

In the base's routed netlist the signed compare ends in one net,
``_01776_``, the output of the a22oi cell ``_24019_``, which is low on a hit.
It drives one inverter, ``rebuffer12174``, which fans the hit out. We insert
an OR2 between the two, of ``_01776_`` and a detector that is high while the
threshold is not positive. With ``tk`` for bit k of ``lock_threshold``
(``u_ring.settings[256 + k]``) the detector is::

    not_positive = t15 or not (t0 or t1 or ... or t14)

A spare's inputs are tied low, and with the ties kept an aoi22 or an oai21
is no more than a NAND (Design review, T3). The plan therefore wires the
spares in pin-paired forms:

=========== ============================ =====================================
spare       pins                         function
=========== ============================ =====================================
aoi22       A1 = A2, B1 = B2             NOR2
oai21       A1 = A2                      NAND2
oai21       A1, A2, B1                   !((A1 | A2) & B1), once
mux2        S = A1                       OR2 of A1 and A0
xnor2       B left on its tie            inverter of A
=========== ============================ =====================================

The table below is ``flow/threshold/cell_plan.txt``. Nets named
``threshold_*`` are new, and the table leaves out that prefix. The wire
lengths are the routed nets' from ``eco_nets.rpt``.

===== ======= ========================================== ===================== ======= ================================
group spare   function (pins)                            drives                wire,   why there
                                                                               um
===== ======= ========================================== ===================== ======= ================================
r1c7  nor2    NOR2 of t0, t1                             nor_0_1               2.3     first stage, beside its bits
r1c7  aoi22   NOR2 of t2, t3 (A1 = A2, B1 = B2)          nor_2_3               21.9    first stage, beside its bits
r1c7  nand2   OR of t0 to t3, from the two NORs          or_0_3                526.6   beside its inputs, wire west
r1c7  inv0    inverter of t8                             not_8                 20.6    first stage, beside its bits
r1c7  inv1    inverter of t9                             not_9                 20.9    first stage, beside its bits
r1c7  oai21   NAND2 of not_8 (A1 = A2) and not_9         or_8_9                18.6    beside its inputs
r1c7  buf     buf_2                                      or_8_9_buffered       521.2   drives the wire west
r1c7  mux2    OR2 of ``_01776_`` (S = A1) and            hit_gated_n           209.0   nearest group to the compare
              not_positive_buffered (A0)
r0c7  nor2    NOR2 of t4, t5                             nor_4_5               4.9     first stage, beside its bits
r0c7  aoi22   NOR2 of t6, t7 (A1 = A2, B1 = B2)          nor_6_7               34.8    first stage, beside its bits
r0c7  nand2   OR of t4 to t7, from the two NORs          or_4_7                570.8   beside its inputs, wire west
r0c7  inv0    inverter of t10                            not_10                31.9    first stage, beside its bits
r0c7  inv1    inverter of t11                            not_11                39.3    first stage, beside its bits
r0c7  oai21   NAND2 of not_10 (A1 = A2) and not_11       or_10_11              25.7    beside its inputs
r0c7  buf     buf_2                                      or_10_11_buffered     620.7   drives the wire west
r0c7  mux2    OR2 of t12 (S = A1) and t13 (A0)           or_12_13              575.2   first stage, beside its bits
r1c6  nor2    NOR2 of or_0_3, or_4_7                     nor_0_7               2.3     last stage, room for the tree
r1c6  aoi22   NOR2 of or_8_9_buffered (A1 = A2) and      nor_8_11              20.4    last stage, room for the tree
              or_10_11_buffered (B1 = B2)
r1c6  nand2   OR of t0 to t11, from the two NORs         or_0_11               23.1    last stage, room for the tree
r1c6  mux2    OR2 of or_12_13 (S = A1) and t14 (A0)      or_12_14              9.3     last stage, room for the tree
r1c6  xnor2   inverter of t15, B on its tie              not_15                5.9     beside the last gate
r1c6  oai21   !((A1 | A2) & B1) of or_0_11, or_12_14     not_positive          14.6    last stage, room for the tree
              and not_15
r1c6  buf     buf_2                                      not_positive_buffered 526.0   drives the wire back east
===== ======= ========================================== ===================== ======= ================================

The compare output ``_01776_`` itself now runs 222.4 um, from ``_24019_`` to
the mux2 in r1c7, and ``rebuffer12174`` takes ``threshold_hit_gated_n``
instead. The change uses 23 spares, 8 in r1c7, 8 in r0c7 and 7 in r1c6.

The groups r1c7 and r0c7 (x = 3585.6 um, y = 177.66 and 136.08 um) sit
beside the settings registers ``u_ring.settings[256..271]``, which lie within
x = 3470 to 3603 um and y = 174 to 216 um. They are also the two groups
nearest the compare (``_24019_`` at 3409, 159 um), about 195 and 199 um away,
so the gate goes into r1c7. A group gives at most five two-input gates (the
nand2, the nor2, the aoi22, the oai21 and the mux2), and the detector and the
gate need fifteen, so a third group holds the last stage. That is r1c6
(x = 3108.48 um, y = 177.66 um), one band column west and the third nearest
group to both the registers and the compare.

Three groups in two columns cost six wires between the columns, each of 521
to 621 um: three from _1 gates (``or_0_3``, ``or_4_7``, ``or_12_13``), two
through the buf_2 spares of r1c7 and r0c7, and ``not_positive`` back east
through the buf_2 of r1c6. Bits 14 and 15 run straight from their registers
to r1c6, so their nets are 517.8 and 496.6 um long. The 49 changed nets
hold 8,436.9 um of wire in all.

No cell can be added, so the long nets keep the drive of their spares. Their
slew reaches 1.23 ns at the slow corner, inside the kit's limit of 2.5074 ns
(Design checks) but above the flow's repair target of 0.6 ns. These nets
change only with the settings. The compare output ``_01776_`` reaches
0.78 ns. The flow's final report lists them::

    spare_r1c6_nor2/B                       0.60    1.23   -0.63 (VIOLATED)
    spare_r0c7_nand2/Y                      0.60    1.23   -0.63 (VIOLATED)
    spare_r1c6_nor2/A                       0.60    1.10   -0.50 (VIOLATED)
    spare_r1c7_nand2/Y                      0.60    1.10   -0.50 (VIOLATED)
    ...
    _24019_/Y                               0.60    0.78   -0.18 (VIOLATED)

The compare path through the gate keeps +5.309 ns of clk_quarter setup slack
at the slow corner, with 0.722 ns in the spare mux2. Against the base, the
flow's final setup slack of every clock moves by 1 ps at most, no hold slack
falls by more than 1 ps, and the recovery slack falls by 3 ps.

Frozen table
------------

Sign-off holds the ECO's layout to the base's routed top through a [frozen]
table that the ECO stage writes from its own routing
(``signoff/firenzo_sfs_threshold.frozen.toml``, included by
``signoff/firenzo_sfs_threshold.toml``). ``make threshold-layout`` fails while
the committed copy differs from the stage's.

============ ==================================================================
key          value
============ ==================================================================
start        ``build/firenzo_sfs_base/final.def``
keep         ports, pins, pin order, outline, clock tree, base layers
layers       Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5,
             TopVia1, TopMetal1
except       the 51 nets below
reason       the nets that the cell plan rewires, and the two neighbours that
             the router moved to reach a spare pin
============ ==================================================================

Every listed layer is held on every net that ``except`` does not name, so
``except`` must name exactly the nets that the change alters, no fewer and
no more (Design review, T1):

=================================================================== =====
nets in ``except``                                                  count
=================================================================== =====
``lock_threshold`` bits, ``u_ring.settings[256]`` to ``[271]``      16
compare output ``_01776_``                                          1
gated compare net ``threshold_hit_gated_n``                         1
new nets between spares                                             22
tie nets of r1c7, r0c7 and r1c6 that lose pins                      9
neighbours moved by the router, ``net1879`` and ``net13204``        2
total                                                               51
=================================================================== =====

The base routed its nets over the spares' open pins. Metal2 of ``net1879``
(a ``scan_en`` branch) lay over ``spare_r1c7_aoi22/Y``, and Metal2 of
``net13204`` (a hold buffer's wire to the report memory's ``A_DIN[4]``) over
``spare_r0c7_mux2/X``. With them held the router found no access to either
pin, so the stage released them, and the router moved each by a short jog to
reach the pin. ``net1879`` takes a jog of about 2 um in Metal2 and Metal3
with two more Via2, and ``net13204`` one of about 1 um in Metal2. The table
names both with that reason.

Sign-off's frozen check finds the changes below, every one on a net that
``except`` names, no ``except`` entry without a change, and 51 nets
rerouted:

=========== ====================
layer       nets changed
=========== ====================
Metal1      41
Via1        41
Metal2      51
Via2        46
Metal3      46
Via3        30
Metal4      30
Via4        20
Metal5      20
TopVia1     0
TopMetal1   0
=========== ====================

The ECO's configuration sets goals of 0 on cells added, removed, moved and
resized, fill and decap cells included, and the check counts 0 of each, so
no diode is added either.

``scripts/mask_list.py`` compares the base top's GDS with the ECO's shape by
shape (``build/threshold/checks/mask_list.txt``). Nine of the 39 layers and
purposes in the files differ, each the drawing of a metal or via layer, and
these are the masks that the change alters:

=========== ========== ==========
layer       base only  ECO only
=========== ========== ==========
Metal1      24         44
Via1        24         44
Metal2      237        537
Via2        79         186
Metal3      218        626
Via3        26         146
Metal4      50         473
Via4        6          145
Metal5      15         243
=========== ========== ==========

The figures count shapes of the top cell. The other 30 layers and purposes are
the same in every cell, and so are all 603 cells below the top, the
partitions among them.

ECO stage
---------

``make threshold-src`` applies the overrun ECO's patches and then
``eco/threshold/*.patch`` to a copy of the sources under
``build/threshold/src``, and regenerates the bench cases from the patched
model. ``make threshold-bench`` runs the patched bench, coverage and mutants
through ``signoff/firenzo_sfs_threshold.toml``, and ``make
threshold-loop-bench`` the loop's unit bench on the patched RTL (both in CI).
``make threshold-synth`` synthesizes the patched RTL with the released top's
script, for the equivalence check alone.

``make threshold-layout`` then works on the base's routed top in these steps:

#. ``flow/threshold/eco_connect.tcl`` reads the base's ``final.odb`` and
   finds the compare output by query. It is the one net that every
   ``lock_threshold`` bit reaches while no input of its driver is reached by
   them all, and the step stops unless it is the net that the cell plan
   names. The step moves the compare's loads to the gated net and connects
   the spares as the plan says, where every input that it takes must come
   off a tie. Every net whose pins change loses its wires, and the step
   lists those 49 nets.
#. ``flow/threshold/eco_route.tcl`` routes the changed nets alone, in a
   scratch database in which every other net's wires are fixed shapes. A
   probe run first lists the spare pins that the router cannot reach
   (``spare_r0c7_mux2/X`` and ``spare_r1c7_aoi22/Y``). The real run releases
   the nets whose Metal1 or Metal2 shapes, vias included, lie over such a
   pin, and stops on a clock net. The router left 16 violations after its first
   pass and none after its second.
#. ``flow/threshold/splice_nets.py`` puts the routed nets into the base's
   ``final.def`` and keeps every other line of it. A released net whose
   wiring came back unchanged keeps the base's text and is not listed as
   moved.
#. ``flow/threshold/eco_load.tcl`` reads the spliced DEF, sets the base's
   dont_touch marks on the spare gates and ties again (DEF carries none),
   checks the routing rules, the wiring and the antennas over the whole
   layout (0 violations, 0 wiring faults, 0 antenna nets), and writes
   ``eco_nets.rpt``. ``flow/threshold/frozen_table.py`` writes the frozen
   table from the changed and moved nets.
#. The base's final step and the GDS merge follow.
