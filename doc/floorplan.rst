Floorplan
=========

Firenzo-SFS is a strip of 5,775.84 by 1,120 um. The four search partitions
``u_search0`` to ``u_search3`` stand in a row along the north edge, west to
east, and the top's own logic lives in a band along the south edge. The
samples of carrier c enter on the north edge straight above partition c, and
everything else that the top talks to (hop schedule, reports, clocks, test)
leaves on the south edge, with the configuration ring on the two short edges.
The scripts in ``flow/top`` and ``flow/sfs_search`` place every object by
query, so the numbers below are what they produce from their settings and the
synthesized netlists.

Partition
---------

Outline
~~~~~~~

The partition is 840 um high, the strip's height less the band and a north
strip. Its width is sized from the synthesized cells so that the final
standard cells fill 51.75% of the core less the macros, the middle of the
51.5% to 52% window that the routed partition must reach. Each flop grows by
14.5 um2 when it becomes a scan flop, and the clock tree, repairs, hold
buffers, ties and antenna diodes add another 10%. That growth is measured,
not assumed: an earlier routed partition held 362,570 um2 of final cells from
284,883 um2 synthesized with 3,085 flops. With the current netlist the script
expects 362,577 um2 of final cells, and with the four memories (460,740 um2)
on a core of 220 rows (831.6 um) the core must be 1,396.8 um wide. The width
steps by one site (0.48 um), because a step of 9.6 um would move the
utilization by 0.6 points, more than the window. The partition comes out
1,404.48 by 840 um (1,179,763 um2, within the 1,180,000 um2 goal). After
placement the cells fill 49.7% of the core less the macros, and the routed
partition reaches 51.8%.

Macros and pins
~~~~~~~~~~~~~~~

The two dwell banks sit in the north corners with their pins facing south,
and the two accumulator memories are stacked in the south-west corner with a
60 um channel between them, the lower one mirrored so that both face the
channel. Every macro has a 20 um halo without rows. The sample pins lie on the
north edge between the banks.

All other signal pins lie on the south edge in a span of 600 um at the east
end, from x = 790.6 to 1,390.6 um, on Metal2 and Metal4, with the three clock
pins side by side in the middle of the span. The quarter-rate interface
(``u_ctl``) is placed beside them, and the accumulator's registers sit in the
channel between the accumulator memories and east of them, so the peak
reports run a short way east to the interface. The span's length is set by
the top's memories (see Band and memories) and the floorplan check fails a
layout whose south pins leave it. The supply pins are the partition's
TopMetal1 straps.

Views
~~~~~

The top reads the placed partition through views that the partition flow
writes into ``build/sfs_search/views``: the abstract LEF (pins, the blocked
Metal1 to Metal5 and the TopMetal1 supply pins) and one Liberty model per
corner. Each model is written in a session of its own with only that corner's
libraries loaded, because with several corners loaded every view takes the
slow clock-to-output. The models are written from the flow SDC with its
drivers left out, since the model would otherwise count a driver into every
arc. Once the partition is routed the views are written from the routed
database, so they carry its built trees and extracted wires. Before that they
come from the placed database, with ideal internal clocks and the full
clock-pin load (5.9 pF on ``clk_fast``), and every top timing figure that rests
on them is an estimate.

Top level
---------

Partition row
~~~~~~~~~~~~~

The die width follows the partition row. Four partitions and three channels
of 39.84 um (83 Metal2 tracks, within the 40 um allowed) take 5,737.44 um,
and a strip of 19 um at each end carries the ring ports' wires, so the die is
5,775.84 um wide after rounding to the vertical track pitch. That is
6,468,941 um2, within the 6,470,000 um2 goal, and an aspect ratio of 5.16.
``make check-top-floorplan`` fails a channel over 40 um, a memory under a
south pin span and a partition out of its row. The
partitions' north edges are 20 um below the die edge, and that strip keeps
rows for the sample buffers and nothing else.

``u_search2`` and ``u_search3`` are mirrored (MY). The south pins lie at a
partition's east end, so mirroring the eastern pair turns all four pin spans
towards the die centre. The two inner spans then meet at the hub between the
memories, and the gaps between the outer and the inner spans hold the memories.

