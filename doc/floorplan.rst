Floorplan
=========

Firenzo-SFS is a strip of 5,913.6 by 1,120 um. The four search partitions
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
standard cells fill 52% of the core less the macros. We expect each flop to
grow by 14.5 um2 when it becomes a scan flop, and the clock tree, repairs and
hold buffers to add another 15%. With the current netlist (3,085 flops and
284,883 um2 of cells) that gives 379,057 um2 of final cells, and with the four
memories (460,740 um2) on a core 832.44 um high the core must be 1,429.2 um
wide. The width is rounded up to a 9.6 um step, so the partition comes out
1,438.08 by 840 um. After placement the cells fill 47.8% of the core less the
macros, which leaves room for the tree and the hold repair within the 52%.

Macros and pins
~~~~~~~~~~~~~~~

The two dwell banks sit in the north corners with their pins facing south,
and the two accumulator memories are stacked in the south-west corner with a
60 um channel between them, the lower one mirrored so that both face the
channel. Every macro has a 20 um halo without rows. The sample pins lie on the
north edge between the banks.

All other signal pins lie on the south edge in a span of 600 um at the east
end, from x = 824.2 to 1,424.2 um, on Metal2 and Metal4, with the three clock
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
of 40.32 um (84 Metal2 tracks) take 5,873.28 um, and a strip of 20 um at each
end carries the ring ports' wires, so the die is 5,913.6 um wide after
rounding to the vertical track pitch. That is an aspect ratio of 5.28. The
partitions' north edges are 20 um below the die edge, and that strip keeps
rows for the sample buffers and nothing else.

``u_search2`` and ``u_search3`` are mirrored (MY). The south pins lie at a
partition's east end, so mirroring the eastern pair turns all four pin spans
towards the die centre. The two inner spans then meet at the hub between the
memories, and the gaps between the outer and the inner spans hold the memories.

================================ ============================ ===========
instance                         lower left (um)              orientation
================================ ============================ ===========
``u_search0``                    (20.16, 259.98)              R0
``u_search1``                    (1,498.56, 259.98)           R0
``u_search2``                    (2,976.96, 259.98)           MY
``u_search3``                    (4,455.36, 259.98)           MY
beam-state memory                (1,491.36, 3.78)             MX
report memory                    (3,637.92, 3.78)             MX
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
two neighbours of the same orientation the gap is ``W + 40.32 - S``, where W
is the partition width and S the length of its south pin span. The span must
therefore stay within ``W - 764.16`` um. With W = 1,438.08 and S = 600 the gap
is 878.4 um, which leaves 74 um to spare, and each memory lies under the
accumulator stack of ``u_search1`` or ``u_search2``. The floorplan script
stops with an error when a memory does not fit.

The stretch between the two memories (x = 2,285.84 to 3,627.92 um) is the hub.
It holds the clock block and the shared logic, and the hop and report ports
leave the south edge there. After placement the top's 31,550 cells (with
scan flops and repair buffers) fill 54% of the band's rows.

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
TopMetal1         north-south 2.2, pairs every 75.6     band and channels
TopMetal2         west-east   4.0, pairs every 50.4     whole die, the top's supply pins
Metal5, memory    west-east   2.0, pairs every 39.6     over each memory, across its Metal4 pins
TopMetal2, blocks west-east   the core's straps         vias to each partition's TopMetal1 pins
================= =========== ========================= ==============================================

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

Band from y = 3.78 to 259.98 um (256.20 um), hub centre at x = 2956.88 um.
A cut meets the budget when its nets take at most 50% of its tracks.

============ ===================================== ==== ====== ====== ====== ==== ================
cut (x, um)  under the cut                         nets Metal3 Metal5 tracks used band needed (um)
============ ===================================== ==== ====== ====== ====== ==== ================
0 to 20      rows                                  4    610    610    1220   0%   2
20 to 845    rows                                  4    610    571    1181   0%   2
845 to 1444  rows                                  140  610    571    1181   12%  61
1444 to 1458 rows                                  191  610    579    1189   16%  82
1458 to 1491 rows                                  191  610    586    1196   16%  82
1491 to 1499 memory u_beam_memory.u_sram.u_macro   191  303    569    872    22%  150
1499 to 2276 memory u_beam_memory.u_sram.u_macro   191  303    552    855    22%  152
2276 to 2323 rows                                  191  610    579    1189   16%  82
2323 to 2922 rows                                  322  610    571    1181   27%  140
2922 to 2937 rows                                  371  610    490    1100   34%  173
2937 to 2957 rows                                  371  610    571    1181   31%  161
2957 to 2977 rows                                  369  610    488    1098   34%  172
2977 to 2991 rows                                  369  610    571    1181   31%  160
2991 to 3590 rows                                  320  610    571    1181   27%  139
3590 to 3638 rows                                  189  610    586    1196   16%  81
3638 to 4415 memory u_report_memory.u_sram.u_macro 189  303    552    855    22%  151
4415 to 4422 memory u_report_memory.u_sram.u_macro 189  303    586    889    21%  147
4422 to 4455 rows                                  189  610    586    1196   16%  81
4455 to 4470 rows                                  189  610    579    1189   16%  81
4470 to 5069 rows                                  138  610    571    1181   12%  60
5069 to 5893 rows                                  2    610    571    1181   0%   1
5893 to 5914 rows                                  2    610    610    1220   0%   1
============ ===================================== ==== ====== ====== ====== ==== ================

.. track budget ends


With the mirrored partitions the busiest cut is at the die centre, where
``u_search0`` and ``u_search1`` both reach the hub. It asks for a band of
about 173 um, and a cut over a memory asks for 152 um. The band is 256 um
because cell area, not wiring, sets it: after placement the top's cells take
54% of the band's rows, and the clock tree and the hold repair will add to
that. In the table the cuts over the memories stay below a quarter of their
tracks. A global route of the placed top finds crowded gcell edges along the
memories' pin edges but no edge without free tracks.
