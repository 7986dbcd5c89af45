Re-floorplan to the outline goals
=================================

The outline goals put the partition at 52% utilization of its core less the
memories (at most 1,180,000 um2) and the top at four such partitions with
channels of at most 40 um (at most 6,470,000 um2). The last layouts (partition
at 7b46c3d, top at 9016ef8) stood at 49.8% with 40.32 um channels. These runs,
at commits a89f399 to fc10068, rebuilt both levels from the floorplan on, with
the flow on 4 threads. Each change was judged at global route and in the routed
flow reports, then by ``make checks`` and by ``signoff run --only
slack,clocks,electrical,grid,placement,macros,routing,antenna,crossings,ir``
on each level. The whole sign-off of the final layouts is release run 1.0
(``release.rst``).

Outline
-------

The outline script had allowed 15% for the tree, repairs and hold buffers.
The routed partition had grown by 10.0% (362,570 um2 of final cells from
284,883 um2 synthesized plus 14.5 um2 a scan flop), so the script now uses the
measured 10% and aims at 51.75%, the middle of the 51.5% to 52% window. The
width steps by one site, because the old 9.6 um step moves the utilization by
0.6 points, and the core height counts whole rows (831.6 um, not 832.44). The
partition came out 1,404.48 by 840 um, and routed at 51.84%, then 51.92% once
the sample inputs got their hold allowance.

At the top the channels are 39.84 um (83 tracks). With 20 um side strips the
die came out 5,777.76 um wide, 1,091 um2 over its goal, so the strips are now
19 um and the die is 5,775.84 um.

What broke and how it was mended
--------------------------------

* The grid over the partitions was cut off from the band (``PSM-0069``, 88
  unconnected VDD shapes). The band reaches the TopMetal2 straps over the
  partitions only through TopMetal1 pairs in the channels, and at the fixed
  75.6 um pitch no VDD strap fell inside a 39.84 um channel. The TopMetal1
  pitch now divides the partition row's period (1,444.32 / 24 = 60.18 um), so
  every channel holds a pair at its centre, and the grid step stops if one
  does not.
* Flat timing showed the sample inputs as the slowest paths (+0.39 ns): each
  input buffer stood in the band's west corner, 880 um from its pin, because
  ``cut_rows`` had also taken the rows of the strip north of the partitions.
  Those rows are now put back after it, and the buffers sit beside their pins.
* Flat shift-mode hold on ``clk_quarter_out`` missed by 18 ps at the fast
  corner. The forwarded clock now leaves through a delay cell, from the
  nearest quarter leaf or from a sibling of that leaf's driver when the leaf
  is full. A first version took the nearest leaf with room, which in one run
  lay 3 mm from the port and gave a clock skew of 1.74 ns.
* The partition's shift-mode hold at the fast corner missed by 3 ps on the
  sample inputs. They now hold 80 ps before the mean clock arrival in the
  flow's constraints.
* The top's shift-mode hold at the fast corner missed by 17 ps on the ring's
  settings, because the ring's delay cells were sized at the slow corner only
  and came out 32 ps early at the fast one. The shift stage now balances at
  both corners (five cells instead of three).

Global route
------------

The partition's global route has no overflow. 494 gcell edges exceed the
router's adjusted capacity, against 6 before, all with free tracks, almost all
vertical and along the accumulator memories' east edge and their channel
(x = 600 to 800 um, y = 200 to 500 um). Detailed routing of both levels ended
with no router violation, no antenna net and no wiring fault.

Before and after
----------------

Flow figures are the routed flow reports (slow corner setup, fast corner
hold). Flat figures are ``make checks``. Sign-off figures are whole runs: the
last ones before (partition run search-signoff-4, top run top-signoff-2) and
release run 1.0 after.

============================================ ==================== ====================
figure                                       before               after
============================================ ==================== ====================
partition die (um)                           1,438.08 x 840       1,404.48 x 840
partition die area (um2)                     1,207,987            1,179,763
partition utilization (routed)               49.8%                51.92%
top die (um)                                 5,913.6 x 1,120      5,775.84 x 1,120
top die area (um2)                           6,623,232            6,468,941
channels (um)                                40.32                39.84
partition global route, setup clk_fast (ns)  +0.972               +0.841
partition routed, setup clk_fast (ns)        see search_signoff   +0.739
flat setup, func slow (ns)                   +0.721               +0.739
flat hold, func fast (ns)                    +0.118               +0.117
flat hold, shift slow (ns)                   +0.082               +0.266
flat hold, shift fast (ns)                   +0.016               +0.031
insertion, max (ns)                          2.474                2.634 (clk_fast)
skew, max (ns)                               0.455 (clk_half)     0.421 (clk_quarter)
crossing difference, max (ns)                0.122 (slow)         0.393 (slow)
============================================ ==================== ====================

The thin shift hold moved from the forwarded clock's port (+16 ps) to the same
port at +31 ps in flat timing. In sign-off the partition's shift hold at the
fast corner moved from +18 ps on a scan input to the figure in
``release.rst``, and the top's from +38 ps to the figure there. The crossing
difference grew because the top's balancing cells ahead of each partition's
``clk_fast`` pin come in steps of about 0.1 ns. It is within the 0.5 ns limit.
