Firenzo-SFS design plan
=======================

Firenzo-SFS finds the start of superframe (SOSF) of a DVB-S2X beam-hopping
carrier in every dwell, on four carriers at once, and carries each beam's
frequency, timing and lock state from one dwell on that beam to the next. It is
built in IHP SG13G2 at 180 MHz as two levels. The search partition
``sfs_search`` is hardened once and placed four times (``u_search0`` to
``u_search3``, west to east), one per carrier. The top ``firenzo_sfs`` holds
what the carriers share: the clocks, the configuration ring, the reference, the
hop sequencer, the loop, the format indicator decoder and the reports.

What is seen at the ports is specified in Interface, and every number that the
search computes is defined bit for bit in Search arithmetic. This page explains
how the design gets there and derives its sizes and margins.

Data flow
---------

A carrier's samples enter its partition on the north edge. The packer pairs
two 8-bit I/Q samples into one 32-bit word and writes the 1,024 samples that
follow a dwell marker into a free bank of the dwell buffer. The partition
announces the new dwell to the top with ``dwell_start``. The top's hop
sequencer takes the carrier's next beam from its schedule, and the loop reads
that beam's state and offers the partition a search window for the bank
(centre frequency, hypothesis spacing, beam).

Once the bank is full and its window is in, the search replays the bank once
for each of eight frequency hypotheses. The derotator removes the hypothesis
frequency, and the differential product multiplies each sample by the
conjugate of the one before it, which leaves the residual frequency as a fixed
turn per symbol. The correlator is direct-form, a delay line of ``TAPS``
products feeding a pipelined adder tree of sign-weighted taps. One pass uses
``TAPS`` chips of the 256-chip reference and gives one segment sum per fast
cycle, for each of the 1,024 circular offsets in turn. Only the coefficients
change from one pass to the next, so the passes of a hypothesis run back to
back and the delay line is filled once per hypothesis.

The accumulator adds each pass's segment sums to the running sum of that
offset. Even offsets live in one two-port memory and odd offsets in the other.
On the last pass the peak tracker keeps the offset whose sum has the largest
in-phase part, and the partition sends that peak to the top. We rank by the
in-phase part because a derotation ahead of a one-symbol differential product
turns every product by the same angle, so all eight hypotheses show the same
magnitude at the true offset. The in-phase part is largest for the hypothesis
nearest the residual frequency, and the peak's angle gives the remainder.

After the eighth peak the partition replays the 32 symbols of the superframe
format indicator (SFFI) that follow the best peak, derotated by the estimated
carrier frequency, and the top's fast Hadamard transform (FHT) decodes the row.
The loop then updates the beam's state and writes a report record, which
leaves through the report port on the south edge.

Units
-----

Every unit is one module. SRAMs, clock gates and synchronizers are reached
only through their wrappers.

================== ============== ================================================================
unit               clock          function
================== ============== ================================================================
sfs_packer         clk_fast       pairs samples into words, bank states, dwell markers
sfs_dwell_buffer   clk_half       the two 512x32 banks and their port control
sfs_replay         clk_half/fast  reads a bank as the circular stream of one hypothesis
sfs_derotator      clk_fast       turns each element by the hypothesis phase
sfs_diff_product   clk_fast       product of each element with the conjugate of the previous one
sfs_correlator     clk_fast       delay line, coefficient registers, pipelined adder tree
sfs_accumulator    clk_half       read-modify-write of the even and odd memories, peak tracker
sfs_search_ctl     clk_quarter    interface with the top, search order, SFFI replay
================== ============== ================================================================

The top's units:

================== ============== ================================================================
unit               clock          function
================== ============== ================================================================
sfs_clock_ctrl     clk_fast       scan muxes, enable counter, the five gate trios
sfs_ring           clk_ring       configuration segment, settings and their copy into clk_quarter
sfs_reference      clk_quarter    serves each partition the chips of its next pass
sfs_hop_sequencer  clk_quarter    four hop schedules of four entries
sfs_loop           clk_quarter    beam-state reads and holds, windows, angle, loop update
sfs_fht            clk_quarter    32-point complex Hadamard transform of the SFFI
sfs_report         clk_quarter    report memory, drop count, report port
================== ============== ================================================================

The loop computes the peak angle with ``sfs_cordic``. The beam-state and report
memories run on clk_half, so the loop and the report unit reach them through
small half-rate port controllers in the top. Shared wrappers are
``sfs_sram_sp512x32``, ``sfs_sram_tp512x32``, ``sfs_sram_sp256x64``,
``sfs_clock_gate``, ``sfs_sync`` and ``sfs_reset_sync``.

At the planned ``TAPS`` of 64 a partition has 18 pins on its north edge (the
sample port) and 186 on its south edge, of which 64 are ``ref_chips``. Each
extra tap adds one south pin, so ``TAPS`` = 96 gives 218. The top has 72
ports on the north edge, 130 on the south edge, four on the west edge and two
on the east edge.

Clocking
--------

============= ======================== ========= ================== ========================================================
clock         source                   period    setup uncertainty  units
============= ======================== ========= ================== ========================================================
clk_fast      port, 180 MHz            5.555 ns  0.167 ns           capture, replay output, derotator, product, correlator
clk_half      gate trio, divide by 2   11.11 ns  0.334 ns           the 18 SRAMs and their controllers, accumulator
clk_quarter   gate trio, divide by 4   22.22 ns  0.667 ns           loop, sequencer, reports, FHT, partition interface
clk_ring      port, 25 MHz, async      40 ns     1.2 ns             configuration ring
clk_scan      port, 25 MHz             40 ns     1.2 ns             scan shift only
============= ======================== ========= ================== ========================================================

The setup uncertainty is 3% of the period, rounded up as in the sign-off
limits, and the hold uncertainty is 50 ps for every clock.

Tree structure
~~~~~~~~~~~~~~

clk_fast enters on the south edge and passes a scan mux in ``sfs_clock_ctrl``
at the centre of the top band, which selects clk_scan while ``test_mode`` is
high. From the mux one trunk runs west and one east along the band. The
divider is a free-running 2-bit enable counter at the centre, clocked from the
trunk, and its two enables are routed beside the trunk.

Beside each partition's clock pins, and once at the centre for the top's own
logic, a gate trio sits on the trunk. A trio is three ``sfs_clock_gate`` cells
(``sg13g2_slgcp_1``) of the same type. One is always enabled and gives
clk_fast, one is enabled every second cycle and gives clk_half, and one is
enabled every fourth cycle and gives clk_quarter. The long path from the port
to the trio is common to all three clocks of a partition, and only the short
stubs from the trio to the partition's pins differ. The divided clocks are
pulses that are high for half a fast period (2.78 ns), well above the
memories' minimum pulse width, and their rising edges leave through the same
cell type as clk_fast's.

The constraints declare clk_half and clk_quarter as generated clocks on the
gate outputs of every trio, with ``-edges {1 2 5}`` and ``-edges {1 2 9}`` of
the trunk clock. The enable paths are ordinary clk_fast paths into the gates'
enable pins and are up to about 2 mm long at the outer trios. Their capturing
clock arrives later than the counter's by the trunk delay, so the enables are
repeated beside the trunk to keep their hold margin. clk_ring passes its own
scan mux, so in shift mode every flop shifts on clk_scan.

The hop and report ports are timed against ``clk_quarter_out``, which leaves
the south edge beside them. It is taken from the top's clk_quarter tree at the
mean arrival of the port registers, so that the 11 ns budgets on both sides
start from the same edge.

