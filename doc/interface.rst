Interface
=========

This page specifies what is seen at the ports of ``firenzo_sfs`` and of the
search partition ``sfs_search``, and the settings held in the configuration
ring. The arithmetic behind the results is given in Search arithmetic.

A transfer on a valid/ready pair happens at a rising edge of its clock at
which both are high. A valid stays high and its data stays unchanged until the
transfer, unless a rule below says otherwise. Every output but
``clk_quarter_out`` is driven from a register.

Top level ports
---------------

========================= ===== =========== ========================================================
port                      dir   clock       function
========================= ===== =========== ========================================================
clk_fast                  in                180 MHz master clock
clk_scan                  in                scan shift clock, 25 MHz, used when test_mode is high
rst_n                     in    async       reset of the clk_fast, clk_half and clk_quarter domains
test_mode                 in    static      1 selects clk_scan for every clock and holds resets inactive
scan_en                   in    clk_scan    1 shifts the scan chains
scan_in[19:0]             in    clk_scan    chain inputs; [4c+3:4c] partition c, [19:16] the top
scan_out[19:0]            out   clk_scan    chain outputs, same order
sample{c}_valid           in    clk_fast    a sample of carrier c (c = 0 to 3)
sample{c}_i[7:0]          in    clk_fast    in-phase part, signed
sample{c}_q[7:0]          in    clk_fast    quadrature part, signed
sample{c}_dwell           in    clk_fast    with valid: this sample starts a dwell
hop_valid                 in    clk_quarter hop schedule entry offered
hop_data[15:0]            in    clk_quarter [15:14] carrier, [13:8] zero, [7:0] beam
hop_ready                 out   clk_quarter entry accepted
report_valid              out   clk_quarter report record offered
report_data[63:0]         out   clk_quarter report record
report_ready              in    clk_quarter record accepted
clk_quarter_out           out               clk_quarter, forwarded for the hop and report ports
clk_ring                  in                ring clock, 25 MHz, asynchronous to clk_fast
ring_rst_n                in    async       reset of the ring domain
ring_in_data              in    clk_ring    ring serial data
ring_in_load              in    clk_ring    ring load
ring_out_data             out   clk_ring    to the next block of the ring
ring_out_load             out   clk_ring    to the next block of the ring
========================= ===== =========== ========================================================

The hop and report ports are timed against ``clk_quarter_out``. Its rising
edge is the one on which the top samples ``hop_*`` and ``report_ready`` and
launches ``hop_ready`` and ``report_*``.

Clocks
------

``clk_half`` and ``clk_quarter`` are made at the top by clock gates on
``clk_fast``. A free-running 2-bit counter in the clk_fast domain enables
``clk_half`` on every second ``clk_fast`` edge and ``clk_quarter`` on every
fourth. Every rising edge of ``clk_quarter`` is also an edge of ``clk_half``
and of ``clk_fast``. The counter is not reset: its four states are all legal,
and the divided clocks keep their period through ``rst_n``. With
``test_mode`` high all five clocks are ``clk_scan``.

Samples and dwells
------------------

A carrier's samples arrive at any rate up to one per ``clk_fast`` cycle. The
sample with ``sample{c}_dwell`` high (and ``valid``) starts a dwell. The
dwell's first 1,024 samples are stored; later samples are ignored until the
next marker. Markers must be at least 64 ``clk_fast`` cycles apart, and a
valid sample before the first marker after reset is ignored. The top
registers a marker's dwell event, or its ``status[1]`` pulse for an overrun,
6 to 9 ``clk_fast`` cycles after the marker arrives at the sample port. For a
dwell cut short that event is the ``dwell_cancel``, and the new dwell's
``dwell_start`` follows four ``clk_quarter`` cycles later. A dwell whose
samples all arrive within 1,100 cycles of its marker can be repeated every
35,000 ``clk_fast`` cycles on every carrier (the shortest dwell spacing).

Each partition has two banks. A bank is free, filling, full (waiting for its
search) or busy (searched or replayed for the SFFI). On a marker:

============================================ =====================================================
state of the banks                           outcome
============================================ =====================================================
a bank is filling                            that dwell is cut short: ``dwell_cancel`` for its
                                             bank, and the new dwell fills the same bank
none filling, one or both free               the new dwell takes a free bank (the one after the
                                             bank last taken, if both are free)
none filling, none free                      overrun: the dwell is dropped, no dwell event,
                                             ``status[1]`` pulses
============================================ =====================================================

A search starts when its bank is full, its window has been taken and the
other bank is not busy. With both banks full and windowed, the older dwell
is searched first. Its eight hypotheses are searched in order 0 to 7.

Partition ports
---------------

