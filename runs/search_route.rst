search-route
============

The partition now goes from placement to GDS: three clock trees, timing
repair, global and detailed routing, fill, and a GDS merged with the kit's
cell and memory layouts (``make search-final``). Each stage is a script in
``flow/sfs_search`` and saves its database and DEF under ``build/sfs_search``.
Two runs decided something. Both started from 38142f4 with the flow of this
round laid over it.

Clock trees
-----------

The trees start at the three clock ports. The fanout limit of 8 holds on the
clock nets too, so leaf clusters are at most 8 sinks, and the skew is bounded
at 0.25 ns so that the gap between clk_fast and a divided clock at crossing
registers keeps well inside 0.5 ns. All three clocks got a tree of their own,
so no buffer had to be added behind a port. The builder did not balance the
trees against each other, and clk_quarter (471 sinks, five levels) arrives
about 0.2 ns before clk_fast (2,146 sinks, seven levels). We left it so,
because the largest gap at a crossing register is 0.22 ns.

Our own measurement, from ``build/sfs_search/9_final.clocks.rpt``, takes the
midpoint of early and late arrival at every register and memory clock pin.
For each register that captures from the other clock it takes the worst path
and gives the capture pin's arrival less the launch pin's::

    clock        corner  sinks    min_ns    max_ns   mean_ns   skew_ns
    clk_fast     slow     2146     0.742     0.820     0.793     0.078
    clk_half     slow      474     0.654     0.870     0.844     0.216
    clk_quarter  slow      471     0.583     0.605     0.597     0.022
    clk_fast     fast     2146     0.327     0.358     0.347     0.031
    clk_half     fast      474     0.302     0.394     0.383     0.091
    clk_quarter  fast      471     0.252     0.262     0.258     0.010

    from         to           corner  paths   min_gap   max_gap
    clk_fast     clk_half     slow      131     0.029     0.081
    clk_half     clk_fast     slow       56    -0.071    -0.032
    clk_fast     clk_quarter  slow       49    -0.205    -0.180
    clk_quarter  clk_fast     slow      105     0.149     0.222
    clk_fast     clk_half     fast      131     0.024     0.049
    clk_half     clk_fast     fast       56    -0.046    -0.027
    clk_fast     clk_quarter  fast       49    -0.093    -0.082
    clk_quarter  clk_fast     fast      105     0.068     0.098

The clk_half skew of 0.22 ns is the memories' clock pins, which the tree
clocks earlier than the half-rate flops. The largest clock slew at a register
or memory pin is 90 ps at the slow corner, 58 ps at the typical one and 39 ps
at the fast one.

Run 1: hold after extraction
----------------------------

Hold was repaired after the tree and again at global route, with a margin of
0.1 ns. On the extracted routes the margin was mostly gone::

    clk_fast           0.913       0.000     0.049       0.000
    clk_half           1.747       0.000     0.022       0.000

The worst path was a scan input into an accumulator register
(``scan_in[3]`` to ``u_accumulator.in_even_i[13]`` on ``SCD``), which the global
route estimate read about 0.08 ns faster than extraction. The route step now
repairs hold once more on the extracted routes, refills the rows and routes
what changed. That added 125 hold buffers and brought the hold slack back to
0.12 ns.

Run 2: port buffers and output hold
-----------------------------------

Sign-off's timing and layout groups were then run on the routed partition,
with a provisional configuration that has no port budgets and no testbench.
Two of its checks failed::

    fail port_buffers: 82 ports meet logic with no buffer or pad between: dwell_bank, dwell_cancel, ...
    fail output_hold/shift/fast_1p32V_m40C: -0.07348 ns (at least 0), u_ctl.peak_hyp[0]$_DFFE_PP0P_/Q to peak_hyp[0]; 70 of 74 endpoints miss

The outputs came straight from their registers, and many inputs went straight
into logic. The placement step now puts a buffer on every port and keeps it
through the repairs (193 buffers).

The output hold misses only in shift mode. There the outputs are timed
against the mean arrival of every register on clk_scan, which lies about
0.1 ns after the clk_quarter registers at the fast corner, and the hold
uncertainty is 0.15 ns instead of 0.05 ns. The flow SDC now asks the outputs
to hold 0.2 ns past the partition's mean arrival, which covers both modes.
The worst shift-mode output hold is now +0.176 ns.

================================ ================= =================
figure                           run 1             run 2
================================ ================= =================
setup WNS in the flow, slow (ns) 0.913/1.544/1.376 0.963/1.659/1.779
hold WNS in the flow, fast (ns)  0.120/0.147/0.119 0.138/0.139/0.111
sign-off setup WNS (ns)          0.607             0.680
sign-off hold WNS (ns)           -0.073            0.018
sign-off slack and electrical    failed            passed
port buffers                     0                 193
hold buffers, all steps          489               407
cell area (um2)                  361,790           362,570
utilization, core less macros    49.6%             49.8%
================================ ================= =================

The flow figures are given as clk_fast/clk_half/clk_quarter, and flow hold
in run 1 is after the routed hold repair. In run 2 the sign-off
groups placement, grid, antenna, parasitics, electrical, corners, slack,
routing, macros, constrained, clocks and exceptions passed. The worst hold,
+0.018 ns, is a sample input into the packer in shift mode at the fast corner
(``sample_q[2]`` to ``u_packer.in_q[2]``). Setup at the slow corner reads
0.28 ns worse in sign-off than in the flow (0.680 against 0.963 ns), with the
worst path in the replay (``u_replay.read_bank`` to ``u_replay.elem_i[7]``).

Routing
-------

Global routing finished with no overflow. Six gcell edges exceed the reduced
capacity that the layer adjustments leave, and all of them have free tracks.
The router's checker reported no markers after the last pass, no net breaks
the antenna rules (59 jumpers during detailed routing, no diodes) and the
wiring check found no open or dead end::

    route: 0 router violations, 0 antenna nets, 0 wiring faults
    Total wire length = 1221413 um.

The route guard was seen to fail on a routed copy with one flop moved by ten
sites (94 router markers, 59 wiring faults).

Stage times with four threads: clock trees and repair 18 s, global routing and
repair 8 s, fill and detailed routing 10 s, extraction and reports 5 s, GDS
merge 4 s.

Sign-off on the routed partition
--------------------------------

With the partition's sign-off configuration, its files pointed at the routed
DEF and GDS, every check of the timing and layout groups passed, the port
budgets and the power and IR-drop checks included. DRC and LVS passed on the
GDS of run 2 (the memories are the kit's black boxes, and density was not
checked)::

    PASS  sdc          22 of 22 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: ... power_mw=55.658 ... setup_slack_ns=0.6799 hold_slack_ns=0.01815

Sign-off gives a clock latency of 0.916 ns, a clock skew of 0.315 ns, a port
skew of 0.201 ns, a clock slew of 53 ps at the typical corner and a static
drop of 0.17%.

Not checked here: the function, logic and project groups, which were not run
on the routed netlist, and flat timing with the top.
