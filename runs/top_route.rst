Top route
=========

The top now goes from placement to GDS with ``make top-final``. The stages
are scripts in ``flow/top`` (``cts.tcl``, ``global_route.tcl``, ``route.tcl``,
``final.tcl``), each saving its database, DEF and netlist under
``build/firenzo_sfs``, and the GDS merges the routed top with the routed
partition's GDS and the kit's cells and memories. All runs below started
from 72d04a2 with the flow of this round laid over it, and used the routed
partition's views. From placement to GDS takes about two minutes on four
threads: 45 s for the trees and their repair, 20 s for global routing,
50 s for detailed routing with its hold rounds, 12 s for extraction and
10 s for the GDS.

Clock structure
---------------

The tree builder works on three kinds of net only: the trunk from the scan
mux to the fifteen clock gates, the three outputs of the centre trio, and the
ring mux's output. The trios beside the partitions drive their clock pins
directly, and the gates are never copied. The leaf clusters hold at most 8
sinks because of the fanout limit.

Run 1: unbalanced branches
--------------------------

The builder balances each gate's tree on its own. The centre quarter tree
(4,868 registers, ten levels) arrives 1.57 to 1.63 ns after its gate, while a
partition's flops arrive 0.6 to 0.85 ns after its pin. At the slow corner the
top's quarter registers came at 2.47 ns and the partitions' flops at 1.55 to
1.84 ns, so every path from a partition into the top's quarter registers
missed hold::

    clk_quarter        1.959       0.000    -0.688    -312.293  fast
    clk_quarter  clk_fast  slow  3  -1.307  -1.282

The tree step now measures the mean arrival at the quarter registers and puts
delay cells behind every other gate until its registers, or the partition's
flops counted with the latency from the views, arrive within 0.08 ns of it.
Each partition branch takes two to four cells and the centre's fast and half
branches one to three. The remaining hold misses at the tree stage are small
(-0.165 ns on clk_half and -0.157 ns on clk_quarter at the fast corner), and
the hold repair clears them.

Run 2: forwarded clock
----------------------

The builder left ``clk_quarter_out`` on the quarter gate's output, so the
forwarded clock left the chip about 1.5 ns ahead of the registers it times.
The port now hangs on a buffer fed from the quarter tree's leaf net nearest
to it. Doing that after the balancing made the quarter tree lighter and
0.3 ns faster, which left the partitions late (skew 0.35 ns in clk_quarter
and 0.011 ns of setup on clk_fast), so the port is moved first and the
balance target is measured after it.

Results
-------

Global routing has no real overflow. The router reports 1,290 gcell edges over
the adjusted capacity, every one with free tracks. Ahead of it, 720 diodes go
beside the partitions' south inputs and beside the top gates that the
partitions drive, and the antenna repair at global route leaves no net. The first extraction after
detailed routing read -0.309 ns of setup, which the second round of the
routed repair recovered.

.. list-table::
   :header-rows: 1

   * - measure
     - run 1, tree stage
     - final, extracted
   * - setup WNS, slow (ns)
     - fast +0.299, half +1.423, quarter +1.320
     - fast +0.400, half +0.707, quarter +0.738, ring +11.68
   * - hold WNS, fast (ns)
     - fast -0.142, half -0.165, quarter -0.688
     - fast +0.114, half +0.101, quarter +0.117, ring +0.173
   * - insertion, slow (ns)
     - 1.55 to 2.49
     - 2.00 to 2.26
   * - skew in a domain, slow (ns)
     - 0.93 or more (quarter)
     - 0.07 fast, 0.27 half, 0.13 quarter
   * - gaps at crossing registers (ns)
     - -1.307 slow
     - -0.069 to +0.056
   * - clk_quarter_out at its port, slow (ns)
     - on the gate output
     - 2.370, against a register mean of 2.188
   * - router DRC, antennas, wiring faults
     - not run
     - 0, 0, 0

Insertion and skew take the top's register and memory clock pins and each
partition's flops, whose arrival is the pin's plus the partition's mean
latency from its final report (``build/firenzo_sfs/reports/final.domain_skew.rpt``).
The crossing gaps come from ``final.clocks.rpt``. The standard-cell area at the
end is 611,848 um2, 39.7% of the core less the macros.

Open items
----------

Sign-off has not been run on the routed top, so its timing, clock and layout
checks are unchecked, as is DRC and LVS on the merged GDS. The 80 partition
pins on the north edge (the samples) get no diode at the top and rely on the
partition's own. The stricter antenna deck has not been run. Fast-corner hold
is read with both corners loaded in one session, which the partition's notes
say can differ from a single-corner reading. The forwarded clock leaves
0.18 ns after the registers' mean because of its own buffer.

Forwarded clock net
-------------------

The first whole sign-off run on the routed top stopped in the structure
check with a combinational loop through ``clk_quarter_out_forward`` and two
drivers on ``clk_quarter_out``. The tree step had moved the port onto the
forward buffer's net, but the gate's output net still carried the port's
name, so the written netlist joined the two again. The gate's output net is
now renamed ``clk_quarter_out_root`` before the port moves. The rerun from the
tree stage gave the same timing (clk_fast setup +0.400 ns, hold +0.114 ns).
