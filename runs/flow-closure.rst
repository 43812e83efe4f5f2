Closure of the layout
=====================

These runs took the layout of commit e166314, which passed sign-off but failed
two of the project's own checks, toward closure with every own check passing.
The RTL did not change. Timing figures are in ps at SS with the grade's derates.

Clock trunk segment on M5
-------------------------

The routed DEF of e166314 put 4.8 um of M4 and 4.6 um of M5 on
``clknet_leaf_2_core_clk``, the net from a leaf buffer into two clock gates
(``u_softmax_gate`` and ``u_bilinear.g_group[1].u_gate``). Only 0.02 um of it
counted as off the rule, because the check took a segment with one end near a
pin as pin access. The route guide showed the cause: all 47 guide boxes of that
net, and of every other net into a clock gate (``clknet_leaf_0`` to ``_3``), lay
on M1 to M5. A global route of the same database without the Liberty put them on
M6 and M7, and with the Liberty loaded they fell back to M1 to M5 again. The
router takes the clock pin of a clock gate for a register's clock pin and routes
such a net as a leaf net, whatever layer range the net was given.

The fix gives each clock gate a buffer of its own placed beside it, so that the
nets from the tree end on buffer inputs and keep M6 and M7, and only the few
microns from the buffer into the gate lie below.

.. list-table::
   :header-rows: 1

   * - Try
     - Trunk wire off M6 and M7, beyond 1 um of a pin
     - Register arrival spread, both clocks
     - Clock pins over 70 ps slew (flow)
   * - e166314
     - 9.4 um on two nets into gates
     - 52.7
     - not measured
   * - gate buffers after the tree, fed from the nets above the old tree cells
     - none
     - not measured
     - 9, at gate and mouth buffers 100 um from BUFx16f drivers
   * - gate buffers before the tree
     - none
     - 82.4 (limit 80)
     - 0
   * - gate buffers after the tree, feeders BUFx24
     - 2.28 um, a drop to a buffer pin on ``clknet_0__013266_``
     - 75.8 (estimates)
     - 4, at the score banks' mouth buffers
   * - the same with the ``cfg_clk`` root delayed (commit 5433df4)
     - 2.28 um, the same drop
     - 41.6 (extracted)
     - 4, at the score banks' mouth buffers

Put in before the tree, the gate buffers made the tree builder add three
levels to every branch (CTS-0017: 7 to 10) and 40 ps of latency, and the
``cfg_clk`` registers, whose tree did not grow, came 61 ps early. The final
layout hangs the gate buffers after the tree and sizes the feeders of the gate
and mouth buffers to BUFx24.

Scan chain ends
---------------

Every chain of e166314 ended on a datapath flop with no reset, so ``scan_out``
was unknown in functional mode in the four-state check of the routed netlist.
The stitching now finds the flops that the reset clears by case analysis: with
both resets at 0, ``test_mode`` at 1 (which bypasses the synchronizers) and
``scan_en`` at 0, a flop whose D pin is constant is cleared by the reset. The
placed layout has 391 such flops (configuration, sequencer, counters and valid
flags). Each chain ends on the cleared flop of its own clock nearest its last
flop, so the chains keep their lengths within three stages and no cell is added.
The stitching report names each end, for example ``u_sequencer.shadow_full`` on
chain 0 and ``u_cfg.awready_reg`` on chain 15. The four-state check of the
routed netlist then ran 45,000 cycles with no unknown control output, and the
scan shift through all 16 chains passed.

Post-route ECO stage
--------------------

The ECO stage reads the routed and filled database, times it on extracted wires
with the grade, and writes it unchanged when setup, hold and every slew and load
limit are met. Otherwise it runs the router's repair rounds with the trunk rules
in force, stops on any routing fault, and logs each added, resized and removed
cell in ``eco.txt``.

The first version timed the layout on wires that it had extracted but not passed
to the timer, which showed a hold miss of 44 ps on ``cfg_clk`` endpoints that
sign-off did not see. With the extraction passed to the timer, the flow's reading
came within 10 ps of sign-off's on setup and hold. A later version also sized
clock drivers and routed them in a partial route of its own; that left 36 port
nets at the south edge open in every pass, and was dropped.

One run changed the layout. On a development layout with the clock gate
buffers before the tree (commit 39119f7, hold +6.4, setup +22.5), the stage was asked for a hold
margin of 7 ps (``CVA_ECO_HOLD_MARGIN=7``, stricter than the limit):

.. code-block:: text

   before  setup    22.5 ps  hold     6.4 ps  0 pins over a slew or load limit
   [INFO RSZ-0032] Inserted 1942 hold buffers.
   [INFO RCX-0911] Round 2 kept: setup slack 22.449, total 0.000, hold slack 9.936, pins at or over limits 0.
   0 routing faults after the repair
   after   setup    22.4 ps  hold     9.9 ps  0 pins over a slew or load limit
   1942 cells added, 343 resized, 0 removed

The repair pads every end below the margin, not only the one that misses, so a
margin above 0 is costly. In the flow runs the stage uses a margin of 0.

Routing overflow
----------------

The global router reports the tracks over the capacity that is left after its
25% layer adjustment. Every run below had free tracks at each such edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks, edges)
     - Detailed route
   * - e166314
     - 252 on 247 edges (230 on M6)
     - 0 violations
   * - gate buffers after the tree, first try
     - 226 on 225 edges
     - 0 violations
   * - commit 5433df4
     - 214 on 210 edges
     - 0 violations

Not done
--------

* The score path is not among the worst paths, so no region guidance was tried
  (plan, "Placement by unit").
* The 70 ps clock transition misses that the flow reads at the mouth buffers of
  the score banks were not seen by sign-off, whose extraction and timer read
  them lower. They remain in the flow's ECO log.
