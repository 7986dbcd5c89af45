top-partition-views
===================

The top used to be placed around a provisional abstract of the partition
with no timing, so 289 endpoints at the partition pins were unconstrained.
The partition flow now writes its views from the placed partition
(``make search-views``): an abstract LEF, and one Liberty model per corner,
each written in a session with only that corner loaded and from the flow SDC
without its drivers. The top is synthesized with ``sfs_search`` as a black
box, its die width is derived from the partition row (5,913.6 um), its flops
are swapped to scan flops after the floorplan and stitched into chains 16 to
19 after global placement, and setup is repaired at placement. The sample
paths and the quarter-rate partition interface are now timed through the
models.

First run
---------

clk_ring missed by 4.3 ns on about 600 endpoints, and clk_fast by 1.07 ns on
one::

    clk_fast |  u_ring.ring_out_data$_DFF_PP0_ -> scan_out[19] (output port clocked by clk_fast) | -1.072
    clk_ring |  scan_en (input port clocked by clk_fast) -> u_ring.ring_settings[143]$_DFFE_PP0P_ | -4.335

Both are scan paths between asynchronous clocks. In the flow, scan_en is
timed on clk_fast and reaches every ring flop, and chain 19 ends on a ring
flop while its scan output was timed on clk_fast. We time ``scan_out[19]`` on
clk_ring, since the ring flops come last in the chain order and all fit into
chain 19, and in the flow mode alone we cut scan_en's paths to the ring flops,
which are timed in shift on clk_scan. The placement step now stops when
chain 19 does not end on a ring flop. It was seen to stop on a trial with the
ring first in the chain order::

    chain 19 ends on u_loop.gen_carrier\[3\].u_carrier.u_fht.u_stage1.line_i\[8\]\[3\]$_DFFE_PP_, which is not a ring flop

Second run
----------

One path remained, from the lockup latch ahead of the ring flops::

    Startpoint: scan_lockup_3_2 (negative level-sensitive latch clocked by clk_quarter)
    Endpoint: u_ring.segment[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_ring)
    -0.216   slack (VIOLATED)

The timer times the scan input of a scan flop in the functional mode too,
where this path read -1.478 ns. The ring sends only to clk_quarter, so this is
the one clk_quarter to clk_ring path. It is now bounded to one clk_quarter
period with ``set_max_delay -ignore_clock_latency`` and has no hold
requirement, which covers the flow and the functional mode.

Final run
---------

======================= ========== ========== ========= ========= ==========
clock                   first run  second run final run global    final run,
                                                        route     mode func
======================= ========== ========== ========= ========= ==========
clk_fast                -1.072     +0.599     +0.609    +0.699    +1.234
clk_half                +0.732     +0.928     +1.078    +1.278    +1.078
clk_quarter             +0.901     +1.182     +0.940    +1.027    +1.457
clk_quarter_out         +8.874     +8.793     +9.448    +9.633    +9.448
clk_ring                -4.335     -0.216     +13.636   +14.114   +13.636
hold, clk_half          -0.546     -0.475     -0.617    -0.610    -0.617
======================= ========== ========== ========= ========= ==========

The final run also sets the top's routing layers (Metal2 to TopMetal1) and
ends with a global route of the placed top. It reports
``875 gcell edges exceed the adjusted capacity by 1049 tracks; all have free
tracks``, so there is no real overflow. The crowded edges lie along the pin
edges of the two band memories and just north of them.

In the flow mode the worst paths of clk_fast and clk_quarter run from scan_en
to the partitions' scan_en pins, across the band from the south hub. In
functional mode the worst clk_fast path is the scan output of ``u_search3``
to ``scan_out[14]`` (+1.23 ns), and the samples reach the partitions with 2.4 ns
to spare. The hold misses are the memories' input hold pins.

The placed top has 31,555 instances: 5,722 sequential cells (5,704 scan flops,
3 lockup latches and the 15 clock gates), 14,283 logic
cells, 11,544 buffers and inverters and 6 macros, with 600,657 um2 of cells
filling 53.7% of the band's rows. Synthesis gave 26,509 cells and 5,704
registers.

Between the second and the final run, ``signoff run --early`` on the placed
DEF (with a configuration written for the trial) failed on setup uncertainties
rounded down from 3% of each period, on case analysis without a reason, and on
``clk_quarter_out`` (shift) and ``clk_scan`` (func) without port delays. We
mended all of them in the top SDC, and the run now gives PARTIAL with lock,
constrained, exceptions and sdc passing. The port entries that its sdc check
needed are not in the project's configuration yet.

Not checked: clocks are ideal at both levels, the partition's models have no
internal clock tree, hold is not repaired, and the top's global route is an estimate
that is not routed in detail. In shift mode ``clk_quarter_out`` reads -42 ns
as data, because the unbuffered clk_fast trunk takes 51 ns before the tree is
built.