The targets are an insertion delay of at most 5.0 ns from the clk_fast port to
any register or memory pin, dividers included, a skew of at most 0.6 ns within
a domain, and at most 0.5 ns between clk_fast and either divided clock at every
crossing register, at both corners.

Crossing rules
~~~~~~~~~~~~~~

Every signal between the top and a partition is launched and captured in one
clock. The partition interface runs on clk_quarter and is registered at both
ends. The samples run on clk_fast and go straight from the die's north edge to
the partition, with no logic of the top on them.

All crossings among clk_fast, clk_half and clk_quarter therefore lie inside one
level, between registers whose clocks come from the same trio, where one
clock-tree run builds both ends. They are timed as synchronous paths on the
generated clocks' edges. Logic on clk_fast learns the phase of a slower clock
by sampling a toggle register of that clock, so no enable has to be aligned by
hand.

clk_ring is asynchronous to everything else. The ring passes one load toggle
into clk_quarter through ``sfs_sync``, and the 292 settings bits stay still in
the ring domain while clk_quarter copies them. The settings are therefore a
held bus qualified by the synchronized toggle, not a synchronized bus. The
resets cross as described under Resets.

Crossing budgets
~~~~~~~~~~~~~~~~

A path from clk_fast to clk_half has one fast period at most, because it can be
launched on the clk_fast edge just before a clk_half edge. From that period we
take the setup uncertainty of the capturing clock, the skew between the two
clocks at the registers, and the on-chip variation (OCV) on the part of the
clock paths that the two clocks do not share. With a 5% derate the OCV term is
5% of the launching clock's non-common delay plus 5% of the capturing clock's.
We allow 0.3 ns, which covers up to 3 ns from the trio to the registers on each
side at the slow corner. This is an estimate until the crossing arrival report
and flat timing replace it with measured figures.

======================== ========= ======================= ======= ======= ===========
crossing                 period    capturing uncertainty   skew    OCV     budget
======================== ========= ======================= ======= ======= ===========
clk_fast to clk_half     5.555 ns  0.334 ns                0.5 ns  0.3 ns  4.421 ns
clk_fast to clk_quarter  5.555 ns  0.667 ns                0.5 ns  0.3 ns  4.088 ns
clk_half to clk_fast     5.555 ns  0.167 ns                0.5 ns  0.3 ns  4.588 ns
clk_quarter to clk_fast  5.555 ns  0.167 ns                0.5 ns  0.3 ns  4.588 ns
clk_half to clk_quarter  11.11 ns  0.667 ns                0.6 ns  0.3 ns  9.543 ns
clk_quarter to clk_half  11.11 ns  0.334 ns                0.6 ns  0.3 ns  9.876 ns
======================== ========= ======================= ======= ======= ===========

The budget must cover the launching register's clock-to-output, the logic and
wire, and the capturing pin's setup. Note that the tightest crossing is clk_fast
to clk_quarter, because of clk_quarter's larger uncertainty. There is no skew
target between the two divided clocks, so we take the domain's 0.6 ns for them.

Hold works the other way. A crossing path must be slower than the capturing
pin's hold time plus 0.05 ns of hold uncertainty, plus the skew when the
capturing clock is late (0.5 ns), plus the non-common OCV. Clock paths are
shorter at the fast corner than at the slow one, so the fast-corner OCV stays
below the 0.3 ns above, and a crossing into a flop needs at most 0.85 ns of
minimum path delay beyond the flop's own hold time.

For example, a sample word from a clk_fast register into the data input of a
dwell bank (clk_half) meets the memory's hold of 0.36 ns at the fast corner and
needs at most 0.36 + 0.85 = 1.21 ns of minimum delay. At the slow corner the
same path needs 0.91 + 0.05 + 0.5 + 0.3 = 1.76 ns. A delay cell is about 2.2
times slower at the slow corner than at the fast one (``sg13g2_dlygate4sd3_1``,
0.82 ns and 0.38 ns at a mid-table slew and load). A path of 1.21 ns at the
fast corner therefore takes about 2.7 ns at the slow corner, clock-to-output
included. That meets the slow-corner hold and leaves about 1.7 ns of the
4.421 ns setup budget. The fast corner sets the hold repair on these paths, and
the setup budget limits how much of it can sit in series with logic.

Resets
------

``rst_n`` resets the clk_fast, clk_half and clk_quarter domains of both levels,
all but the clk_quarter copy of the ring settings, and ``ring_rst_n`` resets
the ring domain and clears that copy. Both assert asynchronously and release through ``sfs_reset_sync``
on each domain's own clock, with two stages at the top and three in each
partition. Their minimum lengths and what each does alone in mid-traffic are
specified in Interface (Resets).

The synchronizers of a level are chained from the slowest clock. The clk_quarter
synchronizer takes ``rst_n``, the clk_half synchronizer takes the clk_quarter
synchronizer's output, and the clk_fast synchronizer takes the clk_half
synchronizer's output. Assertion still reaches every domain at once. On release
a partition's clk_fast domain, which takes the samples, leaves reset last, so a
marker in its first cycle finds the half-rate bank controller and the
quarter-rate dwell events already running. Each domain of the top leaves reset
no later than the same domain of a partition, because the top has fewer stages.
Inside a level a request from a slower domain to a faster one is held until it
is taken, because the faster domain can still be in reset for a few cycles.

The clk_quarter copy of the settings (``u_ring.settings``) belongs to the ring,
and it is written only at clk_quarter edges, with a whole load or with zeros,
so a reader sees whole settings or zeros, never a mix. The copy follows each
change of the synchronized load toggle, two clk_quarter edges or more after the
load, by which time the ring side's register (``u_ring.ring_settings``) has
settled (the constraints bound that path to 0.97 of a clk_quarter period). That
register moves only at a load edge. ``ring_rst_n`` clears the segment, the
output registers and the toggle at once but leaves the register as loaded, so
a fall between a load and its copy cannot change the bits that the copy is
taking. Only a fall that meets a load edge itself can reach the register,
through the segment's reset, and then the clear synchronizer takes the fall no
later than the toggle synchronizer takes that load's change, so the zeros win
(review case R6). Two loads at least four clk_ring cycles apart (Interface, Configuration
ring) keep each copy ahead of the next write.

``ring_rst_n`` reaches the copy through a synchronizer of its own
(``u_clear_sync``). While its output is high the copy takes zeros of its own at
every edge, ahead of any toggle change, from the third clk_quarter edge after
``ring_rst_n`` falls (the fourth when the fall meets an edge). A load whose copy
is still on its way at the fall therefore reaches clk_quarter whole for a cycle
or two before the zeros if a clk_quarter edge comes between its load edge and
the fall. Otherwise that load is dropped and clk_quarter keeps the last copied
load until the zeros: the fall resets the toggle at once, and a toggle change
that no edge sampled before the fall reaches the copy, if at all, at the same
edge as the clear, which takes priority while ``toggle_seen`` follows the
toggle. The last clear comes within three clk_quarter cycles of the rise,
before the ring's third clk_ring edge, the first at which a load can flip the
toggle. A load while ``ring_rst_n`` is low writes the ring side's
register but flips no toggle, so it is never copied, and the next load
overwrites it.

``rst_n`` leaves the copy running,
because a copy made at its release could meet a load whose toggle the
synchronizer has not yet seen and take a mix of two loads. Nothing in
clk_quarter reads the copy while ``rst_n`` holds it in reset, so a load made
during ``rst_n`` is simply in force at the release. The copy and its
synchronizers have an asynchronous reset (``u_reset_settings``) only for the
time that both resets are low, at power-up among others, when every reader is
in reset too.

