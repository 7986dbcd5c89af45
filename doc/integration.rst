Integration notes
=================

Firenzo-SFS is handed over as two hard blocks: the search partition
``sfs_search``, placed four times, and the top ``firenzo_sfs``, which contains
them. The chip sees only ``firenzo_sfs``. Its ports and their rules are
specified in Interface, and its clocking, resets and floorplan in the Design
plan.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects them in
``build/handoff/``, with a list of checksums (``SHA256SUMS``). ``build/`` is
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

Clocks
------

``clk_fast`` (180 MHz) comes from the repeater's clock generator and enters on
the south edge. ``clk_half`` and ``clk_quarter`` are made inside from it. The
insertion delay from the ``clk_fast`` port to any register or memory pin is at
most 5.0 ns, dividers included. ``clk_ring`` (25 MHz) enters on the west edge
and is asynchronous to the rest. ``clk_scan`` (25 MHz) is used in shift mode
only.

The hop and report ports are on ``clk_quarter``, and the block forwards that
clock as ``clk_quarter_out`` on the south edge beside them. The processor must
time these ports against ``clk_quarter_out``, not against its own copy of the
clock. A processor that divides ``clk_fast`` by four itself has no defined phase
against it.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers.
An input budget is the time that the sender uses outside the block before the
port, and an output budget the time that the receiver needs outside after it.

=============================== ================= ======= ================ ======
ports                           clock             edge    budget           load
=============================== ================= ======= ================ ======
``sample{c}_*``                 ``clk_fast``      north   2.5 ns input     10 fF
``hop_*``                       ``clk_quarter``   south   11 ns each way   20 fF
``report_*``                    ``clk_quarter``   south   11 ns each way   20 fF
``ring_in_*``                   ``clk_ring``      west    16 ns input      10 fF
``ring_out_*``                  ``clk_ring``      east    16 ns output     10 fF
=============================== ================= ======= ================ ======

Inputs are timed with an ``sg13g2_buf_4`` driver. The sample port of carrier
c lies above partition c.

Resets
------

``rst_n`` must be low for at least 16 ``clk_fast`` cycles with ``clk_fast``
running, and ``ring_rst_n`` for at least two ``clk_ring`` cycles with
``clk_ring`` running. Both may be asserted at any time. After ``rst_n`` the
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
so the ring should be loaded before searches are relied on.

Hop schedule
------------

One ``hop_ready`` serves all four carriers, and it stays low while any
carrier's four-entry schedule is full. The processor should therefore send a
carrier no more entries than it has dwells due, or one idle carrier stops the
other three. A dwell overrun (kind 2 record) takes no hop entry, so that
carrier's schedule is one entry behind from then on. Until this changes, the
processor must reset the block with ``rst_n`` after a kind 2 record to bring
the schedules back in step.

Scan
----

In shift mode ``test_mode`` is high, ``scan_en`` is high and ``clk_scan``
clocks every flop at up to 25 MHz. There are 20 chains.
``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` belong to partition c, and
``scan_in[19:16]`` and ``scan_out[19:16]`` to the top. Each partition's four
chains hold 772, 772, 772 and 769 flops with two lockup latches (run
search-route-2), and the top's four chains are stitched after its global
placement.

Power
-----

The block has one supply pair, VDD and VSS. The chip's TopMetal2 grid joins the
top's grid, which in turn reaches the partitions' TopMetal1 supply pins. The 3%
static drop per rail is shared as 1.0% in the top and 2.0% in each partition,
so the chip grid must keep its own drop out of that budget. Sign-off's static
analysis reads 0.17% in the partition and 0.057% in the top, with ideal
supplies at the supply pins. Power on the top's workload run is 254 mW at the
typical corner, each partition counted at 59.7 mW.

Fill
----

Neither level carries metal or active fill. Every layer from Activ to
TopMetal2 lies under the kit's minimum density in the partition (Activ 33.9%
against 35%, Metal5 12.7% against 35%), so fill must be added before tape-out,
either in the blocks or at chip level with the blocks' outlines open to it.
Timing was signed off without fill capacitance.
