Design review
=============

Each row is a fault shown on a concrete case, with its severity, the fix that
the design took (or the reason for none) and the run or check that covers it. Where that run does not exist yet, the table says so. The results
of the runs are kept with the runs, not here.

Architecture review
-------------------

These faults were found in the first review of the Firenzo-SFS architecture
plan and were fixed in the plan before any design work.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - All eight hypotheses give the same peak. A derotation ahead of a one-symbol
       differential product turns every product by the same angle, so a 256-chip
       SOSF at +0.013 cycles per symbol peaks at 252.6 for every hypothesis, and
       ranking by \|I\| + \|Q\| picked the hypothesis farthest from the carrier.
     - high
     - Rank by the in-phase part of the accumulated sum, report I and Q of the
       peak, take the largest peak I as the best hypothesis, add the peak's angle
       in the loop and derotate the SFFI by the result.
     - workload run (residual frequencies in every hypothesis sector), model
       comparison in every bench run
   * - A2
     - The top never learns of a marker. With dwell k+1 filling during search k,
       one busy period spans two dwells and the carrier is searched with the
       previous beam's window. A window sent while the partition was still in
       reset was lost.
     - high
     - ``dwell_start`` with ``dwell_bank``, windows held until taken with one
       window register per bank, peaks and SFFI tagged with the bank, and a
       search waits for its bank's window.
     - overlap run (back-to-back dwells over a search), reset_fast run (windows
       after the two levels' reset releases)
   * - A3
     - A beam's state is read before its last update is written. One beam on
       consecutive dwells at the shortest spacing has its window for dwell k+1
       read near cycle 34,000 while dwell k's update lands near 34,900, so the
       correction is lost or applied twice.
     - medium
     - The read waits behind the pending update (narrowed by B2), and the
       shortest dwell spacing is specified.
     - workload run (one beam on consecutive dwells of one carrier)
   * - A4
     - Odd ``TAPS`` breaks the even/odd pairing and three passes have surplus
       taps. At 87, pass 1 starts at offset 937 and every pair straddles a
       half-rate edge, so one port gets two writes in a cycle. At 96, 32 taps
       past chip 255 correlate with undefined signs and 288 taps overflow 16 bits.
     - medium
     - ``TAPS`` even only, rejected at elaboration, taps beyond chip 255 masked,
       products scaled so that 256 taps fit 16 bits.
     - elaboration check on an odd ``TAPS``, RTL assertions on offset parity and
       revisit distance, model comparison at the chosen ``TAPS``
   * - A5
     - The hop and report ports run on clk_quarter with neither the clock nor its
       phase at the boundary. A processor on clk_fast took one record four times,
       and one that divides by four itself can sit three fast cycles off and miss
       every 11 ns budget.
     - high
     - ``clk_quarter_out`` leaves the south edge, taken from the quarter tree at
       the port registers' mean arrival.
     - reports run (one transfer per ``clk_quarter_out`` cycle), top constraints
       with the forwarded clock, sign-off timing of the hop and report ports
       (top's whole sign-off run)
   * - A6
     - Part of the crossing skew fell outside both levels. With the three clocks
       in separate 2 mm chains to each partition and each partition signed off
       with its clocks aligned at its pins, about 55 ps of fast-corner OCV plus
       the chain mismatch showed only in flat timing.
     - medium
     - One clk_fast trunk and a gate trio beside each partition and one for the
       top, inter-clock uncertainty in the partition constraints for the stubs,
       and flat timing of every crossing.
     - crossing arrival report at every crossing register, four partitions, both
       corners, and flat timing across the hierarchy (``make checks``, Design
       checks)
   * - A7
     - Shift mode left the ring flops on clk_ring and the reset synchronizers
       live. With only clk_scan pulsing the ring never shifts, and a 0 shifted
       through a synchronizer's last stage resets its whole domain mid-shift.
     - medium
     - Scan mux on clk_ring, synchronizer outputs held inactive under
       ``test_mode``, reset crossings declared for the functional mode only.
     - scan shift check (``make scan-shift``) through the partition's four
       chains and all twenty of the top, the ring's and the synchronizers
       included
   * - A8
     - Too few west-east tracks beside the top memories. In a 200 um band beside
       a 119 um memory about 540 nets cross the busiest cut against 668 gross
       tracks, before power, halos and local routing.
     - medium
     - Band of about 260 um, a track budget for every cut in Floorplan from which
       the band height and memory places follow, partition south pins clear of
       the memories.
     - floorplan check script (pin sides, keep-outs), top global route without
       real overflow (run top-route)
   * - A9
     - Memory hold and crossing margins were understated. Data-in hold is 1.03 ns
       (two-port 512x32) and 1.05 ns (256x64) at the slow corner, not 0.85 ns,
       and the crossing budget used the launching clock's uncertainty and left
       out OCV on the non-common clock path.
     - medium
     - Hold per pin from the Liberty views, memory clocks early within the domain
       skew, budgets with the capturing clock's uncertainty and the non-common
       OCV (Design plan, Memory timing and Crossing budgets).
     - sign-off hold at every corner on the partition's memory pins and crossing
       paths (run search-signoff); the top's sign-off is run top-signoff

Second review of the plan
-------------------------

A second review worked further cases through the plan. The fixes are in
Interface and Search arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The FHT was fed differential products. Row 16 is sixteen +1 symbols and
       sixteen -1 symbols, so its products are +1 except one -1 at symbol 16, and a
       noise-free row 16 decodes as row 0. With tap signs equal to the chips
       ``c[n]``, the correlation of differential products is also near zero.
     - high
     - The SFFI is sent as derotated symbols, turned per symbol by the estimated
       frequency, and decoded by a complex Hadamard transform with the largest
       \|Re\| + \|Im\|. Tap signs are ``c[n] xor c[n-1]``.
     - sffi run (row 16, noise-free SFFI)
   * - B2
     - Holding the read of a shared beam serialises the searches of different
       carriers. With three carriers on beam 5 at once, each search waits for the
       previous carrier's update and the third ends past 34,000 cycles.
     - high
     - The read waits only behind an earlier dwell of the same carrier on that
       beam. Otherwise the last written state is read, and each dwell's result is
       applied as a correction to the state current at its own update.
     - shared run (beams shared between carriers, reads behind a pending update)
   * - B3
     - For a peak above offset 736 the SFFI symbols run past the end of the bank
       and the circular replay takes them from the start of the dwell. Above 768
       the SOSF itself wraps.
     - medium
     - The SFFI is marked invalid above 736 (a single ``sffi_last`` transfer,
       record bit 38 at 0), and offsets above 768 are left out of the peak search.
     - sffi run (peaks at offsets 736, 737, 768 and above 768)
   * - B4
     - A dwell cut short by the next marker never writes an update, so its beam
       stays held and every later dwell of that carrier on that beam waits
       forever.
     - high
     - ``dwell_cancel`` with the bank releases the hold, leaves the state
       unchanged and gives a kind 1 record. Every ``dwell_start`` ends in an
       update or a cancel.
     - overlap and shared runs (a dwell cut short, its beam read again)
   * - B5
     - Resetting the divider's enable counter with ``rst_n`` disturbs
       ``clk_quarter_out`` and the memory clocks, with a runt pulse at assertion
       and a 180 MHz or stopped divided clock during reset.
     - medium
     - The counter has no reset and runs freely, all four states are legal, and
       simulations start from each state.
     - reset_fast run (rst_n at each phase of clk_quarter with the divided clocks
       running on), gate-level runs from random start states in sign-off (gatesim,
       both levels), four-state reset check (``make reset-x``)
   * - B6
     - Each block of the ring registered the load once but passed its last
       segment bit on directly. The next block then took its settings one shift
       late, with Firenzo's bit 0 as its own last bit, so the two blocks' settings
       could not be chosen independently.
     - medium
     - The load is registered once and one output data register follows the
       segment's last bit, so each block's 292 bits are contiguous at the host's
       load cycle (Interface, Configuration ring).
     - ring run with a model of the next block, settings of both blocks chosen
       independently

Cases found while writing the plan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An overrun shifts the carrier's hop schedule by one entry. Carrier 1's
       schedule holds beams 5 and 9. Its dwell for beam 5 arrives while both banks
       are taken and is dropped with no dwell event, so it takes no entry. The
       next dwell, meant for beam 9, takes entry 5, is searched with beam 5's
       window and updates beam 5. Every later dwell of carrier 1 stays one entry
       behind until ``rst_n``.
     - medium
     - Fixed by the overrun ECO (Overrun ECO): an overrun takes the carrier's
       next entry as a cancel does and carries that beam in its kind 2 record.
       The handed-off top is the ECO's database. With release 1.0's database
       the processor must reset the block after a kind 2 record (Integration
       notes).
     - the ECO's overrun run (``make eco-bench``, which fails on the released
       RTL) and the ECO's gate-level runs in its sign-off; the released
       overlap run checks release 1.0's behaviour
   * - C2
     - A cancel before the hop entry breaks the record order. Carrier 0's dwell A
       is cancelled before its entry arrives, carrier 1's dwell B then ends with
       an update, and carrier 0's entry arrives after that. A's kind 1 record
       carries the beam, so it can only be written after B's, although Interface
       (Reports) orders records by the end of their dwells.
     - low
     - A cancelled dwell counts as ended when it takes its entry, so its record
       follows the records written meanwhile (Interface, Reports).
     - shared run (a hold behind a cancel), overlap run
   * - C3
     - The partition's domains leave reset out of order. With one synchronizer per
       domain, the clk_fast domain is released after three fast edges and the
       clk_quarter domain after three quarter-rate edges, up to about 12 fast
       cycles after ``rst_n`` rises. A marker in the first cycle after the clk_fast
       release sends its first words to a bank controller and its ``dwell_start``
       to a domain that are still in reset.
     - medium
     - The synchronizers of a level are chained from clk_quarter to clk_half to
       clk_fast, so the domain that takes the samples leaves reset last (Design
       plan, Resets).
     - reset_fast run (a marker in the first cycle in which the partition must
       store samples), four-state reset check (``make reset-x``)
   * - C4
     - Two ring loads close together can tear the settings copy. With
       ``ring_in_load`` high on two consecutive ``clk_ring`` edges, the settings
       change 40 ns after the first load and again 40 ns later, while the
       clk_quarter copy of the first load may be taken up to four clk_quarter
       cycles (88.9 ns) after it. The copy can then mix bits of both loads.
       Interface gives no spacing between loads.
     - low
     - Loads must be at least four ``clk_ring`` cycles apart (Interface,
       Configuration ring).
     - reset_ring run (loads during searches and during the transfer), no run
       places loads closer
   * - C5
     - The first dwell after ``rst_n`` can exceed the search-cycle limit without a
       slower search. A marker in the first cycle after release fills its bank in
       1,024 cycles, but its window waits for the beam table clear, which may take
       up to 12 us (2,160 cycles). The figure then reaches 1,136 + 33,628 = 34,764
       cycles.
     - low
     - The workload run starts its dwells after ``hop_ready`` has risen, because
       the wait is not search time (Design plan, Search time).
     - workload run
   * - C6
     - Every memory has a third supply pin, ``VDDARRAY!``, beside ``VDD!`` and
       ``VSS!``. A grid that connects only the VDD and VSS pins leaves it open at
       all 18 memories.
     - low
     - ``VDDARRAY!`` joins VDD in the power grid (Design plan, Memories).
     - unconnected-supply check of the CI flow for ``sfs_search``, sign-off LVS at
       both levels (partition clean in run search-signoff)
   * - C7
     - The kit's memory views have no fast view at -40 C, only 1.32 V and -55 C,
       while the fast corner is 1.32 V and -40 C.
     - low
     - None possible in the kit. The fast corner reads the -55 C memory views, and
       the memory figures at the fast corner come from them (Design plan, Memory
       timing).
     - sign-off hold at the fast corner (partition in run search-signoff)
   * - C8
     - ``TAPS`` = 52 needs five passes, which ``ref_pass[1:0]`` cannot name, and
       the package accepts any even value from 32.
     - low
     - Every value below 64 also misses the 34,000-cycle target (Design plan,
       Search time), so elaboration now rejects values below 64 as it rejects odd
       ones.
     - elaboration check (an undefined module named after the rule, seen to stop
       the simulator and synthesis at 63, 30 and 98)
   * - C9
     - One ``hop_ready`` serves four carriers. If carrier 0 takes no dwells for a
       while and the processor sends it four entries, ``hop_ready`` stays low for
       every carrier, carrier 1's next entry cannot be sent, and its dwells wait
       and overrun.
     - low
     - None in the design, since a shared ready is specified in Interface (Hop
       schedule). The processor sends a carrier no more entries than it has
       dwells due (Integration notes).
     - overlap run (hop schedule full)
   * - C10
     - The clk_fast to clk_quarter crossing has less time than clk_fast to
       clk_half. A path from the packer's registers to the partition's dwell event
       registers has 5.555 - 0.667 - 0.5 - 0.3 = 4.088 ns, not 4.4 ns, because
       clk_quarter's uncertainty is twice clk_half's.
     - low
     - Budgets for every pair of clocks (Design plan, Crossing budgets).
     - sign-off setup at the slow corner (partition in run search-signoff), CI
       flow through global placement of ``sfs_search``
   * - C11
     - The architecture plan's search-time table used F = 100 for every
       ``TAPS``, but a stream has ``P·1024 + TAPS`` elements, so F grows with
       ``TAPS``. At 96 the estimate is 25,692 cycles, not 25,436. No target is
       missed.
     - low
     - Table recomputed with F = ``TAPS`` + 36 (Design plan, Search time).
     - workload run, which prints the figure at the chosen ``TAPS``

Cases found in verification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - No sign-off run checked the peak latency. A copy of the RTL whose peak
       toggle waits two more clk_quarter cycles registers its peaks 12.5
       clk_half cycles after the last sample and passed every run of both
       benches. Only the unit bench measured the latency.
     - medium
     - The partition bench bounds every peak's latency from ``ref_pass`` and
       ``peak_valid`` (Design plan, Verification).
     - every run of the partition bench (``spacing`` at the shortest dwell
       spacing), in sign-off and on its netlists
   * - V2
     - No run checked that a segment sum enters the accumulator within one fast
       period. Both ends lie inside the partition.
     - low
     - A rule bound to the accumulator checks every pair of sums, on the RTL.
     - ``make bench-rules``, all runs of both benches (``workload`` at the top)
   * - V3
     - The plan never said when a memory is selected. A dwell bank selected in
       every idle cycle (top mutant 14) reads for nothing through each search of
       the other bank and passed every run.
     - low
     - Selection rules for all 18 memories (Design plan, Memory selection),
       checked at the memories' pins.
     - ``make bench-rules``, all runs of both benches (``workload`` at the top)
   * - V4
     - The specification did not say whether the replay can stall. A lost hold
       of the differential product's previous sample (top mutant 10) shows only
       on a stalled stream.
     - low
     - The replay cannot stall (Search arithmetic, Replay stream), so no legal
       input shows the mutant, and it stays a survivor.
     - the correlator's assertion of a stream without gaps, in every RTL run

   * - V5
     - Two cancel records of one carrier written in consecutive record slots
       carry the same beam. Carrier 0's cancelled dwells take entries 0x51 and
       0x52, and both kind 1 records name 0x51. The record engine loads a kind 1
       record from the carrier's beam queue in its idle cycle, but popped the
       queue only when the record left, one cycle after the next idle cycle had
       read the same place. Found by the ECO's overrun run, which does the same
       with two kind 2 records, and seen on the released RTL with two cancels.
     - medium
     - In the ECO, the queue is popped in the idle cycle that loads the record.
       Release 1.0 keeps the fault (Integration notes, Open items).
     - the ECO bench's overrun run (two overruns of carrier 0, and a cancel
       and an overrun of carrier 2, each pair in consecutive slots)

