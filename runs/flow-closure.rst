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

Clock trunks clear of the grid
------------------------------

The segment left on commit 5433df4 dropped 2.28 um on M5 from the M6 trunk to
``clkbuf_leaf_9__013266_``, after a 1.67 um jog on M4. The route guide had the
trunk come down on M7 at x = 145 um and run on M6 in the routing cell just above
an M6 strap pair, and the buffer's pin lay under an M9 strap. The grid's via
stacks from M6 to M9 put a 1.6 um M7 pad across each M9 strap at every M6 strap,
so M7 cannot pass down the columns under the M9 straps, and beside an M6 strap
the double-spaced trunk found no M6 track. The detailed router then went round
on M5 and M4.

The fix works on the pins, since a rectilinear tree runs its wires along the x
and y of its pins. After the tree, every buffer pin on a trunk net (the input of
a buffer that a trunk feeds, the output of one that drives a trunk) is moved to
the nearest free sites at least 0.6 um from the M6 straps in y, 0.3 um from the
M5 straps in x and 0.3 um from the M9 strap columns, and held there through
legalization (flow/trunk_sinks.tcl). The global router gets no M7 capacity in
the M9 strap columns. The mouth buffers at the macro channels and the buffers
beside the clock gates keep their places.

Each try below rebuilt the layout from the tree on the same placement. The
segment column lists trunk wire off M6 and M7 beyond 1 um of the net's cells.

.. list-table::
   :header-rows: 1

   * - Try
     - Segments off M6 and M7
     - Trunk wire on M6 and M7
     - Overflow (tracks, edges)
   * - commit 5433df4
     - 2.28 um on M5, the drop above
     - 98.1%
     - 214 on 210
   * - input pins moved off the M5 and M6 straps, 0.8 um
     - 1.22 um on M5 round an M7 pad under an M9 strap
     - 98.6%
     - not kept
   * - and M7 obstructions under the M9 straps
     - the detailed route broke spacing to the M7 pads (1,311 faults), dropped
     - not measured
     - 269 on 261
   * - M7 capacity taken away there instead
     - 0.75 um on M5; the global router put 12 and 23 um of guides on M5 where
       the buffers of ``clknet_0__013266_`` lay in a column
     - 98.4%
     - 303 on 295
   * - M9 columns in the keep-out, moved buffers held through legalization
     - 3.07 um on M5 at the output of ``clkbuf_0__013266_``, under an M5 strap
     - 98.5%
     - 302 on 295
   * - output pins on trunk nets kept clear too (commit d683fad)
     - none
     - 99.0%
     - 290 on 284

The last try moved 273 of the 355 buffers on the trunks. After the timing repair
24 are not clear of the grid: the 13 mouth buffers, which were not moved, and 11
that legalization or sizing shifted, and the routes reach all of them within
pin access. On that layout the ECO stage read setup +46.4 ps and hold +6.4 ps
on the flow's extraction and changed nothing.

The check still counts a segment below M6 as pin access when either end lies
within 1 um of a cell of the net, whatever its length. In the fourth try that
passed a 9.3 um M5 run between two buffer pins. On the final layout the longest
segment so counted is 1.48 um (M3, from a clock gate to its tree buffer).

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
   * - trunk pins clear of the grid (commit d683fad)
     - 290 on 284 edges
     - 0 violations

Closing run
-----------

A clean checkout of commit 78b9a5c, with an empty build folder, ran ``make
signoff`` (24 minutes at 8 threads, with other work on the machine). It built
the layout, the ECO stage, which changed nothing, and the hand-off views, and
ran the sign-off command and the own checks. The sign-off run failed only its
record check, on two figures that had moved for the reasons above:

.. code-block:: text

   fail excepted_endpoints: 6092, recorded as 6140 (within 0.02)
   fail setup_slack_ns: 0.054354, recorded as 0.029316 (within 0.025)
   SIGNOFF FAIL cva (not signed off): 28 passed; failed: record; ...
   own-checks: PASS

The excepted endpoints fell with the shift-mode scan port budgets, and setup
rose with the trunk pins cleared of the grid. The run with ``--record`` then
gave ``SIGNOFF PASS cva: 28 passed``. signoff/reports holds the excerpt
(cva-full-78b9a5c.txt) and the worst paths (worst-paths-78b9a5c.txt).

==============================  ===========  ===========
figure                          e166314      78b9a5c
==============================  ===========  ===========
setup at SS, func               +29.3 ps     +54.4 ps
hold at FF                      +8.8 ps      +7.0 ps
hold at SS                      +27.1 ps     +26.0 ps
register clock skew (sign-off)  50.5 ps      41.3 ps
clock slew at TT                38 ps        39.3 ps
IR drop                         0.70%        0.70%
power, TT workload              99.6 mW      99.7 mW
cell area                       10,333 um2   10,422 um2
wire length                     486,298 um   487,870 um
==============================  ===========  ===========

Worst paths
~~~~~~~~~~~

The three worst setup paths in ``func`` at SS:

* +54.4 ps and +56.7 ps, ``u_bilinear.g_group[0].g_lane[6].feature[3]`` to
  ``sum[3][22]`` and ``sum[3][23]``. The bilinear lane's weighted sum takes
  about 30 cells in one cycle, most of them a chain of full adders, from a
  register on the free-running tree to one behind the lane group's clock gate.
  The timer credits 33 ps of common clock path to it.
* +55.7 ps, ``u_normalize.reciprocal[11]`` to ``product_part[2][31]``, a
  partial product of the normalizer's multiply.

Both are datapath logic in one cycle at the 800 MHz clock. With the RTL frozen,
the next step would be SLVT on the full-adder chains only (the share is 7.3%
against a limit of 32%), or a second repair round aimed at them.

The worst path in ``shift`` (+8.80 ns) is the same bilinear path at the 10 ns
shift clock. The scan ports' own budgets were met with more room (scan outputs
+9.34 ns setup, +0.147 ns hold at SS).

The worst hold paths:

* FF, +7.0 ps: ``u_bilinear.g_group[1].g_lane[8].sum[3][3]`` to ``sum[3][6]``,
  a scan shift path between two flops of one lane group behind its clock gate.
  The flow repairs hold to a margin of 0, so it stops a few picoseconds above.
  A hold margin in the ECO stage (``CVA_ECO_HOLD_MARGIN``) would raise it, at
  about 2,000 buffers for 7 ps, as the demonstration run above showed.
* SS, +26.0 ps: ``u_sequencer.stage_query[2][2]`` to the scan input of
  ``u_softmax.query_max[7][15]``, also a shift path.

Neither a macro's clock-to-output, nor the score compare, nor a port budget
limits the block in this run. The worst port path is the bound from
``core_rst_n`` to ``res_tvalid`` (+345 ps at SS).

Not done
--------

* The score path is not among the worst paths, so no region guidance was tried
  (plan, "Placement by unit").
* The 70 ps clock transition misses that the flow reads at the mouth buffers of
  the score banks (two in the closing layout) were not seen by sign-off, whose
  worst clock slew was 39.3 ps at TT, and whose worst transition at FF was
  67 ps at ``clkbuf_macro_13/A``. They remain in the flow's ECO log.
* No hold margin was set in the ECO stage, so hold at FF stays at +7.0 ps.