``sfs_search`` takes ``TAPS`` from the package ``sfs_pkg`` and no parameter.
``TAPS`` must be even and within 64 to 96: below 64 a search needs more than
four passes, which ``ref_pass`` cannot name, and misses 34,000 cycles.
All its transfers with the top are on ``clk_quarter``, registered at both
ends.

========================= ===== =========== ==================================================
port                      dir   clock       function
========================= ===== =========== ==================================================
clk_fast                  in                from the partition's gate trio
clk_half                  in                from the partition's gate trio
clk_quarter               in                from the partition's gate trio
rst_n                     in    async       reset
test_mode                 in    static      as at the top
scan_en                   in    clk_scan    as at the top
scan_in[3:0]              in    clk_scan    chain inputs
scan_out[3:0]             out   clk_scan    chain outputs
sample_valid              in    clk_fast    as sample{c}_valid
sample_i[7:0]             in    clk_fast    as sample{c}_i
sample_q[7:0]             in    clk_fast    as sample{c}_q
sample_dwell              in    clk_fast    as sample{c}_dwell
dwell_start               out   clk_quarter a dwell has started in ``dwell_bank``
dwell_cancel              out   clk_quarter the dwell in ``dwell_bank`` was cut short
dwell_bank                out   clk_quarter bank of the dwell event
window_valid              in    clk_quarter search window offered
window_bank               in    clk_quarter bank that the window is for
window_freq[15:0]         in    clk_quarter centre frequency
window_step[11:0]         in    clk_quarter hypothesis spacing, unsigned
window_beam[7:0]          in    clk_quarter beam number (not used by the search)
window_ready              out   clk_quarter window taken
ref_pass[1:0]             out   clk_quarter the pass whose chips are needed next
ref_chips[TAPS-1:0]       in    clk_quarter reference bits ``r[ref_pass·TAPS + k]`` at bit k
peak_valid                out   clk_quarter a hypothesis's peak report
peak_bank                 out   clk_quarter bank of the searched dwell
peak_hyp[2:0]             out   clk_quarter hypothesis
peak_offset[9:0]          out   clk_quarter offset of the peak
peak_i[15:0]              out   clk_quarter in-phase part of the peak
peak_q[15:0]              out   clk_quarter quadrature part of the peak
sffi_valid                out   clk_quarter an SFFI symbol
sffi_bank                 out   clk_quarter bank of the dwell
sffi_last                 out   clk_quarter last transfer of the dwell's SFFI
sffi_data[11:0]           out   clk_quarter [11:6] Q, [5:0] I of the symbol
status[1:0]               out   clk_quarter [0] busy: a search or SFFI replay runs; [1] overrun pulse
========================= ===== =========== ==================================================

Dwell events, peaks, SFFI symbols and status carry their own valid and are
always taken by the top once it is out of reset, so they have no ready. At
most one of ``dwell_start`` and ``dwell_cancel`` is high in a cycle.

Window transfer
   After ``dwell_start`` for bank b the top offers exactly one window for
   that dwell, in dwell order. ``window_ready`` is high while the partition
   has an announced dwell without a window, and the window is taken for the
   oldest such dwell (``window_bank`` must name its bank). When a dwell is
   cut short, ``window_ready`` is low from the edge that launches its
   ``dwell_cancel`` until four cycles later, and the next ``dwell_start`` of
   that bank comes no earlier than four cycles after the cancel. The top
   withdraws a window that it offers for a cancelled dwell within two cycles
   of registering the cancel. A window already taken for a cancelled dwell is
   dropped by the partition. This is the one case in which a valid falls
   without a transfer.

Reference
   ``ref_chips`` follows ``ref_pass`` within three cycles. The partition
   names the next pass at least eight cycles before it needs the chips and
   holds ``ref_pass`` until then. The reference bits are the same for all
   four partitions.

Peaks and SFFI
   A search sends eight peak transfers, hypotheses 0 to 7 in order. Then,
   if the best peak's offset is at most 736, it sends 32 SFFI transfers,
   symbols 0 to 31 in order, the last with ``sffi_last``. Otherwise it sends
   a single transfer with ``sffi_last`` high and ``sffi_data`` zero. At most
   one SFFI transfer is sent per cycle. Every ``dwell_start`` is ended by
   either ``dwell_cancel`` or a full set of peaks and SFFI for its bank.

Latency
   A peak reaches the top at most 12 ``clk_half`` cycles after the
   correlator takes the last sample of its hypothesis. The SFFI replay frees
   the bank 200 ``clk_fast`` cycles after the top registers the eighth peak,
   when the partition launches the last SFFI transfer and lowers
   ``status[0]``, and the top registers that transfer four cycles later.
   Without a replay the single transfer is launched 60 cycles after the top
   registers the eighth peak.

Hop schedule
------------

