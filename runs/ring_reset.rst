ring-reset
==========

Release 1.6 mends a case that release 1.5's ring settings copy left open
(review case R5): a ``ring_rst_n`` that falls between a load's edge and that
load's copy into clk_quarter. The top is laid out afresh from the mended RTL
(``make ring-layouts``, ``flow/ring.mk``, eight threads a tool run, about five
minutes from synthesis to GDS) and judged with a whole ``signoff run`` on
``signoff/firenzo_sfs_ring.toml``. The partition ``sfs_search_base`` is
unchanged, and its whole run at commit 025aadb stands.

The fault on release 1.5's RTL
------------------------------

In release 1.5 ``ring_rst_n`` cleared the ring side's register
(``u_ring.ring_settings``) at once, while the copy that a load's toggle
change enables two or three clk_quarter edges after the load edge reads that
register. ``u_clear_sync`` takes over only at the third clk_quarter edge after
the fall, so a fall in between changes the bits that the copy is taking. The
constraints bound the path to 0.97 of a clk_quarter period, and with slow
bits still on their way the copy takes a mix of the load and zeros.

The ring unit bench (``tb/sfs_ring_tb.sv``) gained case E: a load of
``lock_threshold`` 1,000, its copy, a load of 1,200 with another reference,
and ``ring_rst_n`` falling 1 to 120 ns after that load's edge and held 400 ns,
at six phases of the load edge against clk_quarter (1.80 to 20.30 ns before an
edge), under the six delay settings of the other cases and a seventh that
brings the threshold's low byte 2 ns after the register and every other bit
10 ns. Its model of the ring side's register is now an unforced twin of the
RTL under test, since release 1.6's register is not cleared. Run on release
1.5's RTL (``make ring-unit-bench``), case E fails 156 of 30,240 checks, all on
the mixed-value monitor::

    ERROR case E, delay split 3/21 ns, load phase 5.50 ns, ring_rst_n 29 ns after the load edge: settings are neither zero nor a load (mixed copy), lock_threshold 160 (at 185935049.08 ns)
    ERROR case E, delay split 3/21 ns, load phase 5.50 ns, ring_rst_n 46 ns after the load edge: settings are neither zero nor a load (mixed copy), lock_threshold 160 (at 186550898.60 ns)
    ERROR case E, delay low byte 2/10 ns, load phase 5.50 ns, ring_rst_n 40 ns after the load edge: settings are neither zero nor a load (mixed copy), lock_threshold 1024 (at 212440420.50 ns)

=================== ============ ======================= ==================
delay setting       load phase   falls that fail         lock_threshold
=================== ============ ======================= ==================
split 3/21 ns       1.80 ns      26 to 43 ns (18 runs)   160
split 3/21 ns       5.50 ns      29 to 46 ns (18)        160
split 3/21 ns       9.20 ns      33 to 50 ns (18)        160
split 3/21 ns       12.90 ns     37 to 54 ns (18)        160
split 3/21 ns       16.60 ns     41 to 58 ns (18)        160
split 3/21 ns       20.30 ns     44 to 61 ns (18)        160
low byte 2/10 ns    1.80 ns      37 to 44 ns (8)         1,024
low byte 2/10 ns    5.50 ns      40 to 47 ns (8)         1,024
low byte 2/10 ns    9.20 ns      44 to 51 ns (8)         1,024
low byte 2/10 ns    12.90 ns     48 to 55 ns (8)         1,024
low byte 2/10 ns    16.60 ns     52 to 59 ns (8)         1,024
low byte 2/10 ns    20.30 ns     55 to 62 ns (8)         1,024
=================== ============ ======================= ==================

The failing window follows the copy edge, 44.44 ns after the edge that the
phase names. The uniform delays give no mix. Cases A to D pass on release
1.5's RTL. Release 1.4's RTL still fails 166 checks of case A and 48 of case
C, and 1,479 of case E: 156 are the same mixed copies, and in 441 runs the
copy misses the ring reset, which release 1.4 reaches only through the load
toggle (review case R1).

The mend
--------

``eco/ring_reset/rtl.patch`` takes the reset off the ring side's register, so
it moves only at a load edge, and makes the copy take zeros of its own while
the synchronized ``ring_rst_n`` is high, ahead of a toggle change. A load
while ``ring_rst_n`` is low still writes that register but flips no toggle,
so it is never copied. On the mend the unit bench passes all 34,470 checks,
the top bench passes all 17 items of sign-off's bench check, and the reset
check finds no control output unknown from any of its four starts. The change
moves the reset of 292 registers and puts a choice of zero in front of 292
more, far beyond the top's spare groups, so the top was laid out again.

A fall that meets a load edge within the ring side's setup window can still
reach that register through the segment's reset (review case R6). The zeros
then win if the clear synchronizer takes the fall no later than the toggle
synchronizer takes the load's change. A new design check
(``scripts/ring_reset_order.tcl``, in ``make ring-checks``) times it on the
flat routed design through the registers' asynchronous reset::

    ring_reset_order slow: clear synchronizer by 2.839 ns, ring_settings from 6.056 ns, margin 3.217 ns: PASS
    ring_reset_order fast: clear synchronizer by 1.331 ns, ring_settings from 2.645 ns, margin 1.314 ns: PASS
    ring_reset_order slow: clear synchronizer by 473.637 ns, ring_settings from 6.056 ns, margin -467.581 ns: FAIL

The last line is its bad input, a copy of the top's SPEF with 100,000 times
the resistance on the net into the clear synchronizer (``net13135``).

Layout
------

