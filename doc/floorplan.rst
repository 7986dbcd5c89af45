Floorplan
=========

Firenzo-SFS is a strip of 5,600 by 1,120 um. The four search partitions
``u_search0`` to ``u_search3`` stand in a row along the north edge, west to
east, and the top's own logic lives in a band along the south edge. The
samples of carrier c enter on the north edge straight above partition c, and
everything else that the top talks to (hop schedule, reports, clocks, test)
leaves on the south edge, with the configuration ring on the two short edges.
The scripts in ``flow/top`` place every object by query, so the numbers below
are what they produce from the settings in ``flow/top/settings.tcl`` and the
partition's abstract.

Top level
---------

Partition row
~~~~~~~~~~~~~

The partitions are hardened blocks placed 40.32 um apart (84 Metal2 tracks),
with their north edges 20 um below the die edge. The 20 um strip above them
keeps rows for the sample buffers and nothing else. ``u_search2`` and
``u_search3`` are mirrored (MY). A partition's south pins lie in the eastern
part of its south edge, beside its accumulator, so mirroring the eastern pair
turns all four pin spans towards the die centre. The two inner spans then
meet at the hub between the memories, and the gaps between the outer and the
inner spans are wide enough for the memories.

With the planned outline (1,359.84 by 839.16 um) the places are:

================================ ============================ ===========
instance                         lower left (um)              orientation
================================ ============================ ===========
``u_search0``                    (19.68, 260.82)              R0
``u_search1``                    (1,419.84, 260.82)           R0
``u_search2``                    (2,820.00, 260.82)           MY
``u_search3``                    (4,220.16, 260.82)           MY
beam-state memory                (1,333.92, 3.78)             MX
report memory                    (3,480.96, 3.78)             MX
================================ ============================ ===========

The channels between the partitions and the strips west of ``u_search0`` and
east of ``u_search3`` have a hard placement blockage and no rows. They carry
top wiring only. The partitions block Metal1 to Metal5, and the top crosses
them only on TopMetal1, north to south.

Band and memories
~~~~~~~~~~~~~~~~~

The band runs from the core's south edge (y = 3.78 um) to the partitions'
south edges (y = 260.82 um), 257.04 um in all. The two
RM_IHPSG13_1P_256x64_c2_bm_bist memories (784.48 by 118.78 um) lie flat
against the south edge. They are mirrored about x (MX), so that their pins,
which the macro has on its lower edge, face the logic to the north. Each one
is centred in the widest gap between two south pin spans on its side of the
die centre, so no partition pin stands above a memory. The beam-state memory
takes the western gap and the report memory the eastern one. Rows are
removed within 10 um of a memory and within 4.8 um of a partition.

The stretch between the two memories (x = 2,128 to 3,471 um) is the hub. It
holds the clock block and the shared logic, and the hop and report ports
leave the south edge there. The rows north of the memories are about 128 um
high. After placement the top's logic fills the whole band, with each
carrier's part of the loop beside its own partition.

A memory fits between two pin spans only if the gap is at least the macro
width plus two halos (804.5 um). For two neighbours of the same orientation
the gap is ``W + 40.32 - S``, where W is the partition width and S the length
of its south pin span, so the partition's south pins must stay within a span
of ``W - 764`` um. The floorplan script stops with an error when they do not.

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

Band from y = 3.78 to 260.82 um (257.04 um), hub centre at x = 2799.68 um.
A cut meets the budget when its nets take at most 5% of its tracks.

============ ===================================== ==== ====== ====== ====== ==== ================
cut (x, um)  under the cut                         nets Metal3 Metal5 tracks used band needed (um)
============ ===================================== ==== ====== ====== ====== ==== ================
0 to 20      rows                                  4    612    612    1224   0%   17
20 to 760    rows                                  4    612    573    1185   0%   17
760 to 1293  rows                                  98   612    573    1185   8%   425
1293 to 1334 rows                                  191  612    588    1200   16%  818
1334 to 2118 memory u_beam_memory.u_sram.u_macro   191  305    554    859    22%  909
2118 to 2160 rows                                  191  612    581    1193   16%  823
2160 to 2693 rows                                  278  612    573    1185   23%  1206
2693 to 2800 rows                                  371  612    573    1185   31%  1609
2800 to 2907 rows                                  369  612    573    1185   31%  1600
2907 to 3440 rows                                  276  612    573    1185   23%  1197
3440 to 3481 rows                                  189  612    588    1200   16%  809
3481 to 4265 memory u_report_memory.u_sram.u_macro 189  305    554    859    22%  901
4265 to 4307 rows                                  189  612    588    1200   16%  809
4307 to 4840 rows                                  96   612    573    1185   8%   416
4840 to 5580 rows                                  2    612    573    1185   0%   9
5580 to 5600 rows                                  2    612    612    1224   0%   8
============ ===================================== ==== ====== ====== ====== ==== ================

.. track budget ends

With the mirrored partitions the busiest cut is at the die centre, where
``u_search0`` and ``u_search1`` both reach the hub. It asks for a band of
about 160 um, and the cut past a memory asks for 152 um. The band is 257 um
because cell area, not wiring, sets it: after placement the top's 28,400
cells take 48% of the band's rows, and the clock tree and later repairs will
add to that. The memory places follow from the pin spans as described above,
and in the table the cuts over the memories stay below a quarter of their
tracks.

Partition
---------

The partition's floorplan is set in ``flow/sfs_search``. Its height is
840 um, the strip's height less the band and the north strip, and its width
is sized from the synthesized cell area so that the final standard cells fill
52% of the core less the macros. The two dwell banks sit in the north
corners with their pins facing south, the two accumulator memories are
stacked in the south-west corner with a 60 um channel between them, and every
macro has a 20 um halo. The sample pins lie on the north edge between the
banks. All other pins lie on the south edge east of the accumulators, on
Metal2 and Metal4, with the three clock pins side by side in the middle of
that stretch. The supply pins are the partition's TopMetal1 straps.

Until the partition flow writes its abstract, the top uses a provisional one
that ``flow/top/make_abstract.tcl`` writes into the build folder from the
planned outline: 1,359.84 by 839.16 um, south pins spread over x = 740 to
1,340 um and north pins over x = 630 to 730 um, all on Metal4, Metal1 to
Metal5 blocked, and TopMetal1 supply straps every 37.8 um. Every place,
budget and timing figure on this page rests on that abstract and is an
estimate. The first partition floorplan came out 1,188.48 um wide, which is
narrower than planned, and its south span then must shrink to about 424 um
for the memories to fit.