Cases found in the review of the overrun ECO
--------------------------------------------

The change in Overrun ECO was reviewed against the requirements and Interface
before the RTL was patched (E1 to E11). The derivation and fix of E1 had a
review of their own against the requirements, the plan, Interface and Overrun
ECO, with cases worked cycle by cycle on the loop: every carrier ending
searches in one cycle, updates back to back on all four carriers, cancels and
overruns of one carrier at the closest spacing, the report memory full with
``report_ready`` high and low, and ``rst_n`` while records wait (E12 to E17).
That review found the engine's costs, the read-start hold, the kind 3 write at
255 held records, the bit 51 record, the V5 pop and ``hop_ready`` as stated.
Rows marked open are not fixed in the ECO yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Carrier 0 has two started dwells and two overruns waiting while carrier
       1's update holds the record engine for about 40 cycles. Three more
       overruns with no room and then four entries back to back push a fifth
       beam into the four-place beam queue, which overwrites its oldest place.
       Cancels at the closest marker spacing could do the same in release 1.0.
     - high
     - Fixed in the ECO (Overrun ECO, Record engine wait). The engine waited at
       a kind 0 token up to 69 cycles for its update, so a carrier cut short
       at the closest spacing raised eight events in one wait. A searched dwell
       is now queued once its update is ready, the report memory takes a record
       that it drops without holding it, the event queue has 32 entries and
       each beam queue 8 places. No event then waits more than 67 cycles, one
       carrier holds at most 8 beams, and at most 27 events wait. Release 1.0
       keeps the fault for cancels (Integration notes, Open items).
     - the ECO bench's ``engine_wait`` run, which fails on the first ECO
       (beam-queue assertion and two wrong beams) and passes with the fix; the
       loop unit bench (``make eco-loop-bench``) with four updates, twelve takes
       and four cancels back to back, and with ``record_ready`` held low eight
       beams of one carrier and a full 32-entry event queue
   * - E2
     - The first patch wrote kind 2 records as ``{kind, carrier, no-entry,
       beam}`` from bit 59 down, one bit off from the specified [59:52] beam
       and bit 51.
     - high
     - Beam at [59:52] and the no-entry bit at 51.
     - the ECO bench's overrun run checks the beam field of every kind 2 record
   * - E3
     - After an overrun with no room (bit 51), the processor cannot tell which
       entry to drop, because waiting dwells show nothing at the ports until
       they take an entry.
     - high
     - The no-room case is declared outside the interface: the entry for a
       carrier's n-th marker is accepted at least four clk_quarter cycles
       before its (n+4)-th marker arrives at the sample port. Bit 51 only
       flags the fault, after which the processor resets the block.
     - the ECO bench's ``entry_rule_break`` run, which breaks the rule on
       purpose (bit 51 and beam 0, the schedule one entry behind until
       ``rst_n``, normal traffic after it)
   * - E4
     - A bit-51 record dropped by a full report memory leaves the schedule
       shifted with nothing to show it.
     - high
     - Unreachable under the processor rule of E3.
     - none
   * - E5
     - Overruns can fill the four places, and a dwell that starts then gets no
       place, is never searched and keeps its bank.
     - medium
     - Unreachable under the processor rule of E3, which counts every marker.
     - none
   * - E6
     - Interface and the integration notes still described release 1.0, and
       the change cited sections that did not exist.
     - medium
     - Interface states the overrun as the ECO makes it, with the processor
       rule, which the integration notes repeat as a hand-off condition.
     - review of the documents
   * - E7
     - The order of records that end in one cycle was not given.
     - low
     - Carrier 0 first, and within a carrier kind 0, kind 1, kind 2, with the
       latency from the entry to the record (Overrun ECO).
     - the loop unit bench (``make eco-loop-bench``): four carriers ending in
       one cycle, kind 0 and kind 1 of one carrier, kind 1 and kind 2 of two
       carriers, a cancel before a pending update; a copy with the order
       reversed fails it
   * - E8
     - Two rows of the meeting table could not happen or could not be seen at
       the ports (an overrun and a cancel in one cycle, an overrun and an
       entry in one cycle).
     - low
     - The first row is removed, since one marker gives one event. The second
       states that entries follow marker order whatever the timing.
     - the carrier unit's assertion that an overrun never meets a start or a
       cancel
   * - E9
     - The text did not say that an overrun's entry leaves every bank's beam
       alone.
     - low
     - Stated in Overrun ECO. The RTL writes a bank's beam only for a started
       dwell's take.
     - the ECO bench's overrun run (an overrun that takes an entry while a
       search runs)
   * - E10
     - A marker in the first 28 clk_fast cycles after ``rst_n`` is taken once
       the partition's clk_fast domain leaves reset, about 22 cycles after
       ``rst_n`` rises, and ignored before that, so the processor cannot tell
       which of its early markers count.
     - low
     - The processor sends no marker in the first 28 clk_fast cycles after
       ``rst_n`` rises (Interface, Resets), so every marker counts in the
       processor rule (Overrun ECO).
     - reset_fast run
   * - E11
     - No run, review row or sign-off configuration existed for the ECO.
     - low
     - This table, the ECO bench and ``signoff/firenzo_sfs_eco.toml``.
     - the ECO's function checks in CI
   * - E12
     - After the E1 fix a searched dwell ends when its update is ready, so a
       cancel of the same carrier 11 cycles after its ``sffi_last`` comes out
       first, while the ECO's model still ordered the search first. Neither the
       35-to-69-cycle window nor the angle unit's turns show at the ports.
     - medium
     - The model orders a kind 0 record 136 to 300 clk_fast cycles after the
       last SFFI transfer, and Overrun ECO (Cases where events meet) leaves
       the order free inside that window.
     - every ECO bench run (no case becomes ambiguous); the loop unit bench's
       cancel before a pending update
   * - E13
     - The derivation counted at most three cancelled or overrun dwells
       waiting a carrier, but two dwells with entries and four overruns behind
       them are legal, which gives 16 waiting takes and, counted as written, 9
       beams for one carrier.
     - low
     - The count now uses four, and the eight places follow from the processor
       rule: a ninth beam needs the marker n + 8, at least 68 cycles after the
       first beam's take, which leaves within 67.
     - review of the derivation with cycle-by-cycle cases on the loop
   * - E14
     - The worked case claimed 17 event-queue entries, one more than the first
       ECO's 16, but it peaks at 14 to 16.
     - low
     - Replaced by the loop unit bench's measured figure (13 entries with the
       fix, 16 and full before it).
     - the loop unit bench
   * - E15
     - The update latency was given as 34 to 69 cycles after the top takes
       ``sffi_last``; counted from the transfer's cycle it is 35 to 69.
     - low
     - Record timing gives 35 to 69 cycles after the cycle of the transfer.
     - the loop unit bench measures 36 with the loop's own registering
   * - E16
     - The report unit's comment said one record every three cycles; reads
       start every four, as Interface says.
     - low
     - Comment corrected in the ECO's patch.
     - review of the RTL
   * - E17
     - Integration notes, the Design table and the ECO stage table still
       described the four-place beam queue and the 16-entry event queue.
     - low
     - Updated with the ECO's round 12.
     - review of the documents

