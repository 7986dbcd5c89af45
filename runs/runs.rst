Runs
====

Each row is one run that decided something. Setup is at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5% OCV and the setup
uncertainty of each clock. The commit is the one the run started from, and
"+ tree" means that the run also had uncommitted changes to the flow. Placed
runs have ideal clocks and estimated wires, and their hold is given only as
read. Routed runs have propagated clocks and extracted wires, their hold is at
the fast corner (1.32 V, -40 C), and DRC is the router's own checker.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - search-east-pins
     - 726fa25 + tree
     - placement
     - fast +1.073, half +1.669, quarter +1.784
     - 0
     - -0.489 (half)
     - 4 edges, none real
     - not run
     - 348,000
   * - top-partition-views-1
     - 726fa25 + tree
     - placement
     - fast -1.072, ring -4.335
     - -2,226
     - -0.546 (half)
     - not run
     - not run
     - 607,938
   * - top-partition-views-2
     - 726fa25 + tree
     - placement
     - ring -0.216
     - -0.216
     - -0.475 (half)
     - not run
     - not run
     - not kept
   * - top-partition-views-3
     - 726fa25 + tree
     - placement
     - fast +0.609, half +1.078, quarter +0.940, ring +13.64
     - 0
     - -0.617 (half)
     - 875 edges, none real
     - not run
     - 600,657
   * - search-route-1
     - 38142f4 + tree
     - routed
     - fast +0.913, half +1.544, quarter +1.376
     - 0
     - +0.119 (quarter)
     - 0
     - 0
     - 361,790
   * - search-route-2
     - 38142f4 + tree
     - routed, GDS
     - fast +0.963, half +1.659, quarter +1.779
     - 0
     - +0.111 (quarter)
     - 0
     - 0
     - 362,570
   * - search-signoff
     - 72d04a2
     - routed, GDS, whole sign-off
     - +0.680 (sign-off, all clocks)
     - 0
     - +0.018 (shift, fast)
     - 0
     - 0
     - 362,570
   * - top-route-1
     - 72d04a2 + tree
     - clock trees
     - fast +0.299, half +1.423, quarter +1.320
     - 0
     - -0.688 (quarter)
     - not run
     - not run
     - 612,854
   * - top-route-2
     - 72d04a2 + tree
     - routed, GDS
     - fast +0.400, half +0.707, quarter +0.738, ring +11.68
     - 0
     - +0.101 (half)
     - 1,290 edges, none real
     - 0
     - 611,848
   * - top-signoff
     - 5132c4f
     - routed, GDS, whole sign-off
     - met at slow (func)
     - 0
     - -0.930 (shift, slow)
     - 0
     - not read
     - 611,848

   * - top-shift
     - b96a20a
     - routed, GDS, timing sign-off
     - +0.332 (sign-off, all clocks)
     - 0
     - +0.038 (shift, fast)
     - 1,962 edges, none real
     - 0
     - 644,087

   * - search-signoff-3
     - 473d0a1
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +0.680 (sign-off, all clocks)
     - 0
     - +0.018 (shift, fast)
     - 0
     - 0
     - 362,570
   * - top-signoff-2
     - 9016ef8
     - routed, GDS, whole sign-off, SIGNOFF OPEN (mutants)
     - +0.332 (sign-off, all clocks)
     - 0
     - +0.038 (shift, fast)
     - 1,962 edges, none real
     - 0 (sign-off DRC)
     - 644,087

   * - search-signoff-4
     - 7b46c3d
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +0.680 (sign-off, all clocks)
     - 0
     - +0.018 (shift, fast)
     - 0
     - 0
     - 362,570

   * - refloorplan-search
     - a89f399 to 799cf2b
     - partition at 51.75% (1,404.48 um wide), routed, layout checks of sign-off
     - +0.841 at global route, +0.739 routed (flow)
     - 0
     - +0.017 (sign-off, shift, fast)
     - 494 edges, none real
     - 0
     - 363,903
   * - refloorplan-top
     - bf98476 to fc10068
     - top with 39.84 um channels, routed, layout checks of sign-off
     - +0.400 at global route (flow); +0.904 (sign-off)
     - 0
     - +0.047 (sign-off, shift, fast)
     - 2,781 edges, none real
     - 0
     - 644,858
   * - release-1.0
     - fc10068
     - clean checkout, make signoff: partition SIGNOFF PASS, top SIGNOFF OPEN (mutants)
     - +0.663 partition, +0.904 top, +0.739 flat
     - 0
     - +0.017 partition, +0.047 top, +0.031 flat (shift, fast)
     - none real
     - 0 (sign-off DRC)
     - 363,903 and 644,858
   * - mutants-third
     - edd53ca
     - partition and top whole sign-off in the work tree, top with --record: partition SIGNOFF PASS, top SIGNOFF OPEN (mutants 25 of 30, control 17 of 20)
     - +0.663 partition, +0.904 top
     - 0
     - +0.017 partition, +0.047 top (shift, fast)
     - none real
     - 0 (sign-off DRC)
     - 363,903 and 644,858
   * - eco-round-11
     - 3ab7689
     - overrun ECO on the released routed top, routed, GDS, whole sign-off of firenzo_sfs-eco with --record: SIGNOFF OPEN (mutants 25 of 30)
     - +0.824 top (output budget of scan_out[3]); fast +0.394, half +0.793, quarter +1.136 in the final step
     - 0
     - +0.049 top (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 649,963 top (644,858 released)
   * - release-eco
     - 5caffb6
     - clean clone, make signoff with --record: partition SIGNOFF PASS, top and ECO SIGNOFF OPEN (mutants), every check passed
     - +0.663 partition, +0.904 top, +0.824 ECO, +0.739 flat
     - 0
     - +0.017 partition, +0.047 top, +0.049 ECO, +0.031 flat (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,903, 644,858 and 649,963
   * - eco-engine-wait
     - 908bea7 + tree
     - ECO bench with the new engine_wait run: FAIL on the first ECO (beam-queue assertion, two wrong beams), PASS with the E1 fix (17 of 17)
     - --
     - --
     - --
     - --
     - --
     - --
   * - eco-round-12
     - a51652d
     - overrun ECO with the E1 fix on the released routed top, routed, GDS; sign-off's frozen, equivalence, electrical, parasitics, slack and clocks passed
     - +0.758 top (output budget of scan_out[3]); fast +0.404, half +0.793, quarter +1.105 in the final step
     - 0
     - +0.052 top
     - none
     - 0
     - 688,922 top
   * - release-1.1
     - dbffd70
     - clean clone, make signoff with --record: partition SIGNOFF PASS, top and ECO SIGNOFF OPEN (mutants), every check passed
     - +0.663 partition, +0.904 top, +0.758 ECO, +0.739 flat
     - 0
     - +0.017 partition, +0.047 top, +0.052 ECO, +0.026 flat ECO (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,903, 644,858 and 688,922
   * - grade-200-synthesis
     - 3215186 + tree
     - 200 MHz grade, partition synthesis at 5.0 ns with the flow constraints, then with the func constraints
     - estimate -0.13 (test_mode into a reset synchronizer), then +0.02
     - --
     - --
     - --
     - --
     - 747,432.5, then 744,549.8 synthesized with the memories (release 1.1 745,584.6)
   * - grade-200-partition
     - 51beff9
     - 200 MHz grade, partition placed, shift hold stage, routed, GDS; whole sign-off SIGNOFF PASS
     - fast +0.534, half +1.467, quarter +1.898 in the flow; +0.305 sign-off
     - 0
     - +0.017 (shift, fast)
     - none
     - 0
     - 362,711 (51.75%)
   * - grade-200-top-shift
     - 8a334fb + tree
     - 200 MHz grade, top routed; flat shift hold with margin 0.05, 0.12 and 0.2 ns, then margin 0.05 ns with a 0.12 ns input lead
     - +0.351 to +0.367 in the flow
     - 0
     - -0.023, +0.007, +0.085, then +0.043 flat (shift, fast)
     - none
     - 0
     - 698,170, 686,582, 713,384, then 700,161
   * - grade-200-partition-pins
     - 51481f1 + tree
     - 200 MHz grade, partition with release 1.1's pins, routed; sign-off slack only
     - fast +0.191 in the flow, -0.070 sign-off (u_replay.elem_i[5])
     - -0.070
     - +0.011
     - none
     - 0
     - 364,419 (52.0%); not kept
   * - grade-200-top
     - 048daff
     - 200 MHz grade, top with release 1.1's pins, routed, GDS; design checks, scan shift and whole sign-off
     - fast +0.690, half +1.193, quarter +1.546 in the flow; +0.546 flat; +0.516 sign-off
     - 0
     - +0.093 flat, +0.033 sign-off (shift, fast)
     - none
     - 0
     - 701,884
   * - release-1.2
     - 5ac8073
     - clean clone, make signoff with --record: both partitions SIGNOFF PASS, the three tops SIGNOFF OPEN (mutants), every check passed
     - +0.663 and +0.305 partitions, +0.904 top, +0.758 ECO, +0.516 grade top
     - 0
     - +0.017 partitions, +0.047 top, +0.052 ECO, +0.033 grade top (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,903, 644,858, 688,922, 362,711 and 701,884
   * - base-partition-spares
     - 1834e57 + tree
     - base partition from global placement to GDS, six tries: no spares, 8 and 6 groups, setup repair at global routing only where it fails, area recovery after routing
     - fast +0.893, +0.779, +0.826, +0.786, +0.282, then +0.418 in the flow
     - 0
     - +0.11 to +0.15 (func, fast, flow)
     - none
     - 0
     - 362,318, 364,970, 365,892, 364,422, 365,300, then 363,036 (51.70% to 52.21%); six groups kept
   * - base-partition
     - 5e75af7
     - base partition with six spare groups and decap cells, routed, GDS; whole sign-off with --record SIGNOFF PASS, spare check, design checks
     - fast +0.399, half +0.903, quarter +1.747 sign-off
     - 0
     - +0.029 (shift, fast), +0.115 (func, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036 (51.80%), 1,459 of it spares
   * - mutants-retry
     - 5ac8073 layouts
     - mutant bar of the ECO's top again, with sign-off 1.6d
     - --
     - --
     - --
     - --
     - --
     - 25 of 30 caught, the same five survivors undecided
   * - base-top
     - eea43c6
     - base top with 36 spare groups and decap cells, routed, GDS; whole sign-off with --record in release run 1.3 SIGNOFF OPEN (mutants), spare check, design checks, scan shift
     - fast +2.991, half +1.603, quarter +2.612 sign-off; +1.223 worst (sample inputs); +0.418 flat
     - 0
     - +0.062 (shift, fast), +0.123 (func, fast); +0.067 flat
     - none
     - 0 (sign-off DRC)
     - 701,697, 8,752 of it spares
   * - release-1.3
     - eea43c6
     - clean clone, make signoff with --record: the three partitions SIGNOFF PASS, the four tops SIGNOFF OPEN (mutants), every check passed
     - +0.399, +0.663 and +0.305 partitions, +1.223 base top, +0.904 top, +0.758 ECO, +0.516 grade top
     - 0
     - +0.029, +0.017 and +0.017 partitions, +0.062 base top, +0.047 top, +0.052 ECO, +0.033 grade top (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036, 363,903, 362,711, 701,697, 644,858, 688,922 and 701,884
   * - threshold-eco
     - c5e317a + tree
     - threshold ECO on the base top's routed database: 23 spares wired, 51 nets rerouted (two neighbours), 22 s to GDS; sign-off by groups (logic, timing, layout, decks), bench, coverage and mutants; own checks
     - fast +2.991, half +1.603, quarter +2.612 sign-off; +1.223 worst (memory pins); +0.418 flat
     - 0
     - +0.059 (shift, fast), +0.123 (func, fast); +0.067 flat
     - none
     - 0 (sign-off DRC)
     - 701,697, cells unchanged (23 of 540 spares used)
   * - release-1.4
     - c5e317a
     - clean clone, make signoff with --record: every layout byte for byte as before; sfs_search_base, sfs_search and sfs_search_200 SIGNOFF PASS, firenzo_sfs_base, firenzo_sfs_threshold, firenzo_sfs and the ECO firenzo_sfs_200 SIGNOFF OPEN (mutants); every design check passed, the threshold ECO's included
     - +0.399, +0.663 and +0.305 partitions, +1.223 base top and threshold ECO, +0.904 top, +0.758 ECO, +0.516 grade top
     - 0
     - +0.029, +0.017 and +0.017 partitions, +0.062 base top, +0.059 threshold ECO, +0.047 top, +0.052 ECO, +0.033 grade top (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036, 701,697 (base and threshold ECO), 363,903, 644,858, 688,922, 362,711 and 701,884
   * - base-partition-signoff
     - a2d0c9f
     - whole sign-off of sfs_search_base in the work tree, its layout rebuilt from committed files on a new machine: SIGNOFF PASS, 30 passed
     - +0.399
     - 0
     - +0.029 (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036
   * - ring-layout-1
     - 9636001
     - release 1.5's top from the first form of the mend (copy reset from a clk_quarter synchronizer of ring_rst_n), synthesis to GDS in 3.3 min; design checks
     - fast +1.134, half +1.555, quarter +1.745 (flow); +0.418 flat
     - 0
     - +0.120 (flow, fast); +0.072 flat (func, fast)
     - none
     - 0
     - not recorded
   * - ring-layout-2
     - d2ae583
     - the second form (clear through u_clear_sync), 3.6 min; design checks fail flat shift hold on clk_quarter_out
     - fast +0.680, half +1.380, quarter +1.713 (flow); +0.418 flat
     - 0
     - -0.038 flat (shift, slow), -0.017 flat (shift, fast)
     - none
     - 0
     - 721,710
   * - ring-signoff-1
     - 9636001 + tree
     - whole sign-off of ring-layout-2: SIGNOFF PASS, 30 passed, mutants 86.7% and 85.0% (the pending row unused)
     - +0.415 (divider to clk_half gate)
     - 0
     - +0.070 (shift, fast, clk_quarter_out)
     - none
     - 0 (sign-off DRC)
     - 721,710
   * - ring-forward
     - 0ab21bf
     - the forwarded clock's delay cell swapped in place on the routed top (27 s with the final stage and GDS); design checks all pass
     - +0.418 flat
     - 0
     - +0.020 flat (shift, fast), +0.091 flat (func, fast)
     - none
     - 0
     - 721,710
   * - ring-signoff-2
     - 0ab21bf
     - whole sign-off of ring-forward: SIGNOFF PASS, 30 passed
     - +0.415
     - 0
     - +0.076 (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 721,710
   * - ring-signoff-3
     - 163b774
     - whole sign-off of the same layout with the new shared and overlap cases: mutants 26 of 30 and 19 of 20, then the machine was shut down; verdict lost (its lock check could not pass, tb/premise_rules.sv having changed)
     - not read
     - not read
     - not read
     - none
     - not read
     - 721,710
   * - rebuild
     - 477b671
     - every layout built again from committed files on a new machine (the partition in about one minute, release 1.5's top in five); design checks give the first machine's figures
     - +0.418 flat
     - 0
     - +0.020 flat (shift, fast), +0.091 flat (func, fast)
     - none
     - 0
     - 363,036, 721,710
   * - base-partition-signoff-2
     - 025aadb
     - whole sign-off of sfs_search_base on the rebuilt layout, after a first run on it failed lock alone on tb/premise_rules.sv: SIGNOFF PASS, 29 passed
     - +0.399
     - 0
     - +0.029 (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036
   * - ring-signoff-4
     - 025aadb
     - whole sign-off of the rebuilt layout (the same as ring-forward): SIGNOFF PASS, 30 passed, mutants 86.7% (26 of 30) and 95.0% (19 of 20), coverage 99.86% and 99.20%
     - +0.415 (divider to clk_half gate)
     - 0
     - +0.076 (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 721,710
   * - release-signoff
     - 81f2e91
     - signoff run --release on sfs_search_base and firenzo_sfs_ring, record compared: SIGNOFF PASS, 30 and 31 passed (DRC without the kit's extra rules at both levels)
     - +0.399 partition, +0.415 top
     - 0
     - +0.029 partition, +0.076 top (shift, fast)
     - none
     - 0 (sign-off DRC)
     - 363,036, 721,710
   * - ring-reset-signoff-2
     - 65a6a6b
     - whole sign-off of release 1.6's top (``firenzo_sfs_ring``) without --record: SIGNOFF FAIL on the record comparison alone, 30 passed (figures moved from release 1.5's row)
     - +1.126 top
     - 0
     - +0.089 top (func and shift, fast)
     - none
     - 0 (sign-off DRC, the kit's extra rules included)
     - 702,735
   * - ring-reset-release
     - 5bbf505
     - signoff run --release on firenzo_sfs_ring after the record was renewed (--record --only at 65a6a6b): SIGNOFF PASS, 31 passed, record compared (DRC without the kit's extra rules)
     - +1.126 top
     - 0
     - +0.089 top (func and shift, fast)
     - none
     - 0 (sign-off DRC)
     - 702,735

Area is the standard-cell area without the macros and fill. Each run has a
record beside this page: ``search_east_pins.rst``, ``top_partition_views.rst``
(the three top runs), ``ci_clean_checkout.rst``, ``search_route.rst`` (the
two routed runs of the partition), ``search_signoff.rst`` (its four whole
sign-off runs), ``top_route.rst`` (the top from placement to GDS),
``top_signoff.rst`` (the top's two whole sign-off runs), ``top_shift.rst``
(the shift-mode and port fixes), ``density_antenna.rst`` (the kit's density and
strict antenna decks), ``design_checks.rst`` (the design checks on the
layouts of the earlier whole runs), ``refloorplan.rst`` (the outlines at 52%
and 40 um channels), ``release.rst`` (release run 1.0), ``mutants_third.rst``
(the top's mutant bar, third attempt), ``eco.rst`` (the overrun ECO's
rounds and sign-off), ``release_eco.rst`` (the release run with the ECO),
``eco_engine_wait.rst`` (the ECO bench runs for review cases E1, E3 and E7),
``release_1_1.rst`` (release run 1.1), ``grade_200.rst`` (the 200 MHz grade's
runs), ``release_1_2.rst`` (release run 1.2), ``base.rst`` (the ECO-ready
base's runs and the mutant retry), ``release_1_3.rst`` (release run 1.3),
``threshold_eco.rst`` (the threshold ECO's stage, checks and tries),
``release_1_4.rst`` (release run 1.4), ``ring_copy.rst`` (release 1.5's
faults, mend, layout and sign-off) and ``ring_reset.rst`` (release 1.6's).