The 2-bit divider counter has no reset. All four of its states are legal and
the divided clocks keep their period through ``rst_n``. Because an unknown
counter makes every divided clock unknown, the four-state reset check draws
the counter in two states from four seeds, and sign-off's gate-level runs
start it from random states.

With ``test_mode`` high every synchronizer output is held inactive, so
shifting through a synchronizer resets nothing. The reset crossings are
therefore declared for the functional mode only.

Modes and scan
--------------

The two modes are ``func`` and ``shift``. In shift mode ``test_mode`` is high,
every clock is clk_scan at 25 MHz, and ``scan_en`` shifts the chains. The clk_fast
scan mux, the gates' test enable and clk_ring's scan mux make this so. Every
flop is a scan flop, the divider counter and the synchronizers included, and
every clock gate takes the scan enable on its test input.

There are 20 chains, four in each partition (``scan_in[4c+3:4c]`` for partition
c) and four at the top (``scan_in[19:16]``), with ``scan_out`` in the same
order. Chains are ordered by clock tree, and a lockup latch is placed where a
chain passes from one tree to the next. No chain ends on a synchronizer's first
stage, to keep that stage's output on a short net with light load instead of
driving a scan output port. Chain lengths are balanced within a level once the
flop count is known from synthesis.

Memories
--------

================================= ================================ ================ =========== ====================
memory                            macro                            count            clock       wrapper
================================= ================================ ================ =========== ====================
dwell buffer, banks 0 and 1       RM_IHPSG13_1P_512x32_c2_bm_bist  2 per partition  clk_half    sfs_sram_sp512x32
accumulator, even and odd offsets RM_IHPSG13_2P_512x32_c2_bm_bist  2 per partition  clk_half    sfs_sram_tp512x32
beam state, report records        RM_IHPSG13_1P_256x64_c2_bm_bist  2 at the top     clk_half    sfs_sram_sp256x64
================================= ================================ ================ =========== ====================

That makes 18 memories. The wrappers tie the BIST pins inactive and
``A_DLY``/``B_DLY`` to 1, and register every memory output on the memory's
clock with no logic in front. An accumulator word holds the 16-bit I and Q
sums of one offset. The accumulator reads on port A and writes on port B.

Memory timing
~~~~~~~~~~~~~

The figures below are read from the kit's Liberty views. The fast views exist
only at 1.32 V and -55 C, so the fast corner (1.32 V, -40 C) uses them. The
clock-to-output is the rise delay at the smallest slew and load of the table,
with the largest value of the table in parentheses.

================================ ====================== ======================
macro                            clock-to-output, slow  clock-to-output, fast
================================ ====================== ======================
RM_IHPSG13_1P_512x32_c2_bm_bist  6.38 ns (6.69 ns)      2.34 ns (2.46 ns)
RM_IHPSG13_2P_512x32_c2_bm_bist  6.56 ns (6.86 ns)      2.39 ns (2.51 ns)
RM_IHPSG13_1P_256x64_c2_bm_bist  5.15 ns (5.46 ns)      1.88 ns (2.01 ns)
================================ ====================== ======================

A read that is registered on the next clk_half edge therefore has
11.11 - 0.334 - 6.86 = 3.9 ns at most for the wire, the register's setup and
the skew, which is why nothing may sit between a memory and its output
register.

The input hold is large and differs by pin. The table gives the rising-input
hold at the table's smallest slews (8 ps on clock and pin), and in parentheses
at a clock slew of 0.19 ns and a pin slew of 0.06 ns. The hold grows with the
clock slew, so the clock tree's slew at the macros matters. Port B of the
two-port macro has the same figures as port A.

==================== ============================ ============================ ============================
pin, corner          1P 512x32                    2P 512x32                    1P 256x64
==================== ============================ ============================ ============================
ADDR, slow           0.849 ns (0.970 ns)          0.849 ns (0.970 ns)          0.849 ns (0.970 ns)
DIN, slow            0.908 ns (0.915 ns)          1.034 ns (1.043 ns)          1.051 ns (1.054 ns)
MEN, slow            0.376 ns (0.497 ns)          0.376 ns (0.497 ns)          0.376 ns (0.497 ns)
WEN, slow            0.372 ns (0.489 ns)          0.372 ns (0.489 ns)          0.372 ns (0.489 ns)
REN, slow            0.411 ns (0.532 ns)          0.411 ns (0.532 ns)          0.411 ns (0.532 ns)
ADDR, fast           0.341 ns (0.404 ns)          0.341 ns (0.404 ns)          0.341 ns (0.404 ns)
DIN, fast            0.358 ns (0.355 ns)          0.396 ns (0.394 ns)          0.410 ns (0.407 ns)
MEN, fast            0.177 ns (0.243 ns)          0.177 ns (0.243 ns)          0.177 ns (0.243 ns)
WEN, fast            0.177 ns (0.239 ns)          0.177 ns (0.239 ns)          0.177 ns (0.239 ns)
REN, fast            0.189 ns (0.251 ns)          0.189 ns (0.251 ns)          0.189 ns (0.251 ns)
==================== ============================ ============================ ============================

The hold margins are taken per pin from these views by sign-off timing, at the
slews of the layout. The memories' clock pins may be clocked early within the
0.6 ns domain skew, and delay cells cover the rest. The clock pins need a high
phase of at least 0.40 ns at the slow corner, against 2.78 ns from the trio.

Each macro has three supply pins, ``VDD!``, ``VDDARRAY!`` and ``VSS!``, on
Metal4. ``VDDARRAY!`` joins VDD in the power grid.

Throughput and sizing
---------------------

Search time
~~~~~~~~~~~

``TAPS`` is the one sizing parameter, set in the package and used by every
partition without an override. A hypothesis needs ``P = ceil(256 / TAPS)``
passes and streams ``P·1024 + TAPS`` elements, one per clk_fast cycle (Search
arithmetic, Replay stream). We write the search time in clk_fast cycles as::

    N = 8·(P·1024 + F) + E

Here F is the stream's own extra ``TAPS`` elements plus any gap between two
hypotheses, and E covers the start of the search and the latency of the eighth
peak. The hypotheses stream back to back, so the pipeline through the
derotator, product, tree and accumulator is paid once, inside E.

The bench's figure ``FIGURE search_cycles N`` is the longest search of the
workload run over all dwells and carriers. It is counted in clk_fast cycles
from the cycle that writes a bank's 1,024th sample, or from the search's start
(its window taken and the other bank not busy) when that is later, to the cycle
in which the top registers that dwell's eighth peak, and the limit is 34,000.
The workload run starts its dwells after ``hop_ready`` has risen after reset,
because a window can wait for the beam table to be cleared, and that wait is
not search time.

At ``TAPS`` = 64 the streams alone take 8 · 4,160 = 33,280 cycles, so
8·(F - 64) + E must stay within 720 cycles. The table takes F = ``TAPS`` + 36
and E = 60, which is our estimate before the RTL. Its figures are estimates
until the workload run prints a measured one.

============ === =============== ====================== =================== ===================
TAPS (even)  P   masked taps     last pass starts at    N (estimate)        within 34,000
============ === =============== ====================== =================== ===================
32           8   0               offset 800             66,140              no
52 to 62     5   4 to 54         offset 816 to 776      41,724 to 41,804    no
64           4   0               offset 832             33,628              yes, 372 to spare
66 to 84     4   8 to 80         offset 826 to 772      33,644 to 33,788    yes, 212 to 356 to spare
86           3   2               offset 852             25,612              yes
96           3   32              offset 832             25,692              yes
============ === =============== ====================== =================== ===================