================================ ============================ ===========
instance                         lower left (um)              orientation
================================ ============================ ===========
``u_search0``                    (19.20, 259.98)              R0
``u_search1``                    (1,463.52, 259.98)           R0
``u_search2``                    (2,907.84, 259.98)           MY
``u_search3``                    (4,352.16, 259.98)           MY
beam-state memory                (1,439.52, 3.78)             MX
report memory                    (3,551.52, 3.78)             MX
================================ ============================ ===========

The channels between the partitions and the strips west of ``u_search0`` and
east of ``u_search3`` have a hard placement blockage and no rows. They carry
top wiring only. The partitions block Metal1 to Metal5, and the top crosses
them only on TopMetal1, north to south.

Band and memories
~~~~~~~~~~~~~~~~~

The band runs from the core's south edge (y = 3.78 um) to the partitions'
south edges (y = 259.98 um), 256.2 um in all. The two
RM_IHPSG13_1P_256x64_c2_bm_bist memories (784.48 by 118.78 um) lie flat
against the south edge. They are mirrored about x (MX), so that their pins,
which the macro has on its lower edge, face the logic to the north. Rows are
removed within 10 um of a memory and within 4.8 um of a partition.

Each memory is centred in the gap between two south pin spans on its side of
the die centre, so no partition pin stands above a memory. A memory fits
only if the gap is at least the macro width plus two halos (804.48 um). For
two neighbours of the same orientation the gap is ``W + 39.84 - S``, where W
is the partition width and S the length of its south pin span. The span must
therefore stay within ``W - 764.64`` um. With W = 1,404.48 and S = 600 the gap
is 844.32 um, which leaves 39.84 um to spare, and each memory lies under the
accumulator stack of ``u_search1`` or ``u_search2``. The floorplan script
stops with an error when a memory does not fit.

The stretch between the two memories (x = 2,234.0 to 3,541.52 um) is the hub.
It holds the clock block and the shared logic, and the hop and report ports
leave the south edge there. After placement the top's 33,024 cells (with
scan flops and repair buffers, 617,613 um2) fill 53% of the band's rows.

Pins
~~~~

======================================================= ====== ==========================================
ports                                                   edge   place
======================================================= ====== ==========================================
``sample{c}_*``                                         north  straight above the partition pin they feed
``clk_fast``, ``clk_scan``                              south  at the die centre, beside the scan mux
``hop_*``, ``report_*``, ``clk_quarter_out``            south  between the memories
``rst_n``, ``test_mode``, ``scan_en``, ``scan_*[19:0]`` south  between the memories
``clk_ring``, ``ring_rst_n``, ``ring_in_*``             west   within the band
``ring_out_*``                                          east   within the band
======================================================= ====== ==========================================

Pins on the north and south edges are on Metal4 and those on the west and
east edges on Metal3, at least two tracks apart.

Clock structure
~~~~~~~~~~~~~~~

The scan mux of ``clk_fast`` is fixed at the die centre, 30 um above the
south edge, next to the ``clk_fast`` pin, and the centre trio of clock gates
(``gen_trio[4]``) stands one row above it. Each of the other four trios is
fixed in the band's top row directly below the clock pins of its partition,
so the clk_fast trunk is the only long clock wire and the stubs from a trio to
its partition's pins are about 12 um. The gate cells and the mux are
``dont_touch``. The tree itself is built later and is not part of this page.

Scan
~~~~

The top's flops are swapped to scan flops after the floorplan and stitched by
location after global placement into chains 16 to 19, ordered by clock:
the centre trio's clk_fast, clk_half and clk_quarter, then the ring. A lockup
latch stands wherever a chain changes clock. The ring's flops all fall into
chain 19, so ``scan_out[19]`` leaves from a ring flop and the constraints time
it on ``clk_ring``. The placement step stops with an error when chain 19 ends
on any other flop.

Power grid
~~~~~~~~~~

================= =========== ========================= ==============================================
layer             direction   width and pitch (um)      where
================= =========== ========================= ==============================================
Metal1            west-east   0.44, every row           rails of the band's rows
Metal5            west-east   1.2, pairs every 52.92    band only, each strap midway between two rails
TopMetal1         north-south 2.2, pairs every 60.18    band and channels, one pair centred in each channel
TopMetal2         west-east   4.0, pairs every 50.4     whole die, the top's supply pins
Metal5, memory    west-east   2.0, pairs every 39.6     over each memory, across its Metal4 pins
TopMetal2, blocks west-east   the core's straps         vias to each partition's TopMetal1 pins
================= =========== ========================= ==============================================

