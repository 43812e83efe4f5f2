Release 1.1 ECO layout
======================

Release 1.1 changes the AXI4-Lite register file of ``cva`` and nothing else. A
write to LEVEL l (0x020 + 4l) whose merged value has a width (bits 10:0) or a
height (bits 26:16) of 0 is refused with SLVERR and keeps the old value, and it
sets the new STATUS bit 3 (LEVEL_ERR, write 1 to clear, cleared by
``cfg_rst_n``). The RTL change is the patch in ``eco/``, which make applies to a
copy of the sources. The frozen release keeps its RTL, constraints and scripts,
and the ECO is a stage on its routed database.

This record is a draft, and release 1.1 is not signed off. The figures below
come from a development run on the routed database of release 1.0. A second
run, on the routed database of release 1.0.1 (commit 91cf956), ended with these
lines of its log, and the configuration's frozen exceptions and goals were taken
from its report eco_changes.txt:

.. code-block:: text

   eco_layout: before   slow setup    55.5 ps hold   22.0 ps  fast setup   335.7 ps hold    4.1 ps
   eco_layout: u_cfg.level_error$_DFFE_PP_ stitched between u_cfg.head_stride\[30\]$_DFFE_PP_ and u_cfg.head_stride\[14\]$_DFFE_PP_
   eco_layout: u_cfg.level_error$_DFFE_PP_ clocked from clkbuf_leaf_3_cfg_clk on clknet_leaf_3_cfg_clk, 4.2 um away
   eco_layout: 2 hold buffers added: eco_hold38472 eco_hold38473
   eco_layout: 0 routing faults
   eco_layout: cells: 329 added, 116 removed, 0 resized, 0 moved; 576 nets routed again
   eco_layout: after    slow setup    55.4 ps hold   22.0 ps  fast setup   335.8 ps hold    4.1 ps

Those are the router's own figures. The sign-off run of signoff/cva_eco.toml
on that layout and the own checks on it were started and stopped unfinished, so
nothing of release 1.1 is signed off. ``make signoff`` does not yet run the ECO.

Running the stage
-----------------

``make eco-layout`` runs the stage from the patched copy and a base flow folder.
You can point it at other folders with three variables:

=================  =======================  ====================================
variable           default                  meaning
=================  =======================  ====================================
``ECO_SRC``        ``build/eco/src``        patched copy of the sources
``ECO_BASE_DIR``   ``$(FLOW_DIR)``          flow folder of the release
``ECO_DIR``        ``build/eco/flow``       flow folder that the ECO writes
=================  =======================  ====================================