Cases found in the review of the 200 MHz grade
----------------------------------------------

These are the findings on the plan of the 200 MHz grade. The fixes are in
Design plan, Speed grade 200, and the runs that cover them are recorded in
``runs/grade_200.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``scan_en`` into the partitions fails the flow's func timing. At 5.0 ns
       the top's worst flow path, from the ``scan_en`` port into
       ``u_search3``, arrives at 3.998 ns against 3.868 ns required
       (-0.130 ns), because the partition budgets ``scan_en`` 1.0 ns after its
       mean clock while the top delivers it 1.56 ns after, and neither level
       shortens it. Sign-off holds ``scan_en`` at 0 in func, so only the flow
       sees the path.
     - medium
     - In func the flow and synthesis hold ``test_mode`` and ``scan_en`` at 0,
       as sign-off does, and the scan ports are timed in shift on clk_scan,
       with a hold repair stage in shift at both levels.
     - grade placed and final timing reports in func (no ``scan_en``
       endpoint), shift-mode timing of ``scan_en`` and ``scan_in`` at both
       levels, scan shift simulation on the grade's layouts
       (``runs/grade_200.rst``)
   * - G2
     - The same outline leaves 533 um2 of growth. The core less the memories
       is 700,839 um2, so 52% is 364,436 um2 against release 1.1's
       363,903 um2, and about 60 repair buffers fail the utilization check.
       The floorplan script sizes the width from synthesis, so 97 um2 more
       steps it by one site and takes both dies past their goals. Letting the
       utilization follow the outline dropped a checked target.
     - medium
     - The grade takes release 1.1's core width as given, keeps 51.5% to 52%
       and both die-area goals, and pays for upsizing by area recovery. A
       build over the window is a miss.
     - utilization check and floorplan check on the grade's final layouts,
       sign-off's ``die_area_um2`` goals (``runs/grade_200.rst``, release run
       1.2)
   * - G3
     - The sample budget counted the clock insertion twice. Port budgets count
       from the mean clock arrival, so at the slow corner the top has 2.04 ns
       from the port to the packer's D and the partition 1.54 ns from its
       north pin, not 2.35 ns plus the insertion. A path with 0.6 ns of
       fast-corner hold padding (about 1.3 ns at the slow corner) and 0.7 ns
       of buffer and wire misses by 0.46 ns.
     - low
     - Budget of 2.35 ns from the mean arrival, 1.54 ns of it for the
       partition, and at most about 0.4 ns of fast-corner padding.
     - sign-off's port budgets on ``sample*`` at both corners, flat timing of
       the sample paths (``runs/grade_200.rst``)
   * - G4
     - The clk_fast to clk_quarter crossing had no budget. It is the tightest,
       5.0 - 0.600 - 0.5 - 0.3 = 3.6 ns (the partition's own inter-clock
       uncertainty there is 0.700 ns), and a 3.8 ns path passed the 3.9 ns of
       clk_fast to clk_half. C10 is the same case at 180 MHz.
     - low
     - A budget for every pair of clocks.
     - flat timing of every crossing in the design checks, the crossing
       arrival report on the grade's layouts (``runs/grade_200.rst``)
   * - G5
     - The memory output budget was 0.7 ns too generous. It took 6.6 ns of
       clock-to-output at the smallest slew without the 5% derate. At the
       table's largest, 6.86 ns derated to 7.20 ns, a 10 ns clk_half period
       leaves about 2.16 ns, not 2.9 ns.
     - low
     - Budget of 2.16 ns, with every memory output registered, no logic in
       front and a short wire.
     - sign-off's func slack at the slow corner on every memory output path of
       the grade (``runs/grade_200.rst``)

