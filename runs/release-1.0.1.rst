Release 1.0.1
=============

Release 1.0.1 of ``cva`` is commit 91cf956. It mends the clock transition that
release 1.0 missed at three pins, and it stops the post-route ECO stage on what
its rounds leave. A clean checkout of that commit, with an empty build folder,
ran ``make signoff`` at 8 threads, then ``signoff run signoff/cva.toml
--release`` and ``make check-views`` on the same build.

.. code-block:: text

   make signoff:       SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                       own-checks: PASS
   --release:          SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make check-views:   compare_views: PASS

The report's release flag was set, and nothing stood in signoff/pending. The
build made the hand-off views again from the new layout, and the LEF pin check
passed in it (1,053 pins in both views, on M4, M5 and M9). The view comparison
held every one of 1,013 ports within +6 and -6 ps of the raw flat timing, at
SS and FF. signoff/reports/cva-release-91cf956.txt holds
the verdict lines, and signoff/reports/worst-paths-91cf956.txt the worst paths.

Finding
-------

The specification holds every clock pin to 70 ps of transition at SS. On the
layout of release 1.0, three of the 12,558 pins of the clock network were over
it:

.. code-block:: text

   check_clock_transition: func SS: 12558 pins on 377 clock nets, 11807 register clock pins among them; worst 71.8 ps at clkbuf_macro_13/A; 3 over 70 ps
   check_clock_transition:   OVER   71.8 ps  clkbuf_macro_13/A (core_clk)
   check_clock_transition:   OVER   71.7 ps  clkbuf_macro_12/A (core_clk)
   check_clock_transition:   OVER   70.5 ps  clkbuf_macro_11/A (core_clk)
   check_clock_transition:          69.3 ps  clkbuf_macro_10/A (core_clk)
   check_clock_transition:          67.9 ps  clkbuf_gate_6/A (core_clk)

That is ``make check-clock-transition`` on the build of release 1.0 (commit
1b67ae1), and ``shift`` gives the same pins. Sign-off passed the layout because
its electrical check holds the pins of a propagated clock to the 150 ps data
limit, and its clock check reads only register and macro clock pins, at TT. The
flow's own ECO stage listed ``clkbuf_macro_10/A`` to ``clkbuf_macro_13/A`` as
over a limit before and after its repair rounds, and still wrote its database.

Cause
-----

The clock tree step hangs each macro's mouth buffer on the net that feeds the
nearest leaf cells. The four mouth buffers of the score banks all hung on
``clknet_4_12__f_core_clk``, a BUFx24 net whose other loads lie 11 um to 40 um
from the driver, while these sat 69 um to 85 um out. Their inputs came last on
the longest branch of the net. The gate buffer of ``u_softmax_gate`` was in the
same way 146 um from its driver on ``clknet_1_0__f_core_clk``.

Fix
---

The clock tree script (flow/cts_done.tcl) now feeds each group of mouth buffers
that lies more than 60 um from its net's driver from a copy of that driver. The
copy hangs on the driver's own input net, so the macros keep their depth in
the tree, and it is placed halfway from the net above to the group. Placed
beside the group, the copy's own input read 66.4 ps at SS on a first build, at
the end of a 130 um feed. The gate buffer more than 100 um from its driver gets
a repeater halfway along its feed. A copy of its driver would have hung on the
root net, and one did, at 139 ps. The gated branch gets one stage more.

Each clock gate and its gate buffer now also abut the tree buffer that the gate
drives. The clock wiring check's pin access rule is now bounded by the net's
largest pin and one row (1.562 um for a BUFx24 net), and the nets out of three
clock gates broke it on the release 1.0 layout, with up to 1.476 um of M3 where
the gate and its buffer stood 1.8 um apart. ``make check-clock-wiring-bad``
shows the bounded check failing on a 9.3 um M5 run added from a trunk driver.

The ECO stage (flow/eco.tcl) now stops when a pin is still over a slew or load
limit after its rounds, or setup or hold is below 0. It writes what it has as
``5_4_eco_unmended.odb`` and fails with the list, so ``make gds`` stops. Run on
the routed database of release 1.0, it stopped so:

.. code-block:: text

   Error: eco.tcl, 144 eco: the repair rounds left 4 misses: clkbuf_macro_10/A over a slew or load limit; clkbuf_macro_11/A over a slew or load limit; clkbuf_macro_12/A over a slew or load limit; clkbuf_macro_13/A over a slew or load limit