The ECO folder has the layout of a flow folder, so that the own checks run on it
with ``FLOW_DIR=$(ECO_DIR)``. It holds ``1_synth.v`` (the patched copy's
synthesis), ``2_floorplan.def`` (the release's, unchanged), ``3_place.def`` (the
ECO's placement without fill and wires), ``5_route.odb``, ``.def`` and ``.sdc``,
and ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``. Its reports hold
``scan_chains.txt`` with the longer ``cfg_clk`` chain, and the ECO's own reports:
``eco_changed.txt``, ``eco_cones.txt``, ``eco_layout.txt`` and
``eco_changes.txt``. ``make signoff`` runs the stage after the release's stages,
and ``signoff/cva_eco.toml`` is its sign-off configuration.

The stage runs in these steps:

1. Synthesis of the patched copy with the release's synthesis script.
2. The equivalence checker compares the release's synthesized netlist with the
   patched one, register by register. Each round ties the register inputs found
   to differ to 0 in both, and the last round proves every other input equal.
3. ``scripts/eco_cones.py`` copies the changed cones from the patched netlist,
   reusing a layout net wherever the layout's own netlist has a cone of the same
   build from the same registers and ports.
4. ``flow/eco_layout.tcl`` edits the routed database in one session of the
   router: new cells, rewired register inputs and a sweep of the gates that
   drive nothing, each new cell started beside its loads and legalized with
   every other cell locked, the new flop stitched into the ``cfg_clk`` chain
   beside its nearest chain flop and clocked from the nearest ``cfg_clk`` leaf
   buffer, buffers for slew and load on the new cones, hold buffers, and an
   incremental global route and a detailed route of the nets whose pins changed.
5. The flow's fill, final report and GDS merge run on the ECO folder.

Synthesis of the patched copy changes the structure of 7,605 of the 11,792
register cones, because a change of the text draws the cells anew, so a
comparison of the two netlists by structure cannot find the changed registers.
The equivalence checker found them in three rounds and 14 s:

.. code-block:: text

   eco_compare: round 1, checker exit 1, 0 inputs tied
   eco_compare: round 2, checker exit 1, 68 inputs tied
   eco_compare: round 3, checker exit 0, 91 inputs tied
   eco_compare: 91 register inputs changed, every other input proved equal

==========================================  ===========  ============================
register                                    inputs       change
==========================================  ===========  ============================
``u_cfg.level_width[0..3][10:0]``           44           write refused
``u_cfg.level_height[0..3][10:0]``          44           write refused
``u_cfg.bresp_reg[1]``                      1            SLVERR on a refused write
``u_cfg.rdata_reg[3]``                      1            STATUS bit 3 is read
``u_cfg.level_error``                       1            new flop (SDFHx1)
==========================================  ===========  ============================

The edit
--------

The cone copy needed 264 new cells and reused 177 layout nets. The session
swept 116 cells (old gates of the level, response and read data cones and their
repair buffers), added 64 buffers for slew and load on the new cones and 2 hold
buffers, and stitched and clocked the new flop:

.. code-block:: text

   eco_layout: u_cfg.level_error$_DFFE_PP_ stitched between u_cfg.head_stride\[30\]$_DFFE_PP_ and u_cfg.head_stride\[14\]$_DFFE_PP_
   eco_layout: u_cfg.level_error$_DFFE_PP_ clocked from clkbuf_leaf_3_cfg_clk on clknet_leaf_3_cfg_clk, 4.2 um away
   eco_layout: hold -11.8 ps at u_cfg.bresp_reg\[1\]$_DFFE_PP_/D
   eco_layout: 2 hold buffers added: eco_hold38374 eco_hold38375
   eco_layout: 0 routing faults
   eco_layout: cells: 331 added, 116 removed, 0 resized, 0 moved; 569 nets routed again

The hold miss is on the path from ``u_sequencer.engine_idle`` on ``core_clk``
through the new response logic, at FF by the estimate of the global routes. The
stage took 2 min in all at 4 threads, 1 min of it in the router session.

==========================  =====
change, from the final DEF  count
==========================  =====
cells added                 331
cells removed               116
cells resized               0
cells moved                 0
nets added                  331
nets removed                116
nets with changed pins      238
nets routed again           363
of these, with same pins    125
==========================  =====

Sign-off
--------

``signoff run signoff/cva_eco.toml --only frozen,equiv,routing`` passed, with
the configuration's variables pointed at the run's folders:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 123 s
         pass registers: 11792 of 11792 registers' next states proved equal to the synthesised netlist
   PASS  frozen       9 of 9 items passed, 146 s
         pass placement: 0 changes
         pass clock_tree: 0 changes
         pass layer/M8: 0 changes
         pass layer/M9: 0 changes
         note: placement: frozen.except allows 116 changes
         note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 379 s
   figures: cells_added=331 cells_removed=116 cells_resized=0 cells_moved=0 nets_rerouted=753 ... router_violations=0

A second run with ``--only slack,electrical`` passed too. The figures against
the release:

=========================  ==============  ==============
figure                     release 1.0     ECO
=========================  ==============  ==============
setup at SS (sign-off)     +54.4 ps        +54.4 ps
hold (sign-off)            +7.0 ps         +7.0 ps
setup at SS (router)       +46.4 ps        +46.4 ps
hold at SS (router)        +24.7 ps        +24.7 ps
hold at FF (router)        +6.4 ps         +6.4 ps
instances, fill included   173,643         173,819
scan flops on ``cfg_clk``  372             373
SLVT share                 7.27%           7.26%
=========================  ==============  ==============

Failures on the way
-------------------

The first sign-off run failed equiv on 18 registers (``level_*[2]``,
``bresp_reg[1]``, ``level_error``, ``rdata_reg[3]``). The cone copy had reused
layout nets by the structure of the release's synthesized netlist, and layout
repair had rebuilt some cells under their names. Shapes now come from the
layout's own netlist. A run of the equivalence checker by hand then proved the
final netlist equal to the patched synthesis in 5 s, and sign-off's equiv passed.

The first ``slack,electrical`` run failed on slew: 143 pins over 150 ps at SS,
the worst 372 ps at ``eco_150/B``. The cones were copied without buffers, since
synthesis leaves the buffers of wide selects to layout. The stage now runs the
flow's slew and load repair with every cell of the release held. That repair
moved one held cell by five sites, so the release's cells are also locked
through it, and the session stops if any step moves one.

The detailed route left opens on nine AXI4-Lite port nets near the new cells in
some runs. The stage removes the wires of nets with faults and routes them again,
up to three times, and one round cleared them.

Not checked
-----------

* The run used release 1.0's database. On release 1.0.1 the removed cells can
  differ, so the ``except`` list and the goals of ``signoff/cva_eco.toml`` must be
  taken again from that run's ``eco_layout.txt`` and ``eco_changes.txt``.
* Of the own checks, only the scan shift (Verilator: 16 chains pass, chain 15 at
  373 stages), the SLVT check (7.26%) and the floorplan check ran on the ECO,
  each passing. The clock
  wiring check fails on four segments of two ``core_clk`` trunk nets, exactly as
  on the 1.0 database that the run started from. The four-state checks, the
  skew, clock transition and grade checks were not run.
* Only the frozen, equiv, routing, slack and electrical checks of sign-off ran.
