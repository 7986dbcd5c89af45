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
Where this page and Interface differ, this page describes the ECO and
Interface describes release 1.0. The change is built as a functional ECO on the released top's routed
database (see ECO stage), and the RTL, model and testbench changes are patches
in ``eco/``.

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
accepted at least four clk_quarter cycles before the carrier's (n+4)-th marker
reaches the top, counting every marker that the partition takes after
``rst_n`` (a marker in the first 28 clk_fast cycles after release is ignored,
Interface, Resets). Under that rule an overrun always finds a place. An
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

================================================ ===========================================================
events of one carrier                            outcome
================================================ ===========================================================
overrun while the schedule is empty              the overrun waits behind the started dwells and takes the
                                                 entry after theirs
two overruns before the next entry               both wait, in order, and take the next two entries
overrun and an entry close together              entries go to the carrier's dwells in marker order, whatever
                                                 their relative timing
a search's end and a waiting dwell's take in     records of one cycle are written carrier 0 first, and within
one cycle                                        a carrier as kind 0, kind 1, kind 2
a cancel or a take 35 to 69 cycles after a      order against that search's kind 0 record free: it
search's ``sffi_last`` (Record timing)           follows the angle unit's turns, which the ports do not show
overrun with four dwells waiting                 no entry taken, kind 2 record at once with bit 51 set
``rst_n`` while an overrun waits                 the overrun is lost without a record
================================================ ===========================================================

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