A value below 64 misses the target. Between 66 and 84 the pass count stays at
four, so extra taps cost cells and time and gain nothing. The useful values are
therefore 64 and the even values from 86 to 96. Cells are counted at the first
synthesis with ``TAPS`` = 64. If the partition comes in well below 17,000
cells, ``TAPS`` moves up to an even value from 86 to 96. If it comes in above,
``TAPS`` stays at 64 and the planned size is corrected in the documents.
Nothing is padded.

The first synthesis of the whole partition (flat, slow corner, commit 726fa25)
gave 16,466 cells at ``TAPS`` = 64 and 19,387 cells at 86, the smallest
three-pass value, so ``TAPS`` stays at 64: it lies 534 cells below the
planned 17,000, and 86 would lie 2,387 above it. After scan insertion and
placement the partition holds 18,906 instances, buffers and ties included.

========== ========= ============ ========================
``TAPS``   cells     registers    distance from 17,000
========== ========= ============ ========================
64         16,466    3,085        -534
86         19,387    3,665        +2,387
========== ========= ============ ========================

Shortest dwell spacing
~~~~~~~~~~~~~~~~~~~~~~

A bank is busy through its search and its SFFI replay, and the next dwell's
search waits for it. After the top registers the eighth peak, the angle takes
60 fast cycles, the 32 SFFI reads at one per clk_quarter cycle take 128, and
the memory, the derotator and the crossing back to clk_quarter take 12, so the
bank is free 200 fast cycles later (Interface, Partition ports). A dwell whose
samples arrive within 1,100 cycles of its marker is therefore done with its
bank at most 1,100 + 34,000 + 200 = 35,300 cycles after the marker. The next
dwell's bank can be full 1,024 cycles after its own marker, which at a spacing
of 35,000 cycles is cycle 36,024. Markers 35,000 cycles apart therefore leave
no wait even when a search takes the full 34,000 cycles, with about 700 cycles
to spare. The same margin covers a beam on consecutive dwells of one carrier,
whose next window waits for the loop update that follows the SFFI. This is the
shortest dwell spacing given in Interface. At closer spacing the searches fall
behind until a marker finds both banks taken, which is a dwell overrun.

Accumulator revisit distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We number the segment sums of one hypothesis ``u = 0, 1, ..., P·1024 - 1`` in
the order in which the correlator makes them, one per fast cycle. In the terms
of Search arithmetic ``u = m - TAPS + 1``. Sum u belongs to pass
``p = floor(u / 1024)``, sits at position ``j = u mod 1024`` and has offset
``o = (j - p·TAPS) mod 1024``. Within a pass o steps by one, so every offset is
visited exactly once per pass.

Offset o sits at position ``a = (o + p·TAPS) mod 1024`` in pass p and at
``(a + TAPS) mod 1024`` in pass p + 1. The distance between the two visits is
``1024 + TAPS`` when ``a + TAPS < 1024``, and ``TAPS`` when
``a + TAPS >= 1024``. So the closest revisit of an offset is exactly ``TAPS``
fast cycles. It happens only to the last ``TAPS`` offsets of a pass, which come
back as the first ``TAPS`` offsets of the next. At ``TAPS`` = 64, for example,
offset 960 is visited at u = 960 in pass 0 and again at u = 1024 as the first
offset of pass 1.

The pairing needs ``TAPS`` even. Then o, j and u have the same parity, because
``p·TAPS`` and 1024 are even. Sums 2k and 2k + 1 always carry an even offset o
and the odd offset o + 1, which share address o/2 in the two memories, so each
memory sees one read and one write per half-rate cycle. A pair's address comes
back after ``TAPS/2`` half-rate cycles at the earliest (32 at ``TAPS`` = 64).
A pair's read-modify-write takes a few half-rate cycles from its read to its
write, so the write always lands before the next read of that address and the
accumulator needs no bypass. With an odd ``TAPS`` the parity flips in every odd
pass. At ``TAPS`` = 87 pass 1 starts at offset 937, every pair straddles a
half-rate edge, and one memory gets two writes in one cycle. This is why
elaboration fails on an odd ``TAPS``. RTL assertions check the revisit
distance and the offset parity during every bench run.

Sum widths
~~~~~~~~~~

A differential product lies within -127 to 126 (Search arithmetic,
Differential product), so ``|d| <= 127``. A segment sum of ``TAPS`` taps is at
most 64 · 127 = 8,128 in size at ``TAPS`` = 64 and 12,192 at 96. The
accumulated sum has at most 256 non-zero weights, because the taps beyond chip
255 are masked, so ``|A| <= 256 · 127 = 32,512``. That is below 32,767, so the
16-bit I and Q sums never wrap.

Fixed latencies
---------------

A segment sum enters the accumulator within one fast period. The correlator's
output register on clk_fast feeds the accumulator's input register on
clk_half directly, and the even sum is held one extra fast cycle so that both
sums of a pair are captured on the same half-rate edge. That path has the
clk_fast to clk_half budget of 4.421 ns.

A peak reaches the top at most 12 clk_half cycles after the correlator takes
the last sample of its hypothesis, counted to the clk_quarter edge on which the
top registers the report. The running maximum is kept during the last pass, so
only the tree, the last read-modify-write, one compare and the transfer remain.
Note that the last pass ends on offsets that the peak search leaves out. At
``TAPS`` = 64 and 96 the last pass starts at offset 832, so offset 768 is
compared 63 fast cycles before the last sample, and at 86 it is 83 cycles.

Power
-----

There is one supply pair, VDD and VSS. A partition's core grid has Metal1
rails and TopMetal1 straps, which are also its supply pins. Metal5 is used
only in the macro grids, whose stripes cross the memories' Metal4 supply pins
and join the TopMetal1 straps, so elsewhere in the partition it is left to
signals. The top's band has Metal1 rails and Metal5 and TopMetal1 straps, with
the same stripes over its memories, and TopMetal2, the chip's power layer,
runs over the whole die and reaches the partitions' TopMetal1 pins through a
macro grid.

The static IR drop target of 3% per rail is shared between the levels, because
a cell in a partition sees the drop of the top's grid down to the partition's
pins plus the drop of the partition's own grid. We give 2.0% to the partition
and 1.0% to the top. The partition takes the larger share, because its current
passes down from TopMetal1 through via stacks and the Metal1 rails to the
cells, while the top's share covers only the thick TopMetal2 and TopMetal1
between the chip's grid and the partitions' pins. Release run 1.0
(``runs/release.rst``) reads a static drop of 0.084% in the partition and
0.047% at the top, with ideal supplies at each level's supply pins, and a power
of 60.2 mW a partition and 256.8 mW for the whole block on the workload run at
the typical corner.

Memory selection
~~~~~~~~~~~~~~~~

A memory draws its access power only in the clk_half cycles in which its
enable (``A_MEN``, ``B_MEN``) is high, so every memory is selected only for an
access that the search or the top needs. A selected single-port memory either
writes (``A_WEN`` high) or reads (``A_REN`` high), never both. The table gives
the rule for each memory as the RTL applies it. The counts are at ``TAPS`` = 64
(P = 4 passes).

=========================== ========================================================================
memory                      selected (enable high) only
=========================== ========================================================================
dwell bank 0 and 1,         to write word k of the dwell that fills the bank, one word per two
8 at the partitions         stored samples, words 0, 1, 2 ... in order (a dwell cut short starts
                            again at word 0); or to read for the search of the bank, 8 runs of
                            P·512 + TAPS/2 + 1 = 2,081 reads in consecutive cycles (words 511, then
                            0 to 511 P times, then 0 to TAPS/2 - 1); or, after that search, to read
                            the 32 SFFI samples, one read every second cycle. Never while the bank
                            is written, never in the same cycle as the other bank's read.
