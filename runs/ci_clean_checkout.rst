ci-clean-checkout
=================

``make ci`` was run in a fresh clone of 726fa25 with the flow changes of this
round laid over it and no build folder, with four threads a tool run. Every
part runs even when an earlier one fails, and ``make ci`` prints each part's
time and fails at the end if any part failed.

============= ============================================================= ========= ========
part          what it runs                                                  result    time (s)
============= ============================================================= ========= ========
ci-flow       platform copy, partition synthesis, floorplan, scan swap,     passed    28
              grid, global placement with its guards, equivalence of that
              netlist, repair and detailed placement, floorplan check and
              its fault test
ci-top        partition views (three corners), top synthesis, floorplan,    passed    33
              grid and placement
ci-early      ``signoff run --early`` on both placed DEFs                   failed    1
ci-bench      ``signoff run --only lock,design,bench,mutants`` on both      failed    0
              levels
============= ============================================================= ========= ========

The last two parts fail because ``signoff/sfs_search.toml`` and
``signoff/firenzo_sfs.toml`` do not exist yet, and signoff stops with an
error that make passes on::

    make[1]: *** [Makefile:120: search-early] Error 2
    ci: ci-early FAILED in 1 s

With configurations written for the trial the early runs took 11 s on the
partition and 34 s on the top, both PARTIAL. The bench and mutant runs have not
been timed, since neither level has its configuration. The flow parts take
about one minute together, so the 20 minute aim leaves the bench and mutants
about 18 minutes.

Both levels to GDS in CI
------------------------

``.ci/run`` now takes both levels to GDS and runs the scan shift and the design
checks on them. Its first clean-checkout run, with only ``PATH`` and an empty
``HOME`` in the environment, stopped at the platform copy, since
``FLOW_HOME`` was unset. ``.ci/run`` now sets ``PDK_ROOT`` and ``FLOW_HOME``
where the machine does not.

The second run failed the design checks (flat setup -2.822 ns) on a top whose
flow read clk_fast at -23.8 ns. make had chosen the partition's views from
its placed database, because the routed one did not exist when make started,
so the top's tree was balanced to views without the partition's clock tree.
The views now always come from the routed partition.

The third run, at commit 99a8332, passed in 13 minutes 38 seconds::

    ci: ci-model passed in 4 s
    ci: reset-x passed in 0 s
    ci: ci-flow passed in 20 s
    ci: ci-top passed in 88 s
    ci: ci-layout passed in 270 s
    ci: ci-early passed in 64 s
    ci: ci-bench passed in 372 s

Its routed layouts gave the same flow reports and design-check figures as
the build tree that the whole sign-off runs read.

Release layouts in CI
---------------------

``env -i PATH=$PATH HOME= bash .ci/run`` in a fresh clone of fc10068, the
release commit, passed every part in 13 minutes. ``ci-top`` now also runs the
top floorplan check and its 40.84 um channel fault, and ``ci-bench`` the
memory rules over every bench run with their idle-bank fault::

    ci: ci-model passed in 4 s
    ci: reset-x passed in 2 s
    ci: ci-flow passed in 24 s
    ci: ci-top passed in 82 s
    ci: ci-layout passed in 228 s
    ci: ci-early passed in 36 s
    ci: ci-bench passed in 403 s

The ECO's bench in CI
---------------------

``ci-bench`` now runs the partition's, the top's and the overrun ECO's
function checks side by side (``make -j 3``), then the memory rules. In a
fresh clone of a4d77be, with the ECO stage running on the same machine, every
part passed in 19 minutes::

    ci: ci-model passed in 5 s
    ci: reset-x passed in 2 s
    ci: ci-flow passed in 27 s
    ci: ci-top passed in 96 s
    ci: ci-layout passed in 238 s
    ci: ci-early passed in 47 s
    ci: ci-bench passed in 729 s

The three mutant checks dominate ``ci-bench``. A clone of 28f7387 on the
same loaded machine took 19.5 minutes.

After the ECO's checks and hand-off
-----------------------------------

