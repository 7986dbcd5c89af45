Release run 1.3
===============

A clean clone of commit eea43c6 in a folder beside the work tree, with its
own empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` once, from 18:14:08 UTC: synthesis and layout of release
1.1's partition, top and overrun ECO, of both levels of the 200 MHz grade and
of both levels of the ECO-ready base, the whole sign-off of the seven levels
(12 cores each, one after the other, the base first), then every design
check.

Builds
------

Every layout was built from committed files by 18:25:32, eleven minutes in. Release 1.1's
partition, top and ECO ``final.def`` are byte for byte release run 1.1's, and
the grade's are byte for byte release run 1.2's. Their GDS files equal those
runs' with the time stamps left out (``scripts/compare_gds.py``)::

    compare_gds: .../sfs_search/final.gds and .../sfs_search/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs/final.gds and .../firenzo_sfs/final.gds are equal without time stamps
    compare_gds: .../eco/layout/final.gds and .../eco/layout/final.gds are equal without time stamps
    compare_gds: .../sfs_search_200/final.gds and .../sfs_search_200/final.gds are equal without time stamps
    compare_gds: .../firenzo_sfs_200/final.gds and .../firenzo_sfs_200/final.gds are equal without time stamps

The base's ``final.def`` and ``final.gds`` of both levels are byte for byte
the work tree's, GDS included, since the base writes no time stamps.

Verdicts
--------

By 19:20 the run had judged the base and release 1.1's partition::

    SIGNOFF PASS sfs_search_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN firenzo_sfs_base (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sfs_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base top's DRC took 1,980 s and found no marker. Its mutant bar is open
under its ``tool:`` row, 25 of 30 caught with release 1.1's five survivors
(4, 10, 14, 28, 30). The remaining levels and the design checks were still
running then.
