ECO bench runs for review cases E1, E3 and E7
=============================================

Three bench additions were made to the overrun ECO. The first is the port-level case ``engine_wait``,
which drives the record engine's worst wait (review case E1). The second is the case ``entry_rule_break``,
in which an overrun finds four dwells waiting (E3). The third is a unit testbench of ``sfs_loop`` that
checks the order of records whose dwells end in one cycle (E7). All three were run on the first ECO's RTL
and then on the RTL fix for E1. The fix is carried in ``eco/rtl.patch``, and the model follows its new
order rule.

Runs
----

================= ===================================================================== ===================
run               what                                                                  result
================= ===================================================================== ===================
bench-first-eco   ``signoff run signoff/firenzo_sfs_eco.toml -j 4 --only bench`` with    FAIL, 16 of 17
                  the first ECO's ``rtl.patch``, own ``--out``                          items
loop-first-eco    ``make eco-loop-bench``, same RTL                                     FAIL (see below)
bench-fix         the same bench run with the E1 fix                                    PASS, 17 of 17
coverage-fix      ``--only coverage`` with the E1 fix                                   PASS, 3 of 3
loop-fix          ``make eco-loop-bench`` with the E1 fix                               PASS, and the
                                                                                        reversed copy fails
================= ===================================================================== ===================

E1: the engine's wait
---------------------

In ``engine_wait``, carriers 1 to 3 end searches without SFFI replay in one cycle. Carrier 0's other
bank is cut short at the closest marker spacing meanwhile. The entries of its first four dwells are held
back to the limit of the entry rule and then sent back to back, and the later entries come with their
markers. A second phase does the same on every carrier. We kept the churning carrier's own search end
1,400 clk_fast cycles away from the others. The model can order a carrier's kind 0 record anywhere in a
window of several hundred cycles around its search's end, so a kind 1 of the same carrier inside the
block would make the case ambiguous. The bursts are placed against the loop's registration of the last
SFFI transfer, 34,421 clk_fast cycles after a gapless marker, as measured on the released partition.

With the first ECO, the three updates held the engine from the end events at cycle 38,321 until 38,513.
In that time carrier 0 pushed three beams from takes, then one cancel with its entry, and then another
cancel that found four places held::

    [213459000] %Error: sfs_loop_carrier.v:419: Assertion failed in
      firenzo_sfs_tb.dut.u_loop.gen_carrier[0].u_carrier: 'assert' failed.

The simulator goes on after an assertion. It showed the same assertion on every carrier in the second
phase, and the overwritten places came out as wrong beams::

    ERROR cycle 38546: dwell 5: got cancelled c0 beam 132, expected cancelled c0 beam 128
    ERROR cycle 140606: dwell 18: got cancelled c1 beam 164, expected cancelled c1 beam 160
    case engine_wait: 50 records taken, 9 errors

With the fix, the same case passes, and no beam queue holds more than four beams.

E3: the entry rule broken
-------------------------

Carrier 0 gets no entry for five markers, so the fifth marker's overrun finds every place taken. Its
kind 2 record comes at once with bit 51 set and beam 0. The five entries sent after it go to the two
started dwells, the two waiting overruns and the next dwell. That dwell is searched on the beam sent for
the lost overrun, which shows the schedule one entry behind. Carrier 1 keeps its own schedule throughout.
After ``rst_n`` both carriers take their own entries again. The case passes on both RTL versions.

E7: order within a cycle
------------------------

``tb/sfs_loop_tb.sv`` drives the loop's partition and schedule inputs and models its beam memory. It
checks these orders:

* four carriers ending searches in one cycle
* a kind 0 and a kind 1 of one carrier in one cycle
* a kind 1 and a kind 2 of different carriers in one cycle, both ways round
* a cancel between a search's last SFFI transfer and its update, which must come first under the fix
* twelve takes and four cancels back to back behind four updates

Every check also confirms that its events reached one entry of the event queue. The bench measures the
search's end from the first case (2 cycles after the last transfer before the fix, 36 after it) and
drives the later cases against that figure. ``make eco-loop-bench`` runs it on the patched RTL and then
on a copy with the token loop of ``sfs_loop.v`` reversed. That copy must fail the order checks. It
fails 14 of them: every record of the four one-cycle cases and the four updates of the last case.

The first ECO's RTL fails only the cancel before the update, as expected. Its search ends 2 cycles after
the last transfer, so the cancel always comes after it. On that RTL the last case filled the 16-entry
event queue. With the fix it held at most 13 entries.

Model
-----

In ``model/sfs_system.py``, a kind 0 record is now ordered and written 136 to 300 clk_fast cycles after
the partition's last SFFI transfer (``LATENCY["ready"]``, replacing ``"update"``). No case became
ambiguous. The expected records changed only in ``reset_fast``, whose records of dwells 5 and 6 were
optional and are now lost to the reset in every draw (three optional records fell to one). The new report
memory behaviour needed no model change, and ``reports`` passes with the fix. The port-level cases cannot
show the new order rule. A search's end is known to the model only within about 700 cycles, and the rule
acts over at most 69 clk_quarter cycles. Only the unit bench checks it.

Not run
-------

The mutant check and the memory-rules bench were not run, nor anything after simulation.

Deeper queues in the unit bench
-------------------------------

Two later cases hold the loop's ``record_ready`` low, which the report unit
never does, to use the storage that no legal traffic reaches. In the first,
an overrun of carrier 0 holds the engine in its record while carrier 2 raises
eight kind 1 and kind 2 events (beams 0xA1 to 0xA8); the bench sees eight
places held, the full-queue assertion stays quiet, and all nine records come
out in order with their own beams. In the second, a kind 0 record holds the
engine while each carrier raises eight kind 1 events, one a cycle; the bench
sees 32 event-queue entries and every beam queue at eight, and all 33 records
come out in order. The second round of that case takes the carriers in
reverse, because with one order throughout a copy whose event queue wraps at
16 entries passed (entry k + 16 matched entry k); with the reverse order such
a copy fails 16 records. That copy was run by hand and is not in the target.
``make eco-loop-bench`` runs a copy whose beam queues wrap at four places and
requires it to fail the eight-beam case, which it does (it also fails the
burst and full-queue cases). Records are compared on bits [63:52] only, so
bit 51 of kind 2 records is not checked here.
