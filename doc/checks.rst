Design checks
=============

Sign-off times each level on its own, and the top sees the four partitions
only through their Liberty views. Several numbers of the specification need
both levels at once: the insertion delay from the ``clk_fast`` port to a flop
deep in a partition, the skew of a domain whose sinks lie in the top and in all
four partitions, and the timing of paths that cross a partition's edge. The
checks in ``scripts/`` measure these on the routed design, with the top's
netlist and the partition's netlist placed four times, each with its own
extracted parasitics. They also hold the partition's utilization to its limit.

Every check reads what is in ``build/`` when it runs and rebuilds no layout.
Each writes a report into ``build/checks/`` whose last line is its verdict,
PASS or FAIL, and exits non-zero on FAIL. A missing input, a SPEF that does
not fit its netlist, or a figure that cannot be read stops the check with an
error, which fails it too.

Limits
------

The limits stand once, in ``scripts/check_limits.tcl``.

=========================== ========= ==================================================
check                       limit     measured over
=========================== ========= ==================================================
insertion delay             5.0 ns    every register and memory clock pin on clk_fast,
                                      clk_half and clk_quarter, from the clk_fast port
skew within a domain        0.6 ns    clk_fast, clk_half, clk_quarter and clk_ring, the
                                      top's sinks and all four partitions' together
clk_fast against a divided  0.5 ns    every register pair on a timed path between
clock at crossings                    clk_fast and clk_half or clk_quarter, either way
clock slew                  Liberty   every leaf pin of the clock network
setup and hold              WNS >= 0  the whole flat design
utilization                 51.5% to  standard cells over the partition's core less
                            52%       its four memories
=========================== ========= ==================================================

The same file holds the 40 um limit on the channels between partitions, which
``make check-top-floorplan`` applies to the top's floorplan together with the
partition row and the memories' places. ``make check-top-floorplan-fault``
moves ``u_search1`` 1 um east and expects that check to fail on the 40.84 um
channel.

Running
-------

``make checks`` extracts both routed levels if their databases changed, then
runs every check, two sessions at a time, and lists the verdicts. It takes
about a minute. ``make checks-fault`` feeds each check a bad input and passes
only when every check fails as it must (see Bad inputs). ``make signoff`` runs
the whole sign-off of the partition, then of the top, then ``make checks``.
It takes about an hour. A sign-off that fails stops it there, and an OPEN
verdict lets it go on.

The timing checks run once for each mode (func and shift) and corner (slow and
fast), each in a session of its own with one corner's libraries loaded. With
two corners in one session the divided clocks take the slow corner's latency
up to the gate trio at the fast corner as well.

Parasitics
----------

``make spef`` extracts each level's ``final.odb`` with the kit's rules and
writes ``build/sfs_search/spef/sfs_search.spef`` and
``build/firenzo_sfs/spef/firenzo_sfs.spef``. These files are hand-off views
too. The kit's extraction rules hold a single corner, so one file per level
serves the slow and the fast corner alike. A SPEF is written again only when
its database's content changes.

The flat design reads the top's SPEF and then the partition's SPEF once for
each instance (``read_spef -path u_searchN``). Every driver must then have its
parasitics. The only exception is a memory output that the design leaves open (the upper
data bits of the beam memory and the accumulators' ``B_DOUT``), which has no
wire and so no entry in the SPEF. Such a driver must have no load.

Measurements
------------

A sink is the clock pin of a flop, a latch or a memory. The lockup latches
count, and the clock gates do not. A sink's arrival is the midpoint of the
early and late arrival of the clock's rising edge. The SDC derates cells and
wires by 5% each way, so the midpoint is the arrival without derate. Skew and
crossing differences use this arrival. The insertion delay takes the late
arrival, derate included, because it is a bound on the longest tree.

The divided clocks are generated at the gate trio on the clk_fast trunk, and
their arrival counts from the clk_fast port, so the insertion delay of every
domain includes the trunk and the trio. clk_ring comes from its own port and
is held to the skew limit only.

A crossing pair is the launching and the capturing clock pin of a timed path
from clk_fast to a divided clock or back. The difference is the clk_fast
register's arrival less the divided clock register's, so a positive number
means that clk_fast comes later. For example, a pair from a clk_fast register
in ``u_packer`` to a clk_quarter register in ``u_ctl`` at -0.07 ns has its
clk_quarter register clocked 70 ps after its clk_fast register. Pairs are
filed under the level of the capturing register. A few crossings lie in the
top, which is listed beside the four partitions.

The slew limit at a pin is the timer's, which is the least of the Liberty
pin's ``max_transition``, its library's default and any
``set_max_transition`` of the SDC. Neither ``constraints/firenzo_sfs.sdc`` nor
the sign-off helper it sources sets one, so every limit comes from Liberty:
2.5074 ns on the standard cells at both corners, and 0.5952 ns (slow) and
0.38 ns (fast) on the memories' clock pins. The report names the source of the
limit in each run.

Utilization counts every standard cell except the fill cells, so antenna
diodes and tie cells are included. The kit has no tap cells and the flow
places no decap cells. The core is the outline of the rows, and the memories'
own area is taken off it, halos excluded. The figure is read from the routed
``final.def``. It must lie in a window, because a partition below 51.5% is
larger than its cells need, and the outline goal of 1,180,000 um2 leaves no
room to widen one above 52%.

Reports
-------

=================================== ===========================================================
file in ``build/checks/``           content
=================================== ===========================================================
``flat_timing_MODE_CORNER.rpt``     setup and hold WNS, TNS and failing endpoints, the same by
                                    kind of check and capturing clock and for the paths across
                                    the partitions' edges by the levels they start and end in,
                                    then the worst paths in full
``clock_checks_MODE_CORNER.rpt``    in func, each domain's sinks by level, insertion and skew,
                                    and the crossing summary; in both modes, clock slew by cell
                                    pin with each worst pin
``crossings_CORNER.rpt``            every crossing pair with both arrivals and the difference,
                                    by partition and direction, and a summary line for each
                                    partition, direction and corner with the least and greatest
                                    difference and the worst pair
``utilization.rpt``                 core, memory, cell and fill areas and the utilization
``*.log``                           the session's own log
=================================== ===========================================================

The crossing reports are the crossing arrival report of the hand-off views.

Bad inputs
----------

``make checks-fault`` builds its inputs in ``build/checks/fault/`` and expects
every check to fail on them, each for the reason it was built for.

================= ====================================================== =====================================
check             bad input                                              must fail on
================= ====================================================== =====================================
``flat_timing``   partition SPEF for ``u_search2`` with 100,000 times    setup or hold WNS
                  the resistance on its ``clk_fast`` pin net
``clock_checks``  the same                                               insertion and skew of clk_fast, the
                                                                         crossings of ``u_search2``, clock
                                                                         slew
``flat_timing``   no top SPEF                                            the missing input
``utilization``   partition DEF without its rows above 700 um            utilization above 52%
``utilization``   partition DEF with every row again 840 um higher       utilization below 51.5%
================= ====================================================== =====================================