Cases found in the review of the ECO-ready base
-----------------------------------------------

These are the findings on the plan of the ECO-ready base. The fixes are in
Design plan, ECO-ready base, and the runs that cover them are recorded in
``runs/base.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Decap cells placed after detailed routing can break Metal1 spacing
       (M1.b, 0.18 um). The supply shapes of ``sg13g2_decap_4`` start 0.13 um
       from its edge, and a via that the router puts on a neighbour's pin
       afterwards may land too close. Sign-off's routing check and the kit's
       DRC allow no marker, so neither base level could pass. The routed hold
       repair also refills rows after routing.
     - high
     - Decap cells ahead of plain fill before detailed routing, so that the
       router routes around their shapes. The routed repair refills with the
       kit's spacer cells, which are the same list. Free sites beside a spare
       get plain fill, since a later change puts vias on the spare's pins.
     - sign-off's routing and DRC checks on both base levels, the spare check
       (no decap cell beside a spare), and the decap count and capacitance per
       level (``runs/base.rst``)
   * - B2
     - No clk_quarter spare flop in the partition. The partition's whole
       interface with the top (``u_ctl``, 471 clk_quarter sinks, beside the
       south pins) runs on clk_quarter. A fix that adds a register there would
       have to move a spare's clock pin to a clk_quarter leaf in metal, a ninth
       load on a leaf of 8, which fails sign-off's fanout check.
     - medium
     - The groups nearest ``u_ctl`` and both ends of the south pin span take
       clk_quarter, the others the clock that their neighbourhood uses most.
       Each spare flop is a sink of the tree from the start.
     - spare report per level (each group's cells, clock, leaf and chain), the
       scan shift through every chain with the spares in (``runs/base.rst``)
   * - B3
     - The four-state reset check cannot cover spares. It simulates the RTL,
       and spares exist only in the layout.
     - low
     - The claim is dropped. Spare flops are covered by the scan shift on the
       routed netlist, and the plan states what each spare's reset pin is
       tied to.
     - scan shift on both base layouts, spare report (``runs/base.rst``)
   * - B4
     - The area window's top was misstated as about 364,460 um2. 52% of
       700,839 um2 (1,396.8 by 831.6 um less 460,740 um2 of memories) is
       364,436 um2. At about 240 um2 a group, 6 or 7 groups fit in the 1,568 to
       1,725 um2 that the fresh layout was expected to save.
     - low
     - Window top of 364,436 um2, and the spare budget derived from it.
     - utilization check on the base partition with the spares in
       (``runs/base.rst``)

Cases found in the review of the threshold ECO
----------------------------------------------

These are the findings on the plan of the threshold ECO. The fixes are in
Threshold ECO, and the runs that cover them are recorded in
``runs/threshold_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The [frozen] table as first planned fails by construction. Every listed
       layer is held on every net that ``except`` does not name, so one
       settings bit wired to a spare nor2 gets new Metal2 and Via1 shapes, the
       tie net of that spare's group loses a shape, and both nets fail the
       check.
     - high
     - ``layers`` stays Metal1 to TopMetal1, and ``except`` names exactly the
       rewired nets (the ``lock_threshold`` bits, the compare output and its
       gated net, the new nets and the tie nets that lose pins), written by the
       ECO stage from its own routing, with every neighbour that the router
       moved and the reason. An ``except`` entry that matches no change fails
       as well.
     - the ECO's sign-off frozen check with the generated ``except`` list (51
       nets, none without a change), and ``make threshold-layout``, which
       fails while the committed table differs from the stage's
   * - T2
     - The top bench is at sign-off's limit of twelve runs (the nine released
       runs and the overrun ECO's three), so a new run fails the design
       check.
     - medium
     - Every new scenario is folded into an existing run.
     - the ECO level's design and bench checks (``make threshold-bench``) in CI
       and in release run 1.4, both passed with twelve runs
   * - T3
     - With the low ties kept, a spare aoi22 or oai21 is only a NAND, so the
       detector (16 cells, 10 of them NOR) needed ten groups over about
       2,400 um of band.
     - medium
     - Pin-paired forms (aoi22 as NOR2, mux2 as OR2, xnor2 as an inverter),
       which fit the detector and the gate into three groups over two columns
       (Threshold ECO, Cell plan).
     - the cell plan against the built layout, the spare check holding the
       used spares to the plan, timing and slew on the new nets
       (``runs/threshold_eco.rst``)
   * - T4
     - The plan named the wrong bench cases. The ring run's -1234 threshold
       belongs to the next block, so that run does not change. The directed
       run (its last four dwells on zero settings after ``ring_rst_n``) and
       the reset_ring run (its dwells on zero settings and its -100 load) do
       change, and the coverage of a locked hit at ``loop_shift`` = 0, which
       only the zero settings gave, is lost.
     - low
     - The list is corrected, and a positive threshold with ``loop_shift`` = 0
       is added inside an existing run.
     - the ECO's bench runs with the patched model's new records, and coverage
       of the loop update on the patched RTL