On the new layout the stage finds nothing to repair and writes the routed
database unchanged.

Worst clock pins
----------------

After the tree the pins were read on placement estimates, with the clock wires
as M6. After routing they are the own check's figures on its extraction of the
final DEF.

=========================================  ===========================  ===========================
stage                                      release 1.0                  release 1.0.1
=========================================  ===========================  ===========================
after the tree, tree-cell pins             72.4 ps, ``clkbuf_gate_6/A`` 63.5 ps, ``clkbuf_gate_5/A``
after the tree, macro clock pins           93.4 ps, score bank 0        91.6 ps, query bank 0
after routing, every clock-network pin     71.8 ps, ``clkbuf_macro_13/A`` 63.6 ps, score bank 2 ``clk``
=========================================  ===========================  ===========================

The placement estimates put the macro clock pins near 92 ps because they take
the short leaf nets at the M6 value. Routed, those pins read 63.6 ps at most.

Before and after
----------------

The release 1.0 figures are those of its closing run (commit 78b9a5c, the same
layout). The release 1.0.1 figures come from the ``make signoff`` run above.

==============================================  ==================  ==================
figure                                          release 1.0         release 1.0.1
==============================================  ==================  ==================
worst clock pin at SS (own check)               71.8 ps             63.6 ps
core skew, sign-off                             41.3 ps             44.3 ps
core skew, own check, SS and FF                 45.4 ps, 48.9 ps    47.7 ps, 53.7 ps
``core_clk`` insertion delay at SS and FF       355.5 ps, 202.2 ps  349.1 ps, 196.7 ps
``cfg_clk`` insertion delay at SS and FF        355.3 ps, 230.7 ps  354.4 ps, 230.3 ps
setup at SS                                     +54.4 ps            +63.8 ps
hold at SS and FF                               +26.0 ps, +7.0 ps   +23.0 ps, +4.9 ps
power, TT workload                              99.7 mW             99.8 mW
static IR drop on VDD                           0.70% (4.9 mV)      0.70% (4.9 mV)
trunk wire on M6 and M7                         99.0%               99.2%
placed instances                                75,125              75,027
cell area                                       10,422 um2          10,421 um2
==============================================  ==================  ==================

The worst setup path is now a port path, from ``qry_tvalid`` to
``u_stream_in.beat_data[6]``, at +63.8 ps. The worst hold path at FF is a scan
shift path between two bilinear lanes, at +4.9 ps.

The tree gained three cells (``clkbuf_feed_0``, ``clkbuf_feed_1`` and
``clkbuf_repeat_0``). Timing repair after the tree then took a different course,
and the routed design holds 98 fewer instances. Hold at FF fell by 2.1 ps, to
+4.9 ps, with no hold margin in the ECO stage.

Steps
-----

=========================================  ===========
step                                       time
=========================================  ===========
synthesis                                  20 s
floorplan to GDS, with the ECO stage       1 min 52 s
hand-off views and the LEF pin check       2 min
sign-off command                           18 min
own checks                                 6 min
``make signoff`` in all                    28 min 26 s
sign-off command with ``--release``        29 min 26 s
``make check-views``                       11 s
=========================================  ===========

The runs shared the machine with the development of release 1.1's layout ECO,
which made them slower than those of release 1.0.

Not checked or not met
----------------------

* The clock transition check extracts in OpenROAD, as sign-off does. The
  router's extraction reads about 2% less capacitance on the clock nets (70.5 ps
  at ``clkbuf_macro_13/A`` of release 1.0 where the check reads 71.8 ps), so
  the flow's own slew repair sees the clock pins 1 ps to 2 ps too fast.
* The placement estimates after the tree read the macro clock pins over 90 ps
  both before and after the change, and the tree step does not repair them.
* Two of the three new tree cells could not be moved clear of the supply grid
  (``trunk_sinks: clkbuf_feed_0 has no free spot clear of the grid nearby``),
  and the trunks still reach them on M6 and M7 with pin access only.
* Sign-off's mutant check lists survivors 12, 96 and 97, as in release 1.0. The
  project's clock gate check catches 12, and the mutant proofs cover 96 and 97
  on ``cva_project`` alone.
* Macro timing, power and drop rest on typical-only views, as in release 1.0.