``hop_data`` names the next beam of one carrier. Each carrier has a
schedule of up to four entries, taken in marker order, one for each
``dwell_start`` and each overrun of that carrier. An overrun takes its
carrier's next entry, as a cancelled dwell does. ``hop_ready`` is high when
the top is out of reset, the beam table has been cleared, and every carrier's
schedule has room after any transfer in the current cycle. A dwell whose
carrier's schedule is empty waits for its entry. Its bank can still fill and
wait, so a long wait leads to overrun. ``hop_data[13:8]`` is ignored.

At most four dwells of a carrier wait for entries. The entry for a carrier's
n-th marker must be accepted at least four ``clk_quarter`` cycles before that
carrier's (n+4)-th marker arrives at the sample port, counting every marker
after ``rst_n``. An overrun that finds four dwells of its carrier waiting
breaks this rule. It takes no entry, and its kind 2 record is written at once
with [51] = 1 and beam 0. The schedule then stays one entry behind until
``rst_n``, so the processor must reset the block.

Window and beam state
---------------------

When a dwell has its entry (beam b), the top reads beam b's state and offers
the window two ``clk_quarter`` cycles after the read: ``window_freq`` is the
state's frequency estimate, ``window_step`` the ring setting and
``window_beam`` b. The read is made one cycle after the dwell takes its entry
when the beam-state memory is free, and at most 25 cycles after it when loop
updates and other carriers' reads come first.

The read is held while the same carrier has an earlier dwell on beam b whose
update or cancel has not been written. A carrier's reads go in dwell order,
so a read also waits behind a held read of its carrier, and the 25 cycles
then count from the release of the hold. A read is not held for a dwell of
another carrier: that dwell is searched from the last written state, and its
update is applied as a correction to the state current at its own update
(Search arithmetic, Loop update). A cancelled dwell leaves the state unchanged
and releases its hold.

Reports
-------

Each ended dwell gives one record, in the order in which the dwells end. A
searched dwell ends when its loop update is ready, 35 to 69 ``clk_quarter``
cycles after its ``sffi_last`` transfer. A cancelled or overrun dwell ends
once it has taken its hop entry, so its record follows the records of dwells
that ended while it waited for the entry.

Records wait in the report memory and leave through the report port. The
report memory and the port hold 256 records together, because a record keeps
its place until it leaves the port. A record in the report memory reaches
``report_valid`` at most four ``clk_quarter`` cycles after the port is free,
and while ``report_ready`` is high records leave at least one every four
``clk_quarter`` cycles.

================ ==================== ===========================================================
kind [63:62]     name                 fields
================ ==================== ===========================================================
0                dwell result         [61:60] carrier, [59:52] beam, [51:49] best hypothesis,
                                      [48:39] best offset, [38] SFFI valid, [37:33] SFFI row
                                      (0 when not valid), [32] locked after the update,
                                      [31:16] best peak I, [15:0] frequency estimate after the
                                      update
1                dwell cancelled      [61:60] carrier, [59:52] beam, others zero
2                dwell overrun        [61:60] carrier, [59:52] beam, [51] no entry taken,
                                      others zero
3                records dropped      [15:0] records dropped (saturating at 65,535), others zero
================ ==================== ===========================================================

A cancelled or overrun dwell that has not yet taken its hop entry takes it
when the entry arrives, and its kind 1 or kind 2 record names that beam.
When 256 records are held, a new record is dropped and counted. When room is
free again a kind 3 record with the count is written ahead of the next
record, and the count restarts from zero.

Configuration ring
------------------

The ring shifts on every ``clk_ring`` edge. Firenzo's part of the ring is a
292-bit segment followed by one output register::

    segment <= {ring_in_data, segment[291:1]}
    ring_out_data register <= segment[0]
    ring_out_load register <= ring_in_load
    settings <= segment, in the cycle after ring_in_load is high

So the settings take the segment as it stands after the edge that samples
``ring_in_load`` high, including the bit that came with the load. The next
block sees the load one cycle later, after one more shift, which moves the
output register's bit into its segment. At the host's load cycle the ring
therefore holds each block's 292 settings bits one after the other: bit 0 of
Firenzo's settings is the first bit that the host sends of a 292-bit group,
and the output register's bit belongs to the next block.

============ =================== =============================================
bits         setting             function
============ =================== =============================================
[255:0]      reference           tap signs ``r[n]`` at bit n
[271:256]    lock_threshold      signed peak I of a hit, no hits at 0 or below
[283:272]    window_step         hypothesis spacing, unsigned
[287:284]    miss_limit          misses that end lock, unsigned
[291:288]    loop_shift          correction shift while locked, unsigned
============ =================== =============================================

