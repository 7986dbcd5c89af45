search-east-pins
================

The partition's south pins used to spread over the whole stretch east of the
accumulator memories, from x = 709 to 1,418 um on a 1,428.48 um partition.
The top places its two 256x64 memories in the gaps between two partitions'
south pin spans, and a gap of two neighbours is ``W + 40.32 - S``. With
S = 709 um that gap is 760 um, short of the 804.5 um that a memory and its two
halos need, so the top floorplan could not be built on the real partition.

We moved the south pins into a 600 um span at the east end, 10 um inside the
core's east edge (``south_span`` and ``south_east_margin`` in
``flow/sfs_search/config.tcl``), and the floorplan check now fails a layout
whose south pins leave that span. The RTL also changed between the two runs
(3,032 to 3,085 registers), which widened the partition to 1,438.08 um. The gap
is now 878.4 um.

The quarter-rate interface follows the pins. After placement the registers of
``u_ctl`` have their centre at (929, 107) um, beside the span, and those of
``u_accumulator`` sit in the channel between the accumulator memories and just
east of them, around (384, 306) um.

========================= ======================== =================
figure                    before (flow of 4d7eb85) after
========================= ======================== =================
partition                 1,428.48 x 840 um        1,438.08 x 840 um
south pin span            709 um                   600 um
gap for a top memory      760 um                   878.4 um
registers                 3,032                    3,085
placed instances          19,093                   18,906
utilization               47.9%                    47.8%
clk_fast WNS              +0.711 ns                +1.073 ns
clk_half WNS, hold        +1.542, -0.492 ns        +1.669, -0.489 ns
clk_quarter WNS           +1.383 ns                +1.784 ns
gcell edges over capacity 26                       4
========================= ======================== =================

From ``build/sfs_search/5_place.rpt`` and the placement log::

    clk_fast           1.073       0.000     0.053       0.000
    clk_half           1.669       0.000    -0.489     -11.768
    clk_quarter        1.784       0.000     0.049       0.000
    core 1189521 um2, macros 460740 um2, cells 348000 um2, utilization 47.8% of the core less the macros
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The worst clk_fast path runs inside the correlator's adder tree
(``u_correlator.group2_i[2][0]`` to ``u_correlator.stage3_i[13]``). The hold
misses on clk_half are the memories' input hold pins, which wait for the clock
tree. The floorplan check was seen to fail on a copy of the placed DEF with
every south pin moved 100 um west::

    FAIL: south pins lie from x = 724.5 to 1323.8 um, outside the span 824.2 to 1424.2 um

Not checked here: the partition's clock tree, routing and hold repair.