accumulator even and odd,   port B: to write the sums of each pair, 512 writes in consecutive
8 at the partitions         cycles per pass and P passes per hypothesis, pass p from word
                            (-p·TAPS/2) mod 512 upwards. Port A: to read the word that port B
                            writes three cycles later in passes 1 to P - 1, and at no other time.
                            Both memories are always selected together at the same words.
beam state, at the top      at most once per clk_quarter cycle, at a clk_half edge that is also a
                            clk_quarter edge. After every release of ``rst_n`` the first 256
                            accesses write zero to entries 0 to 255 in consecutive clk_quarter
                            cycles, and only then come window reads, update reads and writes.
report records, at the top  at most once per clk_quarter cycle, at a clk_quarter edge. Records are
                            written to entries 0, 1, 2 ... (mod 256) from each reset, and read in the
                            same order, only once written, with at most 256 written and unread.
=========================== ========================================================================

None of the 18 memories is selected while ``rst_n`` is low. The rules are
checked at each memory's pins in every clk_half cycle of every run of both
testbenches by ``make bench-rules`` (part of ``ci-bench``). The check is bound
to the memory models from a file beside the testbenches,
``tb/memory_rules.sv``, because sign-off's bench check fails a testbench that
reaches inside the design. The sign-off runs, and with them the mutants and
the gate-level runs, therefore do not check these rules. The rules were seen
to fail on copies of the RTL whose second dwell bank is selected in every idle
cycle, whose accumulator reads in the last two cycles of the last pass, and
whose top memory port runs a request on both clk_half edges of a clk_quarter
cycle.

Floorplan
---------

The die is a strip of about 5:1. The four partitions sit in a row along the
north edge, west to east, and the top's band runs along the south edge under
them. Data flows north to south inside a partition. Its two dwell banks sit at
the north corners with the sample pins between them, the two accumulator
memories are stacked at the south-west with their pins facing a shared channel,
and the accumulator and quarter-rate interface lie east of them beside the
south pins. Derotator, product and correlator fill the middle, at least a halo
away from the macros, because the macros block Metal1 to Metal4.

The band holds the clock block at its centre and the two 256x64 memories flat
against the south edge on either side of it. The hop and report ports lie on
the south edge between the memories. A partition's south pins lie east of its
accumulator stack and must stay clear of a top memory below them, so a top
memory that lies under a partition lies under that partition's stack. The band
is the only west-east route for the top, because partitions use Metal1 to
Metal5 and the top's TopMetal1 runs north-south only.

The outline, the partition size, the channels, the band height and the track
budget at every cut of the band are derived in Floorplan.

Sign-off
--------

Sign-off runs per level, for ``sfs_search`` and for ``firenzo_sfs``, each with
its configuration in ``signoff/`` and the locked limits beside it.

============== ============================================ ============================================
item           sfs_search                                   firenzo_sfs
============== ============================================ ============================================
modes          func, shift                                  func, shift
corners        slow_1p08V_125C, typ_1p20V_25C,              slow_1p08V_125C, typ_1p20V_25C,
               fast_1p32V_m40C                              fast_1p32V_m40C
routing        Metal1 to Metal5                             up to TopMetal1
supply layer   TopMetal1                                    TopMetal2
IR drop        2.0%                                         1.0%
cell limit     34,000                                       26,000
============== ============================================ ============================================

The cell limits are the sign-off settings' planned sizes, and synthesis may
reach 1.5 times them. The requirements estimate 17,000 cells per partition and
13,000 for the top's own logic. The partition meets its estimate (Search time),
but the top's first synthesis gave 26,509 cells with 5,704 registers, about
twice the estimate, so its planned size is corrected here to 26,500. The
registers are mostly the four streaming Hadamard transforms' delay lines
(about 1,950 flops), the ring's segment and settings (584) and the per-carrier
dwell bookkeeping, all of which the function needs.

Timing holds at the slow corner with OCV, and hold is also met at the fast
corner. The limits also hold the clock periods and uncertainties, the top's
port budgets and the 34,000-cycle search goal. Utilization, skew, insertion
delay, crossing arrivals, clock slew and flat timing across the hierarchy are
measured by the project's own scripts (Design checks), as are the scan shift
simulation and the four-state reset simulation.

Verification
------------

Each level has a self-checking testbench that sign-off runs. The partition's
(``tb/sfs_search_tb.sv``) drives one ``sfs_search`` at its own ports, and its
eight runs are described in ``tests/partition_bench.rst``. The top-level
testbench runs as a set of named runs (``+test=NAME``), the released nine and
the patches' three (overrun, engine_wait and entry_rule_break), whose cases
each release's patches extend. The table lists what each one covers, as in
release 1.6. The ring unit has a bench of its own across its clock crossing
(Design checks). The benches record no results, which are kept with the
runs.

=============== =====================================================================================
run             covers
=============== =====================================================================================
workload        all four carriers at the shortest dwell spacing, residual frequencies in every
                hypothesis sector, lock and misses, every beam address bit, ``FIGURE search_cycles``,
                activity for power
shared          beams shared between carriers at once, reads held behind a pending update of the same
                carrier, a hold released by a cancel, a hold kept over a cancel in the other bank
overlap         back-to-back dwells over a search, dwells cut short, overrun, hop schedule empty and
                full, late and stray samples, two late dwells on one beam whose entries arrive together
reports         backpressure, full report memory (kind 3), one transfer per ``clk_quarter_out`` cycle
reset_fast      ``rst_n`` alone in mid-traffic at each phase of clk_quarter, at the minimum length and
                longer, a marker in the first cycle in which samples must be stored, entries offered
                during the reset, a ring load inside a long reset
reset_ring      ``ring_rst_n`` alone in mid-traffic, loads during searches and during the transfer into
                clk_quarter, both resets together, ``ring_rst_n`` held through a locked beam's update
                after two and after one load, a release just before a window read
sffi            Hadamard rows 16, 0, 1 and 31 noise-free, peaks at offsets 736, 737, 768 and 800
ring            one load of Firenzo and a model of the next block with two independent pairs of
                settings, a load during two searches
=============== =====================================================================================

The bench cannot see the eighth peak at the top's ports, so it counts the
search figure from the 1,024th sample to the dwell's record on
``report_valid``, and only on dwells without an SFFI replay. The figure is
therefore an upper bound that includes the single SFFI transfer, the loop
update and the report path (about 240 cycles). The partition's own bench
counts to the eighth peak at 33,331 cycles.

Random start states are left to sign-off's gate-level runs, which start every
run from three random states and from all ones.

The two fixed latencies (Fixed latencies) are checked in every run. The
partition's testbench bounds each peak's latency from its ports. ``ref_pass``
returns to 0 on the first clk_quarter edge after the correlator loads the last
pass of a hypothesis, one to four clk_fast cycles after that load, and the
hypothesis's last sample follows the load by 1,023 cycles. Taking the load at
its earliest, the run fails a peak registered more than 24 clk_fast cycles (12
clk_half cycles) after the last sample. All runs show 17 cycles, and a copy of
the RTL that delays the peak toggle by two clk_quarter cycles fails at 25. The
check uses the ports only, so it also runs on the netlists. The entry of each
pair of segment sums into the accumulator's input register within one clk_fast
period can only be seen inside the partition, so it is checked by ``make
bench-rules`` on the RTL alone. It was seen to fail on a copy of the correlator
that launches each pair one cycle early.