A dwell is a hit when ``lock_threshold`` is positive and the dwell's best peak
I is at least the threshold (Search arithmetic, Loop update). A threshold of 0
or below turns hits off. Every dwell is then a miss, so the loop holds each
beam's frequency and timing, counts its misses and ends its lock by the miss
rule. A dwell whose largest in-phase peak is not positive has no correlation,
so such a threshold has no use in operation. Releases up to 1.3 compared
without the positivity term, and there a threshold of 0 made every dwell whose
best peak I was 0 or more a hit.

Every setting resets to zero, so hits are off until the first load with a
positive threshold. Two loads must be at least four ``clk_ring`` cycles
apart. ``clk_ring`` may stop once the edge after a load's edge has passed,
and the settings hold while it is stopped. The settings reach the clk_quarter
domain within four ``clk_quarter`` cycles after the ``clk_ring`` edge that
samples ``ring_in_load`` high, and after either reset is released. A load
during a search changes the reference from the next pass whose chips are
served after it, so that search's peaks mix two references; the dwell still
ends normally.

Resets
------

``rst_n`` must be low for at least 16 ``clk_fast`` cycles with ``clk_fast``
running, and ``ring_rst_n`` for at least two ``clk_ring`` cycles with
``clk_ring`` running, and with ``clk_fast`` running too unless ``rst_n`` is
low, because clk_quarter takes ``ring_rst_n`` through a synchronizer. Both
assert asynchronously and release on each domain's clock through two
synchronizer stages at the top and three in each partition, so the top never
leaves reset after a partition. Within a level the clk_quarter domain is
released first, then clk_half and then clk_fast: each synchronizer is held in
reset until the slower domain's synchronizer has released, so a marker can
never reach a bank whose dwell events are still in reset.

The processor sends no marker in the first 28 ``clk_fast`` cycles after
``rst_n`` rises. The ring takes data from the third ``clk_ring`` edge after
``ring_rst_n`` rises, or the fourth when the release meets the first edge, so
a host starts sending on the fourth.

``rst_n`` alone, in mid-traffic:
   Every dwell in flight is lost without a record, both banks become free
   (the first dwell after release takes bank 0), every schedule, the report
   memory and the count of dropped records are emptied, and ``hop_ready``
   and ``report_valid`` fall at once. The divided clocks run on. After release
   the top clears the beam table (256 entries, under 12 us), with
   ``hop_ready`` low, and then sends windows again. A partition stores samples
   from at most 28 clk_fast cycles after ``rst_n`` rises, once its clk_fast
   domain is released, and ignores a marker before then. Windows wait for
   the clear. The ring and the clk_quarter copy of its settings are
   unaffected, so the last load, one made during the reset included, is in
   force when the domains leave reset.

``ring_rst_n`` alone, in mid-traffic:
   The segment and the output registers return to zero as ``ring_rst_n``
   falls, and the settings in clk_quarter within four ``clk_quarter``
   cycles, all bits at one edge. A load whose copy into clk_quarter is still
   on its way at the fall arrives whole for one or two clk_quarter cycles
   before the zeros if a clk_quarter edge comes between its load edge and the
   fall, and is dropped otherwise: clk_quarter then keeps the last copied
   load until the zeros. The ring side keeps
   its last load, but nothing copies it again before the next load after the
   release. Searches go on with the zero settings from the next pass.
   Every threshold bit is then 0, so hits are off until the next load. Each
   beam's next dwell is a miss, and a locked beam unlocks at it by the miss
   rule (``miss_limit`` is 0) with its frequency and timing kept. Nothing in
   the other domains is lost.

While a domain is in reset no port of it takes a transfer: ``hop_ready`` and
``window_ready`` are low and no sample is stored.

Order where requests meet
-------------------------

================================================ ===========================================================
requests                                         outcome
================================================ ===========================================================
window and peak transfers of the two banks       windows in dwell order; peaks and SFFI of one search at a
                                                 time, tagged with their bank
beam-state read against a pending update         held only behind an earlier dwell of the same carrier on
                                                 that beam; otherwise the last written state is read
two updates of one beam                          applied in the order in which the dwells end, each to the
                                                 state left by the other
256 records held                                 the record is dropped and counted (kind 3)
hop schedule empty at a dwell                    the window waits for the entry
hop schedule full                                ``hop_ready`` low
dwell overrun                                    the new dwell is dropped, ``status[1]``, a kind 2 record
                                                 when it takes its entry
marker while a bank fills                        the filling dwell is cancelled (kind 1 record)
ring load during a search                        new chips from the next pass served after the load
ring load or ``ring_rst_n`` at a loop update     the update takes ``lock_threshold``, ``miss_limit`` and
                                                 ``loop_shift`` as clk_quarter holds them when it is written,
                                                 and a threshold of 0 or below makes it a miss
================================================ ===========================================================