``make ci`` with an empty ``HOME`` (``env -i PATH=$PATH HOME= bash
.ci/run``) in a fresh clone of a40daab, which changed the scan shift, the
design checks and the hand-off so that they also run on the ECO layout, passed
in 22 minutes 45 seconds. The machine was running the ECO's whole sign-off and
the start of a release run at the same time::

    ci: ci-model passed in 4 s
    ci: reset-x passed in 2 s
    ci: ci-flow passed in 30 s
    ci: ci-top passed in 109 s
    ci: ci-layout passed in 305 s
    ci: ci-early passed in 68 s
    ci: ci-bench passed in 846 s

The ECO's layout stage is not in CI. CI already took 19 to 23 minutes on a
busy machine, against an aim of 20, and the stage with its checks would add
about four minutes (in the release run of 5caffb6 the ECO's
sources, synthesis and layout took 2 minutes 14 seconds on 4 threads, and
``make eco-checks`` took 99 seconds on 2 in the work tree). Its bench,
coverage and mutants are in CI through ``make eco-bench``.

With the E1 fix and the premise checks
--------------------------------------

``env -i PATH=$PATH HOME= bash .ci/run`` in a fresh clone of 0832504, with
the machine otherwise idle, passed in 19 minutes 10 seconds. ``ci-bench`` now
also runs the ECO's two new bench runs (``engine_wait`` and
``entry_rule_break``), the premise checks inside ``make bench-rules`` with
their five fault copies, and the loop unit bench with its reversed copy::

    ci: ci-model passed in 4 s
    ci: reset-x passed in 1 s
    ci: ci-flow passed in 23 s
    ci: ci-top passed in 82 s
    ci: ci-layout passed in 259 s
    ci: ci-early passed in 44 s
    ci: ci-bench passed in 736 s

The ECO's layout stage stays out of CI, for the reason above; in release run
1.1 the ECO's sources, synthesis and layout took about 3 minutes on 8 threads.

The same command in a fresh clone of f3925a1, which adds the loop unit
bench's deeper-queue cases and its second fault copy, passed in 16 minutes
59 seconds on the idle machine (``ci-bench`` 693 s, ``ci-layout`` 195 s).

With the 200 MHz grade
----------------------

``ci-bench`` now also runs ``make ci-grade`` beside the three bench runs: the
grade's lock, design and bench checks at 5.0 ns on both levels, the grade's
partition through routing to its views with ``signoff run --early`` on its
placed layout, and the grade's top to placement with its own early run.
``env -i PATH=$PATH HOME= bash .ci/run`` in a fresh clone of 5ac8073 passed
in 17 minutes 29 seconds with the machine otherwise idle::

    ci: ci-model passed in 3 s
    ci: reset-x passed in 1 s
    ci: ci-flow passed in 20 s
    ci: ci-top passed in 65 s
    ci: ci-layout passed in 201 s
    ci: ci-early passed in 42 s
    ci: ci-bench passed in 717 s

The grade's work fits inside the bench runs, whose mutant analysis of the
top sets the part's length. A first trial of the same commit, with a
sign-off DRC of the grade's top running beside it on the same machine, took
21 minutes 11 seconds (``ci-bench`` 826 s, ``ci-layout`` 262 s), so on a
loaded machine CI goes past its 20 minute aim. The grade's routing of the top
is not in CI.

The ECO-ready base in CI
------------------------

``ci-bench`` also runs ``make ci-base`` beside the benches and the grade: the
base partition's flow with its spare groups through placement and
``signoff run --early`` on it, then through routing to its views, and the
base top to placement with its own early run. ``env -i PATH=$PATH HOME= bash
.ci/run`` in a fresh clone of d756a4e passed in 17 minutes 53 seconds with the
machine otherwise idle::

    ci: ci-model passed in 4 s
    ci: reset-x passed in 0 s
    ci: ci-flow passed in 20 s
    ci: ci-top passed in 67 s
    ci: ci-layout passed in 205 s
    ci: ci-early passed in 38 s
    ci: ci-bench passed in 739 s

The base's work fits inside the bench runs, as the grade's does, and added
22 s to ``ci-bench``. Nothing left CI. The routing of the base's top, its
spare check and the base's design checks are not in CI; ``make signoff`` runs
them.

The threshold ECO in CI
-----------------------