The replay cannot stall (Search arithmetic, Replay stream). Every mutant that
only shows on a stalled stream, such as a lost hold of the differential
product's previous sample, therefore changes no output in a legal run.

Three kinds of mutant survive at the top and cannot be caught at the ports:

* A register of a slower domain that copies a toggle from clk_fast and loses
  its reset (``load_seen``, ``symbol_seen``). ``rst_n`` clears the toggle at
  once, and the clk_fast domain stays in reset until after the clk_quarter
  domain is released, at least three clk_quarter edges later. The register
  without its reset copies the cleared toggle on the first of those edges, so
  it leaves reset with its reset value whatever the reset's length or phase.
* The correlator's fill count without its reset. The first valid product
  after any reset is the first of a stream, which loads the count, and no
  output depends on it before then.
* A dwell bank selected in idle cycles. The extra reads reach only the bank's
  output register, which no one reads while the other bank is replayed, so
  they cost power and change no output. The memory rules above catch it, but
  not in the sign-off runs.

Other checks are the elaboration failure on an odd ``TAPS``, the RTL assertions
on revisit distance and offset parity, the lock, design and bench checks of
sign-off with mutants in CI, the flow through global placement of
``sfs_search`` in CI, ``signoff run --early`` per level, the floorplan check
script and the equivalence of the placed netlist with the RTL.

The scan shift check (``make scan-shift``) runs the routed netlists in the
simulator in shift mode, with ``test_mode`` and ``scan_en`` high, both resets
inactive and clk_scan as the only clock. It first shifts the partition's four
chains and then all twenty chains of the top with its four routed partitions.
A pseudo-random stream goes into every chain, and the length of each chain is
measured at its output and compared with the length that the stitching step
logged (772, 772, 772 and 769 in each partition, 1,426 in each of the top's
four). Chains 0 to 15 are the partitions' chains in instance order and chains
16 to 19 are the top's own. A netlist check traces every chain from
``scan_out`` back to ``scan_in``. It fails a chain that ends on a
synchronizer's first stage, and a ``scan_en`` tree that misses a flop or has a
net over the fanout limit of 8. The check was seen to fail on a wrong chain
length for the partition and on a copy of the top with a skipped flop, a chain
ending on a synchronizer and ``scan_en`` taken straight from the port. The
simulation has no cell delays, so shift-mode hold is left to timing analysis.

The four-state reset check (``make reset-x``, in CI) runs the RTL in four
states from the minimum-length resets and fails if any control output of the
top or of a partition is unknown in the 2,000 clk_fast cycles after release.
Note that it cannot tell an unknown divider: a 0-to-X step of a gated clock
counts as a rising edge in simulation, so registers still clock and the
outputs settle. The divider is therefore drawn in two states.

Speed grade 200
---------------

The 200 MHz grade is Firenzo-SFS for a channelizer that runs at 200 MHz. It
has release 1.1's function (the frozen RTL with the overrun ECO's patches at
the top, the partition's RTL unpatched), implemented afresh from synthesis as
a drop-in for the same slot. The two levels are
``sfs_search_200`` (module ``sfs_search``, instances ``u_search0`` to
``u_search3``) and ``firenzo_sfs_200`` (module ``firenzo_sfs``). Clocks,
modes, ports, instances, memories and units keep release 1.1's names. Release
1.1 itself stays buildable and unchanged.

Clock figures
~~~~~~~~~~~~~

============================== ========= ==================
clock                          period    setup uncertainty
============================== ========= ==================
clk_fast                       5.000 ns  0.150 ns
clk_half                       10.0 ns   0.300 ns
clk_quarter, clk_quarter_out   20.0 ns   0.600 ns
clk_ring, clk_scan             40 ns     1.2 ns
============================== ========= ==================

The divided clocks stay two and four fast periods, and each setup uncertainty
is 3% of the period rounded up to the picosecond. clk_ring and clk_scan are
unchanged, and the hold uncertainty stays 50 ps for every clock.

What stays the same
~~~~~~~~~~~~~~~~~~~

Figures in nanoseconds stay as released, because neither the neighbours'
launch and wire delays nor the chip's clock plan scale with the sample clock.
These are the sample input delay of 2.5 ns, the hop and report budgets of
11 ns each way, the ring's 16 ns each way, a skew of at most 0.6 ns within a
domain and 0.5 ns between clk_fast and a divided clock at every crossing
register, and an insertion delay of at most 5.0 ns from the clk_fast port,
which is now one fast period. The static IR drop shares of 2.0% and 1.0% and
the layers of Sign-off are kept too.

Figures in cycles stay as released, because the RTL does not change. A search
ends within 34,000 clk_fast cycles (now 170 us, ``FIGURE search_cycles``), a
segment sum enters the accumulator within one fast period, and a peak reaches
the top within 12 clk_half cycles of its hypothesis's last sample.

The floorplan is release 1.1's: the outlines, the macro places and
orientations and the pin sides of Floorplan, with die areas within
1,180,000 um2 and 6,470,000 um2 and channels of at most 40 um. The routed
partition must still fill 51.5% to 52% of its core less the memories. The
partition's floorplan script sizes the core width from the synthesized area,
but the grade takes release 1.1's width as given, 1,396.80 um of core in a die
1,404.48 um wide. Sized afresh, 97 um2 more synthesized area would step the
width by one site and take both dies past their goals. The fixed outline
leaves this much room for growth:

============================================== ==============
item                                           area
============================================== ==============
core, 1,396.80 x 831.6 um                      1,161,579 um2
core less the four memories (460,740 um2)      700,839 um2
52% of that, the top of the window             364,436 um2
release 1.1's final cells (release run 1.1)    363,903 um2
room per partition                             533 um2
============================================== ==============

The grade's upsizing and buffering must therefore be paid for by area recovery
in synthesis and repair. A partition over the window is a miss.

Budgets at 200 MHz
~~~~~~~~~~~~~~~~~~

The budgets are taken at the slow corner with the 5% OCV derate, by the
method of Crossing budgets and Memory timing.

========================================== ============================== ========================
path                                       arithmetic (ns)                budget
========================================== ============================== ========================
clk_fast register to register              5.0 - 0.150 - 0.334            4.52 ns, clock pin to D
memory output to its register              10.0 - 0.300 - 7.20 - 0.334    2.16 ns
samples at the top                         5.0 - 0.150 - 2.5              2.35 ns
samples in the partition                   5.0 - 0.150 - 3.0 - 0.31       1.54 ns, north pin to D
hop and report ports                       20.0 - 11.0 - 0.600            8.4 ns
partition's quarter-rate interface         20.0 - 0.600 - 15.0            4.4 ns, register to pin
========================================== ============================== ========================

