Top mutant bar, third attempt
=============================

The top's whole sign-off (release run 1.0) ended SIGNOFF OPEN on one item:
25 of 30 mutants caught, 26 needed. This attempt starts from what sign-off's
own analysis did with each survivor. The layouts did not change.

Runs
----

=================== ================================================================== =========================
run                 what                                                               result
=================== ================================================================== =========================
release-1.0         whole sign-off of the top at fc10068 (runs/release.rst)            25 of 30, 5 survivors
mutants-patience    ``signoff run signoff/firenzo_sfs.toml --only mutants`` at 2886084 25 of 30, the same five
                    with ``patience = 8``, own ``--out``, 321 s
proof-probe         the proof command of sign-off on a one-gate change of the same     undecided after 900 s
                    proof model, by hand, with a CPU limit of 20 s and of 900 s
=================== ================================================================== =========================

What the analysis found
-----------------------

Sign-off tries a proof for each survivor before it counts it: the mutated
design against the original, from a start of zeros, with the partitions and
memories cut out. Each proof runs under a CPU limit, and its log
(``mutants/proofs/proofN.log``) holds the prover's output. A proof that
finishes writes a verdict line there; in the same run the equivalent mutant 22
and the caught mutants 17 and 104 show one each::

    proof17.log:  SATISFIABLE    Time =     0.02 sec
    proof104.log: SATISFIABLE    Time =     0.02 sec

The five survivors' logs are empty in both runs, and their command lines end
the prover at 20 s of CPU time::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof4.blif; strash; miter proof.aig; ...
      &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The same command on a one-gate change of the top's proof model (153,000 cells
before clean-up, 18,004 registers) was killed at 20 s with an empty log, and
with a limit of 900 s it ran out of time as well. So every one of the five
proofs was undecided at its time-out. None was decided with a counterexample,
and none was left untried.

==== ================================================ ============================ ==========================================
no.  mutant                                           sign-off's analysis          what the claim that no output shows it
                                                                                   rests on
==== ================================================ ============================ ==========================================
4    ``u_search2.u_correlator.fill`` never reset      proof undecided at 20 s CPU  reasoning that no run has checked: every
                                                                                   stream reloads ``fill`` with its first
                                                                                   valid product before it is read
10   ``u_search0.u_diff_product.previous_i[3]``       proof undecided at 20 s CPU  reasoning: the hold needs a stalled
     stuck at 0 in its hold                                                        stream, and the replay cannot stall
                                                                                   (Datapath, Replay stream)
14   ``u_search1.u_dwell_buffer.g_bank[1]`` memory    proof undecided at 20 s CPU; a simulation run, not a proof:
     enable stuck at 1 (idle dwell bank selected)     the set-aside analysis left  ``make bench-rules`` fails it (a read
                                                      it a survivor, with no log   outside a search or replay), and the
                                                      of its own                   reasoning that the bank's output
                                                                                   register is read only when replayed
28   ``u_search1.u_ctl.symbol_seen`` never reset      proof undecided at 20 s CPU  reasoning: the toggle it copies is
                                                                                   cleared by ``rst_n`` and copied on the
                                                                                   clk_quarter edges before clk_fast
                                                                                   leaves reset
30   ``u_search3.u_ctl.load_seen`` never reset        proof undecided at 20 s CPU  the same reasoning as 28
==== ================================================ ============================ ==========================================

Patience
--------

``patience = 8`` in ``signoff/firenzo_sfs.toml`` did not reach the proofs.
All 53 proof commands of the patience run carry ``--cpu=20``, as in release
run 1.0, and the run took 321 s against 942 s for the mutant check of release
run 1.0, which ran beside the other checks. The set-aside rule for the idle
dwell-bank enable (mutant 14) is the one sign-off describes, a RAM's pins
changed while idle, but its analysis writes no log that the folder keeps, so
why it stayed a survivor is not on record. The setting stays, with its reason,
because it also gives the other checks' time-outs room at this size, and the
mutant item's pending row now starts with ``tool:``.

Since no proof decided any survivor, there is no counterexample to turn into
a test or to set against the interface, and the benches gain no sequence from
this attempt.

hop_ready in every cycle
------------------------

The top bench used to fail ``hop_ready`` only when it stayed low for eight
cycles with room in every schedule. It now judges ``hop_ready`` at every
clk_quarter edge against a model of the schedules: low in reset and until the
two synchronizer stages and the 256 clear writes have passed (edge 259 after
release), and from then on high exactly when every schedule has room after the
edge's transfer. A take is not visible at the ports, so either value is
allowed only while a take of a full schedule may still be in flight, within a
window from the marker. The last line of each run gives the count, for example
60,809 edges judged in the workload run with none in a window, and 20,085 in
the reports run with 320 in a window.

Copies of the RTL on which the new check fails and the old one passed: the
first stage of the top's clk_quarter reset synchronizer stuck at 1 (every run
fails, ``hop_ready 1 at clk_quarter edge 258 after release, before the clear
ends (edge 259)``), and a room test that ignores the edge's own transfer. A
copy whose ``hop_ready`` ignores the schedules fails earlier than before.

The bound on a take's latency is not in Interface. The window's late end uses
the partition's 200 clk_fast cycles from marker to ``dwell_start`` (partition
testbench notes) and two further edges, so a take that is late by less than
the window passes.

Whole run
---------

The top's whole sign-off at edd53ca, with ``--record``, after the partition's
own whole run on its current GDS. Every other figure equals release run 1.0's
(setup +0.904 ns, hold +0.047 ns in shift at the fast corner, 256.8 mW), and
``runs/signoff.csv`` did not change.

=============================== ==================== ====================
figure                          release run 1.0      this run
=============================== ==================== ====================
mutants, all modules            25 of 30             25 of 30
mutants, control logic          16 of 20             17 of 20 (106 caught)
top's verdict                   SIGNOFF OPEN         SIGNOFF OPEN (mutants only), 48 min
partition's verdict             SIGNOFF PASS         SIGNOFF PASS
=============================== ==================== ====================

The first attempt at the whole run stopped with an LVS error, since the
work tree's partition sign-off (``build/signoff/sfs_search``) was older than
the partition's GDS: sign-off reads a hardened block as clean only from a
whole run on that GDS. The partition's whole run was made again first.

Mutant 106 of the control draw, the first stage of ``u_reset_quarter`` stuck
at 1, is now caught by the overlap run's ``hop_ready`` check. The five
survivors of the main draw stay, so the top is still not signed off and no
release 1.1 is cut.

Retry with sign-off 1.6d
------------------------

Sign-off's version 1.6d asks for every ``tool:`` row to be tried again. Run
mutants-retry: ``signoff run signoff/firenzo_sfs.toml --only
lock,design,mutants -j 6`` at 7ba205d with sign-off 1.6d, on the same RTL and
bench (460 s for the mutants check).

* The result is unchanged: 25 of 30 caught (one further mutant proved
  equivalent), the same five survivors (4, 10, 14, 28 and 30), and in the
  control draw the survivors 92, 95 and 101.
* 53 proof commands still carry ``prlimit --cpu=20`` and 14 spreading
  commands carry ``--cpu=27``. The five survivors' proofs (``proof4``,
  ``proof10``, ``proof14``, ``proof28`` and ``proof30``) ran at 20 s and left
  empty logs, as in the whole run above.

The pending row stays a ``tool:`` row.