``ci-bench`` also runs ``make threshold-bench`` (lock, design, bench, coverage
and mutants on the threshold ECO's patched RTL) beside the other bench runs,
and ``make threshold-loop-bench`` after the overrun ECO's unit bench: the
loop's unit bench on the patched RTL, then on the base's RTL, which must fail
the worked case. ``env -i PATH=$PATH HOME= bash .ci/run`` in a fresh clone of
8f6369e passed in 19 minutes 3 seconds with the machine otherwise idle::

    ci: ci-model passed in 3 s
    ci: reset-x passed in 1 s
    ci: ci-flow passed in 22 s
    ci: ci-top passed in 68 s
    ci: ci-layout passed in 197 s
    ci: ci-early passed in 34 s
    ci: ci-bench passed in 817 s

The ECO's bench added 78 s to ``ci-bench``, which leaves about a minute under
the 20-minute aim. The ECO's layout stage, its design checks, spare check,
mask list and hand-off are not in CI; ``make signoff`` runs them.

Release 1.5 in CI
-----------------

``ci-bench`` runs ``make ring-bench`` (lock, design, bench, coverage and
mutants on release 1.5's patched RTL) in place of the threshold ECO's bench,
and after the loop unit benches ``make ring-unit-bench`` (the ring unit's
bench on the mended RTL, then on release 1.4's, which must fail cases A and
C) and ``make ring-bench-released`` (reset_ring with release 1.5's cases on
release 1.4's RTL, which must fail dwells 33 and 34). ``bench-rules`` now
compiles the pick premise too. ``env -i PATH=$PATH HOME= bash .ci/run`` in a
fresh clone of b1fcd15, on a new machine and with nothing else running,
passed in 29 minutes 19 seconds::

    ci: ci-model passed in 5 s
    ci: reset-x passed in 2 s
    ci: ci-flow passed in 35 s
    ci: ci-top passed in 129 s
    ci: ci-layout passed in 383 s
    ci: ci-early passed in 73 s
    ci: ci-bench passed in 1131 s

That is over the 20-minute aim. The benches with mutants (released top,
overrun ECO, release 1.5 and the partition) run side by side for about 17
minutes of ``ci-bench``, and the layout stages took about twice their time on
the earlier machine. Release 1.5's layout, design checks, scan shift, reset
check and hand-off are not in CI; ``make signoff`` runs them. The threshold
ECO's stage and checks are in neither any more.

Release 1.6 in CI
-----------------

``ci-bench`` runs ``make ring-bench`` on release 1.6's patched RTL, and
``make ring-unit-bench`` now runs the ring unit's bench three times: on the
mended RTL, on release 1.5's, which must fail case E with a mixed copy, and
on release 1.4's, which must fail cases A and C. The flat checks' SPEF fault
takes its awk from ``scripts/slow_net.awk``. ``env -i PATH=$PATH HOME= bash
.ci/run`` in a fresh clone of commit cd931d4 passed in 33 minutes 13
seconds::

    ci: ci-model passed in 8 s
    ci: reset-x passed in 3 s
    ci: ci-flow passed in 58 s
    ci: ci-top passed in 222 s
    ci: ci-layout passed in 520 s
    ci: ci-early passed in 88 s
    ci: ci-bench passed in 1093 s

The machine was not idle. The top's sign-off DRC (one KLayout process) and
short timing runs of the order check ran beside ``ci-top`` and
``ci-layout``, which took 1.7 and 1.4 times their time in the rehearsal of
release 1.5, while ``ci-bench`` ran alone and took 1,093 s against 1,131 s.
A second rehearsal, in a fresh clone of commit f0e3f24 with nothing else
running, passed in 29 minutes 15 seconds::

    ci: ci-model passed in 5 s
    ci: reset-x passed in 2 s
    ci: ci-flow passed in 40 s
    ci: ci-top passed in 132 s
    ci: ci-layout passed in 399 s
    ci: ci-early passed in 73 s
    ci: ci-bench passed in 1103 s

That is over the 20-minute aim, as release 1.5's was. A third, in a fresh
clone of commit 21b896c (documents changed since f0e3f24) with nothing else
running, passed in 28 minutes 2 seconds::

    ci: ci-model passed in 5 s
    ci: reset-x passed in 1 s
    ci: ci-flow passed in 34 s
    ci: ci-top passed in 131 s
    ci: ci-layout passed in 385 s
    ci: ci-early passed in 65 s
    ci: ci-bench passed in 1060 s

Later commits change records and documents only. Release 1.6's layout, design checks,
scan shift, reset check and hand-off are not in CI; ``make signoff`` runs
them.