A clk_fast path loses the setup uncertainty and the capturing flop's setup.
Release 1.1's worst clk_fast path is the correlator adder from ``stage3_i``
into ``odd_i``, 21 gates and 4.30 ns from clock pin to D with a setup of
0.334 ns (the partition's final timing report, release run 1.1), so it keeps
about 0.2 ns at 5.0 ns in the flow and less in sign-off. We allow about
0.1 ns for that difference, so any clk_fast path with more than about 4.4 ns
of logic and wire must shrink.

A memory output has one clk_half period less its uncertainty, the
clock-to-output and the register's setup. We take the two-port macro's
6.86 ns at the table's largest slew and load (Memory timing) with the 5%
derate, 6.86 x 1.05 = 7.20 ns. The remaining 2.16 ns must cover the wire and
the skew, so every memory output stays registered on the memory's clock with
no logic in front and a short wire.

The sample budgets count from the mean clock arrival at the port registers,
so the insertion delay is already inside them and must not be added again.
The top has 2.35 ns from the mean arrival, or 2.04 ns from the port to the
packer's D after the flop's setup of about 0.31 ns. The partition's
constraints give 0.25 ns of that to the edge wire and the top's port buffer
and 0.25 ns to the gap between the two levels' mean arrivals, so they set an
input delay of 3.0 ns. The 1.54 ns left from the north pin to the packer's D
must hold the pin buffer, the wire and the hold padding. A delay cell is
about 2.2 times slower at the slow corner, so about 0.4 ns of padding at the
fast corner (about 0.9 ns at the slow corner) is the most the path can carry.

The processor keeps 11.0 ns of every clk_quarter_out period at the hop and
report ports, which leaves the block 8.4 ns inside, against
22.22 - 11.0 - 0.667 = 10.55 ns at 180 MHz. The top keeps 15 ns of the
partition interface's period for its register and the repeated wire across
the band, so the partition has 4.4 ns from its register to the pin, against
6.55 ns.

The crossings follow Crossing budgets. Every crossing from or into clk_fast
has one fast period, and a crossing between the divided clocks has one
clk_half period, from which we take the capturing clock's uncertainty, the
skew and 0.3 ns of non-common OCV.

======================== ========= ======================= ======= ======= ===========
crossing                 period    capturing uncertainty   skew    OCV     budget
======================== ========= ======================= ======= ======= ===========
clk_fast to clk_half     5.0 ns    0.300 ns                0.5 ns  0.3 ns  3.900 ns
clk_fast to clk_quarter  5.0 ns    0.600 ns                0.5 ns  0.3 ns  3.600 ns
clk_half to clk_fast     5.0 ns    0.150 ns                0.5 ns  0.3 ns  4.050 ns
clk_quarter to clk_fast  5.0 ns    0.150 ns                0.5 ns  0.3 ns  4.050 ns
clk_half to clk_quarter  10.0 ns   0.600 ns                0.6 ns  0.3 ns  8.500 ns
clk_quarter to clk_half  10.0 ns   0.300 ns                0.6 ns  0.3 ns  8.800 ns
======================== ========= ======================= ======= ======= ===========

clk_fast to clk_quarter is again the tightest. The partition's constraints add
the 0.1 ns stub margin to every crossing, so they time this one with
0.600 + 0.1 = 0.700 ns of inter-clock uncertainty. Between the divided clocks
the binding edges are one clk_half period apart. A clk_half edge that falls
between two clk_quarter edges is captured on the next clk_quarter edge, and a
clk_quarter edge, which is also a clk_half edge, is captured on the next
clk_half edge.

Hold at the fast corner on every crossing needs, beyond the capturing pin's
own hold, the 50 ps of hold uncertainty, the skew and the non-common OCV, as
released, since none of them scales with the period.

Dynamic power scales with the clock rate and rises by about 11%
(5.555 / 5.0 = 1.11), to about 67 mW a partition from release run 1.1's
60.2 mW. The partition's static drop rises in step, from 0.084% (release run
1.0) to about 0.09%, against its 2.0%.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade is built from the same sources, constraint files and flow scripts
as release 1.1, in build folders of its own. The constraints take the fast
period from ``CLK_FAST_PERIOD``, which the flow passes in its environment and
sign-off in its mode variables, and derive the divided periods and the
uncertainties from it. Without it they give the 180 MHz figures. A settings
file per level, read after the level's own settings, holds what the grade
sets differently. ``flow/grade_200/sfs_search.tcl`` gives the core width, and
``flow/grade_200/firenzo_sfs.tcl`` gives the clock latency inside the grade's
routed partition, which the top's views add at the partition's clock pins.

In func the flow and synthesis hold ``test_mode`` and ``scan_en`` at 0, as
sign-off does, and the scan ports are timed in shift on clk_scan. The release
flow timed ``scan_en`` into the partitions on clk_fast, and at 5.0 ns that
path fails by 0.13 ns although it never carries data, because the partition
budgets its arrival 1.0 ns after its mean clock and the top delivers it
1.56 ns after (Design review, G1). With the shift paths no longer timed in
func, the partition gets a hold repair stage in shift after the clock tree.
Its margin is 0.03 ns, because the shift constraints already hold the 0.1 ns
stub margin in their 0.15 ns hold uncertainty. The top's shift stage repairs
shift hold with 0.2 ns of margin in the grade (0.05 ns as released). Shift
mode times the ports against the mean clk_scan arrival, which the flow takes
over the top's registers alone, while sign-off and the flat check also count
the partitions' flops, which arrive earlier. The flow therefore saw the hop
inputs into ``u_hop`` about 0.11 ns kinder than flat timing does.

Synthesis with the func constraints also recovers area. Held at 0, test_mode
no longer makes a critical path into the reset synchronizers, and the
partition synthesized at 5.0 ns came out 1,035 um2 smaller than release 1.1's
at 5.555 ns (``runs/grade_200.rst``).

No RTL change is planned. The grade is closed by placement, sizing, buffering
and the clock tree. A path whose logic alone cannot meet 5.0 ns would get a
patch for the grade alone, applied after the overrun ECO's patches and keeping
the fixed latencies, with a row in Design review.

ECO-ready base
--------------

Release 1.1 hands off the top as release 1.0's layout with a functional ECO
in it, and neither level has a spare cell or a decoupling cell, so a logic
fix after tape-out would need every mask. The base is the 180 MHz block to
tape out: release 1.1's function (the frozen RTL with the overrun ECO's
patches at the top, the partition's RTL unpatched) laid out afresh with spare
cells and decap cells designed in, so that a later change of a few gates and
registers can be made in the metal and via layers alone. The levels are
``sfs_search_base`` (module ``sfs_search``, instances ``u_search0`` to
``u_search3``) and ``firenzo_sfs_base`` (module ``firenzo_sfs``). Release 1.1
and the 200 MHz grade stay buildable and unchanged.

What stays the same
~~~~~~~~~~~~~~~~~~~

The base has release 1.1's function, clocks, modes, periods, uncertainties,
port budgets, skew and insertion limits, crossing difference, IR drop shares
and layers, and it is judged against release 1.1's locked limits. The chip
sees a drop-in: the outlines, the partition's core width of 1,396.80 um, the
memory places and orientations, the partitions' places and every signal pin
of the top (its LEF footprint and pin shapes) are release 1.1's. The top takes
its pins from release 1.1's floorplan, and ``make base-floorplan`` compares
both levels with release 1.1's layouts. The partition's pins lie inside the
top and are placed afresh, as the grade's are.

The flow is the grade's at 180 MHz. Synthesis and layout hold ``test_mode``
and ``scan_en`` at 0 in func (Design review, G1), the partition repairs shift
hold in a stage of its own, and the top gives its inputs the grade's lead of
0.12 ns in shift. Two settings are new. Before detailed routing the repair
otherwise resizes cells on paths that already meet setup, which cost the
partition about 1,700 um2 in one run, so at global routing setup is repaired
only where it fails. The partition's routed repair also gives area back on
paths with setup slack, which pays for the spares (below).

Spare groups
~~~~~~~~~~~~

A spare group holds the cells that a small fix needs. The kinds follow the
cells that the control logic uses most. Counted over the fan-in cones of the
control registers in the base's synthesized netlists (``u_ctl`` in the
partition, ``u_hop``, ``u_report``, ``u_loop`` and ``u_ring`` at the top, by
``scripts/control_cells.py``), a22oi_1, o21ai_1, inv_1, nand2_1, buf_2,
xnor2_1 and nor2_1 are the partition's first seven and make 71% of its
cones. The same seven make 82% of the top's, where a21oi_1 (3.5%) alone
ranks among them.