Synthesis gave 28,305 cells, 6,089 of them registers. The top routed with no
violation and no antenna net. Release 1.5 needed its forwarded clock's delay
cell swapped after routing for flat shift hold. On release 1.6's tree the
swap is not needed: with the cell as synthesized, netlist trials on the
routed parasitics gave these output holds.

========================================= =============== ===============
output hold                               delay as built  delay swapped
========================================= =============== ===============
shift, fast (clk_scan ports)              +0.133 ns       +0.170 ns
shift, slow                               +0.290 ns       +0.366 ns
func, fast (``clk_quarter_out`` ports)    +0.131 ns       +0.090 ns
func, slow                                +0.456 ns       +0.372 ns
========================================= =============== ===============

So the top's final stage takes the routed database (commit 65a6a6b), and
``flow/ring/forward_delay.tcl`` stays in the tree as run at commit 9634cbc.
The first sign-off run here started on the swapped layout and was stopped.

Design checks on the final layout (``make ring-checks`` and the rest, with
``NUM_CORES=4`` on layouts built with eight threads, no stage run again):

* Flat timing: func setup +0.418 ns (slow) and +1.967 ns (fast), hold
  +0.224 ns (slow) and +0.084 ns (fast); shift and enable setup +8.059 ns and
  +8.436 ns, hold +0.224 ns and +0.084 ns.
* Clocks, func slow: clk_fast insertion 2.579 ns, skew 0.201 ns (clk_fast),
  0.266 ns (clk_half) and 0.213 ns (clk_quarter), crossing difference
  0.249 ns, clock slew margin 0.541 ns. Release 1.5's top had 3.256 ns of
  insertion and 0.510 ns of clk_quarter skew.
* Floorplan: release 1.1's die, core, memories and partitions, 208 pins
  equal. Spares: 36 groups, 540 cells, every register and memory pin within
  342.1 um, 9,828 decap cells, none beside a spare.
* Scan shift through all 20 chains, and the fault netlist failed as it must.
* Reset check from four starts, ``make ring-bench-released``, ``make
  ring-unit-bench``, ``make bench-rules``, the hand-off (LEF equal to the
  base's, 210 pins, antenna areas left out) and its bad copy all passed.

Sign-off
--------

Each run used ``-j 11``. The partition's whole run at commit 025aadb
(``runs/ring_copy.rst``) stands, since release 1.6 changes nothing in it.

* ring-reset-signoff-1 (commit 683b041, the layout with release 1.5's delay
  swap): stopped after 594 s, when flat timing showed that the swap is not
  needed (Layout). Every check it had finished had passed.
* ring-reset-signoff-2 (commit 65a6a6b, the final layout, without
  ``--record``): SIGNOFF FAIL, 30 passed, failed: record. Every check passed
  but the record comparison, which found three figures outside 2% of release
  1.5's recorded row: setup +1.1259 ns against +0.4154 ns, wire 3,610,738 um
  against 3,782,943 um and cell area 702,735 um2 against 721,710 um2. Setup is
  now the divider to a clk_half gate of the trio at ``u_search3`` (+1.126 ns),
  hold +0.0885 ns (func and shift, fast, ``u_beam_memory`` write data),
  255.97 mW, 28,299 synthesized cells, IR drop 0.045% (VDD) and 0.045% (VSS),
  no marker from the 862 rules of the DRC deck (the kit's extra rules
  included, 5,024 s), LVS 96,914 instances, 39,229 nets and 210 ports compared
  with no open or short, coverage 99.86% of lines and 99.20% of branches,
  mutants 86.7% (26 of 30; survivors 4, 10, 14 and 29) and 95.0% (19 of 20;
  survivor 95), the same draw and the same survivors as release 1.5's.

* ring-reset-record (commit 65a6a6b, the same layout): ``signoff run
  --record --only`` lock, design, bench, size, placement, routing, power,
  slack, constrained and exceptions, SIGNOFF PARTIAL with 10 passed, wrote
  the 15 recorded figures of ``firenzo_sfs_ring`` to ``runs/signoff.csv``,
  committed as 5bbf505.
* ring-reset-release (commit 5bbf505, the same layout): ``signoff run
  --release``, SIGNOFF PASS, 31 passed, the record compared (17 of 17 within
  2%) and the same figures. Sign-off left the kit's extra DRC rules out ("a
  release of over 10,000 cells"); ring-reset-signoff-2 ran them and passed.

The release run's lines::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        42 of 42 items passed, 187 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  lvs          11 of 11 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS firenzo_sfs_ring: 31 passed; not applicable: frozen, rebuilt, faults

The verdict lines of ring-reset-signoff-2::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  slack        42 of 42 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  lvs          11 of 11 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 5024 s
    figures: bench_search_cycles=33577 bench_dwell_cycles=33717 synth_cells=28299 die_area_um2=6.4689e+06 core_area_um2=6.4081e+06 cell_area_um2=7.0274e+05 wire_length_um=3.6107e+06 power_mw=255.97 period_ns=5.555 setup_slack_ns=1.1259 hold_slack_ns=0.088536 timed_endpoints=26920 exceptions=13 excepted_endpoints=628 max_delays_ns=27.108
    SIGNOFF FAIL firenzo_sfs_ring (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Not run or open
---------------

* Metastability is not simulated, and the order check's margin is a property
  of the layout that no constraint holds.
* The unit bench places the load at six phases 3.7 ns apart and the fall in
  1 ns steps, so a mix window narrower than that could pass between steps.
* Case E runs with ``rst_n`` high, so it does not exercise the copy's
  asynchronous reset.
* No whole ``make signoff`` ran in a clean clone for release 1.6.
