Top shift and port fixes
========================

The top's first whole sign-off (``top_signoff.rst``) left three kinds of miss:
hold in shift mode, port buffers and unlisted crossings. These runs mended them
from the placement step on, at commits 8d36143 to b96a20a, and each was judged
by ``signoff run signoff/firenzo_sfs.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,crossings``.

Cause
-----

In shift mode ``clk_scan`` reaches the ring's flops through the ring mux and
a short tree, and every other flop through the trunk, the gate trios and the
long clk_quarter tree. At the slow corner the ring flops clocked at 1.20 ns and
the clk_quarter flops that take the ring's settings at 2.32 ns. Those paths are
crossings in the functional mode and ordinary hold paths in shift::

    fail hold/shift/slow_1p08V_125C: -0.93047 ns, u_ring.publish_toggle$_DFFE_PP0P_/Q to
         u_ring.u_toggle_sync.stage1$_DFF_PP0_/D; 293 of 12030 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.086573 ns, rst_n to u_reset_quarter.chain[0]$_DFF_PN0_/RESET_B
    fail output_hold/shift/slow_1p08V_125C: -0.14091 ns, u_ring.ring_out_data$_DFF_PP0_/Q to ring_out_data

The timer checks the flop's ``D`` pin in shift although ``scan_en`` selects
``SCD``, because the kit's Liberty puts no condition on that check.

Fixes
-----

* A stage between the trees and global routing (``flow/top/shift_balance.tcl``,
  ``make top-shift``) reads the constraints of mode shift, measures the ring
  flops against the ring module's clk_quarter flops, and puts delay cells on
  the ring mux's ``clk_scan`` input until the ring clocks 0.1 ns after them.
  In func ``test_mode`` holds that input off, so the functional clocks do not
  move. The stage then repairs hold in shift.
* Shift mode holds ``rst_n`` and ``ring_rst_n`` released by case analysis, as
  the tester does while the chains shift.
* Every switching top port gets a buffer at placement.
* The crossings get entries: the ring's toggle synchronizer, the qualified
  settings copy, ``ring_rst_n``'s synchronizer, and ``rst_n`` into the
  partitions' own synchronizers (listed as ``other``, since the partition's run
  checks those chains).

The port buffers moved the placement, and the half-rate enable to the trio
beside ``u_search3`` came out as a chain of three ``buf_1`` cells with slews up
to 1.5 ns. The flow read +0.274 ns on that path, sign-off -0.083 ns, since
sign-off's slow corner adds 12% to the extracted capacitance. Repair now keeps
every net under 0.6 ns of slew (``flow_max_slew``), which mended it.

Shift balance, from the stage's log::

    shift: before, slow corner, ring 1.137 ns, capture 2.279 ns
    shift: before, fast corner, ring 0.555 ns, capture 1.106 ns
    shift: after 3 cells, slow corner, ring 2.376 ns, capture 2.271 ns
    shift: after 3 cells, fast corner, ring 1.090 ns, capture 1.103 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - measure
     - top-signoff (5132c4f)
     - port buffers only
     - b96a20a
   * - setup, func, slow (ns)
     - met
     - -0.083 (trio 3 enable)
     - +0.332
   * - hold, shift (ns)
     - -0.930 slow, -0.443 fast
     - met
     - +0.284 slow, +0.051 fast
   * - output hold, shift, fast (ns)
     - -0.144
     - met
     - +0.038 (clk_quarter_out)
   * - crossings
     - 295 unlisted
     - pass
     - pass
   * - ports without a buffer
     - 76
     - 0
     - 0
   * - cell area (um2)
     - 611,848
     - not kept
     - 644,087

The shift-mode margins at the fast corner are thin (+38 ps on the forwarded
clock's port, +51 ps on the settings copy). Not run here: bench, gate level,
equivalence, DRC and LVS, which the next whole run covers.