============== =============== ===== ========= =================================
cell           master          count width     share of the control cones
============== =============== ===== ========= =================================
``flop0/1``    sdfrbpq_1       2     16.80 um  the design's own scan flop
``nand2``      nand2_1         1     1.92 um   10.0% partition, 7.5% top
``nor2``       nor2_1          1     1.92 um   6.1% partition, 3.1% top
``inv0/1``     inv_1           2     1.44 um   12.1% partition, 24.8% top
``buf``        buf_2           1     2.40 um   6.6% partition, 7.9% top
``mux2``       mux2_1          1     4.80 um   few; a changed select needs one
``xnor2``      xnor2_1         1     3.84 um   6.4% partition, 3.9% top
``aoi22``      a22oi_1         1     2.88 um   15.5% partition, 26.7% top
``oai21``      o21ai_1         1     2.40 um   14.8% partition, 8.5% top
``tielo0..2``  tielo           3     1.92 um   ties for the inputs
``tiehi``      tiehi           1     1.92 um   tie for the reset pins
============== =============== ===== ========= =================================

XNOR is taken as the group's XOR gate, since the cones use xnor2_1 about 1.4
times as often as xor2_1 and an inverter turns one into the other. The AND-OR
invert is a22oi_1 rather than a21oi_1 for the same reason. A group is two rows
of cells, 64.32 um of cell width or 243.1 um2.

Every gate input and each flop's D pin is tied low, with one tie cell for each
seven loads so that no tie net passes the kit's fanout limit of 8. Each flop's
``RESET_B`` is tied high, so a spare flop is never in reset. A change that
takes a spare flop as a register with reset moves that pin in metal from the
tie to the reset net of its domain. Outputs are left open. Gates and ties are
dont_touch, and spare instances are named ``spare_<group>_<cell>``, with groups
named ``r<row>c<column>`` by their place in the grid. The flops are left free,
because a dont_touch flop stops the tree builder. Each flop's clock pin is
joined to the root of its clock before the tree is built, so the tree gives it
a leaf like any other sink, and the chain stitch puts it on the chain of its
clock and place. A metal-only change that uses a spare flop is then clocked
and scanned already and adds no load to a full leaf.

Groups are placed after global placement by ``flow/common/spares.tcl``. For
each point of a regular grid it looks up the rows and finds the nearest
two-row window that lies wholly in rows (so clear of the memories' halos),
keeps 20 um from the core's edge (the pin strips) and touches no fixed cell,
blockage or other group. The cells are placed there and fixed, and the
incremental placement then spreads the logic round them. A group's clock is
the one that its 32 nearest registers use most. In the partition the groups
nearest the centre of ``u_ctl``'s registers and nearest both ends of the south
pin span take clk_quarter whatever their neighbours use, because the whole
interface with the top runs on it (Design review, B2). At the top most groups
take clk_quarter by that vote.

================================= ========================= ===========================
figure                            sfs_search_base           firenzo_sfs_base
================================= ========================= ===========================
grid                              3 columns by 2 rows       12 by 2 in the band, 12 in
                                                            the strip north of the row
pitch                             452.1 by 393.9 um         477.2 by 105.7 um
groups, cells                     6, 90                     36, 540
spare area                        1,459 um2                 8,752 um2
clocks                            2 clk_fast, 2 clk_half,   31 clk_quarter, 2 clk_half,
                                  2 clk_quarter             3 clk_ring
planned reach                     520 um                    420 um
================================= ========================= ===========================

The reach is the Manhattan distance within which every register and every
memory pin of the level has a spare of each kind. Half of each pitch and the
20 um keep-out on both axes give 463 um to the farthest corner of the
partition's core, and a window lies up to 30 um from its grid point, so 520 um
is planned. In the band half of each pitch and the keep-out give 331 um, and
a window beside a memory moved up to 64 um, so 420 um is planned. The fresh
top places about a thousand cells, 108 registers among them, in the 16 um
strip between the partition row and the die's north edge, as the grade's top
does, so that strip has a row of groups of its own. The spare check measures
the reach on the routed layouts.

Area
~~~~

The spares count as standard cells, so the partition must stay within 51.5%
to 52% of its core less the memories with its spares in. 52% of 700,839 um2
is 364,436 um2 (Design review, B4). Release 1.1's partition is 363,903 um2,
and the fresh layout without spares came to 362,318 um2 (51.70%), 1,585 um2
less, which is the room for about six groups. The repair after the tree and
after routing moves the final area by several hundred um2 from one layout to
the next, so a count that fits with no margin is not a count that fits.

=================================================== ============ ===========
layout                                              cells        utilization
=================================================== ============ ===========
release 1.1                                         363,903 um2  51.92%
base, no spares, the grade's flow                   362,318 um2  51.70%
base, 8 groups, the grade's flow                    364,970 um2  52.08%
base, 6 groups, the grade's flow                    365,892 um2  52.21%
base, 6 groups, setup repair only where it fails    364,422 um2  52.00%
base, 8 groups, that and area recovery              365,300 um2  52.12%
base, 6 groups, that and area recovery              363,036 um2  51.80%
=================================================== ============ ===========

Most of the spread comes from resizing before detailed routing on paths that
met (546 cells upsized in one run) and from the hold repair. Eight groups did
not fit in any run, and six fit only with both settings. The recovery takes the flow's worst clk_fast slack from 0.79 ns
to 0.41 ns, against 0.74 ns in release 1.1's flow. The top has no utilization
target, and its groups cost 8,752 um2.

Decap cells
~~~~~~~~~~~

Decap cells fill the free sites at both levels ahead of plain fill
(``sg13g2_decap_8``, ``sg13g2_decap_4``, then the four fill cells), after the
tree and global routing and before detailed routing, so the router sees
their Metal1 supply shapes and keeps its vias on neighbouring pins clear of
them (Design review, B1). The routed hold repair refills the rows it opens
with the kit's spacer cells, which are the same six cells. After each fill a
decap cell that abuts a spare is replaced by plain fill of the same width,
because a later change puts vias on the spare's pins. Decap and fill cells
count as fill, not as utilization.

The capacitance of each cell comes from an AC simulation of the kit's cell
netlist with the kit's transistor models (``scripts/decap_capacitance.py``):
17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8`` at the
typical corner (17.1 and 33.8 fF slow, 18.6 and 36.9 fF fast).

======================== ====================== ======================
level                    decap cells            capacitance, typical
======================== ====================== ======================
sfs_search_base          2,794 of 4, 763 of 8   77.1 pF
firenzo_sfs_base         7,689 of 4, 2,237 of 8 217.2 pF
whole block              --                     525.6 pF
======================== ====================== ======================

A partition draws 59.8 mW at 1.2 V, about 0.28 nC in one clk_fast period, so
its decap cells hold about a third of that charge at the supply.

GDS
~~~

Every level of the base writes its GDS without time stamps, so a rebuild is
the same file byte for byte and a partition rebuilt after its own sign-off run
still matches the top's.

Threshold ECO
-------------

Release 1.4 takes the base's top as made up to its base layers and changes
only metal and vias, with the base's spares, so that a threshold of 0 or
below turns hits off (Interface, Search arithmetic). The partitions stay the
base's. The ECO page gives the fault, the cell plan, the frozen table and the
mask list (``doc/eco.rst``, Threshold ECO), and the integration notes say what the host
sees differently.