Cases found in the ring settings copy
-------------------------------------

These faults of the ring settings copy were shown on concrete cases. Release
1.5 fixes R1 to R4 of release 1.4, and release 1.6 fixes R5 of release 1.5
(Design plan, Resets). The runs that cover them are recorded in
``runs/ring_copy.rst`` and ``runs/ring_reset.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``ring_rst_n`` alone leaves the loaded settings in force in
       clk_quarter. The copy there is reset by ``rst_n`` alone, and the ring's
       reset reaches it only through the load toggle, which is already 0
       after an odd number of loads. A locked beam whose update meets a held
       ``ring_rst_n`` after one load comes out a hit with its frequency moved,
       and a window read until the ring's third edge after a short
       ``ring_rst_n`` takes the old ``window_step``.
     - high
     - ``ring_rst_n`` reaches the copy through a clk_quarter synchronizer, and
       while it is low the copy takes the ring side's zeros at every edge.
     - reset_ring (dwells 32 to 35), ``make ring-bench-released``, the ring
       unit bench's case C
   * - R2
     - A load that meets ``rst_n``'s release can leave clk_quarter on old or
       mixed settings until the next load. The copy at the release is not
       qualified by the toggle, and ``toggle_seen`` restarts at 0, so with
       ``publish_toggle`` at 1 the load's toggle change is never seen. With
       the settings 3 ns behind the toggle and the load 2 ns before the first
       clk_quarter edge out of reset, the threshold stays 0 after a load of
       1,200.
     - high
     - ``rst_n`` leaves the copy and its synchronizers running, and a copy is
       made only on a toggle change or while the synchronized ``ring_rst_n``
       is low.
     - the ring unit bench's cases A and D, ``make ring-unit-bench``
   * - R3
     - With the split delay of case A (half the settings bits 3 ns late, half
       21 ns), release 1.4 also takes a mix of two loads for a few cycles
       when a load comes 24 to 41 ns after the first clk_quarter edge out of
       reset, because the reset values make the synchronizer report a change
       that no load made.
     - medium
     - As R2: no copy is made without a toggle change.
     - the ring unit bench's mixed-value monitor, case A
   * - R4
     - A first form of the fix cleared the copy asynchronously from a
       clk_quarter reset synchronizer of ``ring_rst_n``. A reader that runs
       on, such as a loop update, could then take a part-cleared word at the
       assertion, since the clear reaches 292 registers with skew.
     - medium
     - The copy is cleared at a clk_quarter edge, selected by the synchronized
       ``ring_rst_n``, so every bit changes at one edge. Its asynchronous
       reset acts only while both resets are low, when every reader is in
       reset. Release 1.5 took the ring side's zeros, which R5 shows to be
       unsafe, and release 1.6 takes zeros of its own.
     - the ring unit bench's cases C and E, whose monitor judges the copy
       between every two clk_quarter edges with slow settings paths; the
       skew of an asynchronous clear across 292 registers is not simulated
   * - R5
     - In release 1.5 a ``ring_rst_n`` that falls between a load's edge and
       that load's copy clears the ring side's register while the copy takes
       it. With the split delay, a load of 1,200 after one of 1,000 and a fall
       29 to 46 ns after the load edge leave ``lock_threshold`` 160 in
       clk_quarter for two cycles, so a loop update written then is a hit.
     - high
     - ``ring_rst_n`` leaves the ring side's register as loaded, and the copy
       takes zeros of its own while the synchronized ``ring_rst_n`` is high.
     - the ring unit bench's case E (falls 1 to 120 ns after the load edge
       under every delay setting), ``make ring-unit-bench``
   * - R6
     - A ``ring_rst_n`` fall that reaches the ring side's register through the
       segment's reset within its setup window of a load edge can leave a
       mixed word there, and that load's own toggle change then asks for a
       copy. The zeros win only if the clear synchronizer takes the fall no
       later than the toggle synchronizer takes the change.
     - low
     - None in the RTL. In release 1.6's routed top the fall reaches the
       clear synchronizer at least 1.31 ns (fast corner) and 3.22 ns (slow)
       before it can reach the register, so the clear is taken at the same
       clk_quarter edge as the toggle change or earlier. No constraint holds
       that margin, so the design checks measure it on every layout.
     - ``make ring-checks`` (the order check at both corners, and its bad
       SPEF copy); not simulated, since a zero-delay bench cannot place a
       fall inside a setup window
