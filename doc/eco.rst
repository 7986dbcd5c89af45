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
overrun with four dwells waiting                 no entry taken, kind 2 record at once with bit 51 set
``rst_n`` while an overrun waits                 the overrun is lost without a record
================================================ ===========================================================

Record timing
-------------

A waiting overrun or cancelled dwell ends at most four clk_quarter cycles after
the entry it takes is accepted at the hop port, and its record is queued for
the report memory in that cycle.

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

The record engine holds each carrier's cancel and overrun beams in a queue of
four places until their records are written. The engine can wait about 40
cycles on each kind 0 update, so with markers at their closest spacing (64
clk_fast cycles) and all four carriers ending searches together, more than four
cancel or overrun records of one carrier could wait. This was already so for
cancels in release 1.0, and it stays open (review case E1).

Design
------

The change stays inside the loop's carrier units (``sfs_loop_carrier``) and the
record engine of ``sfs_loop``. Each carrier unit already keeps a four-place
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
================== ==============================================================

The cancel and overrun events of one carrier never fall in the same cycle.
Only the newest dwell can be cut short, and a dwell that has its entry is
older than every waiting one, so a cancel of a dwell with an entry never meets
the take of a waiting overrun. One beam queue of four places therefore keeps
both kinds in record order.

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
   signature differs. Each net gets 131,072 patterns, three quarters of them
   drawn with a bias of its own for each leaf (1/16 to 15/16), so that nets
   that differ only when a decoded pointer meets a rare event do not share a
   signature. Each changed cone is brought in cell by cell, and a net whose
   signature equals a net of the released database is taken from there. The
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
   not pull), legalizes them with every released cell locked, buffers and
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

========================================= ============ ==============
figure                                    edits of     round 11
                                          f524cb0
========================================= ============ ==============
endpoints changed                         556          566
registers added                           32           32
cells brought in                          1,546        1,558
========================================= ============ ==============

Most of the new cells rebuild the write logic of the loop's 16-place event
queue, whose push now also comes from an overrun's take.