The TopMetal1 pitch is the partition row's period (1,444.32 um) divided by
24, so every channel holds a VDD and VSS pair, 10 um apart, at its centre.
Those pairs are the only supply path from the band up to the TopMetal2 straps
over the partitions. With a fixed pitch of 75.6 um and 39.84 um channels, no
VDD strap fell inside a channel and the grid over the partitions was cut off
from the band, which the router's grid check stopped on.

A Metal5 strap over a rail leaves that rail without its vias to TopMetal1,
even when the strap is on the rail's own net, so the straps sit midway
between rails. They stop at the band's top and never reach the channels. The
TopMetal2 offset is chosen so that one pair runs along the strip north of the
partitions, which would otherwise have no supply. The memories' ``VDD!`` and
``VDDARRAY!`` pins join VDD and ``VSS!`` joins VSS.

Track budget of the band
~~~~~~~~~~~~~~~~~~~~~~~~

The band is the only west-east route of the top, on Metal3 and Metal5. A
cut is a north-south line across the band. Its tracks are its free length on
each layer divided by the layer's pitch (0.42 um on both), less the memory
(which blocks Metal1 to Metal3 over its height plus the halo) and the supply
straps with their spacing. Its nets are those with ends on both sides. We
assume that every net of a partition or a side port ends at the hub's centre,
which overstates the nets near the hub, and that a trio's enables and the
trunk reach every trio. The budget asks that a cut's nets take at most half
of its tracks, so that the hub's own wiring and the router's detours keep the
other half. The last column gives the band height at which the cut would
just meet that rule.

``make top-budget`` computes the table from the floorplan database and writes
it below.

.. track budget begins

.. Generated by 'make top-budget' from the floorplan database; do not edit by hand.

Band from y = 3.78 to 259.98 um (256.20 um), hub centre at x = 2887.76 um.
A cut meets the budget when its nets take at most 50% of its tracks.

============ ===================================== ==== ====== ====== ====== ==== ================
cut (x, um)  under the cut                         nets Metal3 Metal5 tracks used band needed (um)
============ ===================================== ==== ====== ====== ====== ==== ================
0 to 19      rows                                  4    610    610    1220   0%   2
19 to 810    rows                                  4    610    571    1181   0%   2
810 to 1409  rows                                  137  610    571    1181   12%  59
1409 to 1440 rows                                  191  610    579    1189   16%  82
1440 to 2224 memory u_beam_memory.u_sram.u_macro   191  303    552    855    22%  152
2224 to 2254 rows                                  191  610    579    1189   16%  82
2254 to 2854 rows                                  319  610    571    1181   27%  138
2854 to 2888 rows                                  371  610    571    1181   31%  161
2888 to 2922 rows                                  369  610    571    1181   31%  160
2922 to 3521 rows                                  317  610    571    1181   27%  137
3521 to 3552 rows                                  189  610    579    1189   16%  81
3552 to 4312 memory u_report_memory.u_sram.u_macro 189  303    552    855    22%  151
4312 to 4336 memory u_report_memory.u_sram.u_macro 189  303    512    815    23%  156
4336 to 4366 rows                                  189  610    579    1189   16%  81
4366 to 4966 rows                                  135  610    571    1181   11%  59
4966 to 5757 rows                                  2    610    490    1100   0%   1
5757 to 5776 rows                                  2    610    590    1200   0%   1
============ ===================================== ==== ====== ====== ====== ==== ================

.. track budget ends


With the mirrored partitions the busiest cut is at the die centre, where
``u_search0`` and ``u_search1`` both reach the hub. It asks for a band of
about 161 um, and a cut over a memory asks for 156 um. The band is 256 um
because cell area, not wiring, sets it: after placement the top's cells take
53% of the band's rows, and the clock tree and the hold repair will add to
that. In the table the cuts over the memories stay below a quarter of their
tracks. A global route of the placed top finds crowded gcell edges along the
memories' pin edges but no edge without free tracks.
