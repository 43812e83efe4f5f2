Release 1.1 ECO layout
======================

Release 1.1 changes the AXI4-Lite register file of ``cva`` and nothing else. A
write to ``LEVEL``\ *l* (0x020 + 4\ *l*) whose merged value has a width (bits
10:0) or a height (bits 26:16) of 0 is refused with SLVERR and keeps the old
value, and it sets the new ``STATUS`` bit 3 (``LEVEL_ERR``, write 1 to clear,
cleared by ``cfg_rst_n``). The RTL change is eco/rtl.patch, which make applies
to a copy of the sources. Release 1.0.1 keeps its RTL, constraints and
scripts, and the ECO is a stage on its routed database.

Release 1.1 is commit b7483dd. A clean checkout of that commit, with an empty
build folder, ran ``make signoff`` at 8 threads in 61 min, which builds and
signs off release 1.0.1 and then release 1.1, and then ``signoff run --release``
on both configurations of the same build.

.. code-block:: text

   make signoff:       SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                       own-checks: PASS
                       SIGNOFF PASS cva_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
                       own-checks: PASS
                       eco-signoff: eco-own-checks passed
                       eco-signoff: eco-check-views passed
                       eco-signoff: eco-bench-final passed
   --release, ECO:     SIGNOFF PASS cva_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   --release, 1.0.1:   SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports had the release flag set, and nothing stood in signoff/pending.
The record check of release 1.1 held the run to the rows of the development
build's ``--record`` run. The same build's ``make gds`` wrote release
1.0.1's final DEF with the MD5 checksum b3bd092f72440744a48ea4c1144b32d4, which
a separate build of commit 91cf956 also gave, so the frozen release rebuilds
unchanged. Release 1.1's final DEF (MD5 aca6d325d5d3b930ecea8cef55ae5ea2) was
the same in this build and in the development build, and again after a later
commit wrote the ECO script's search for the nearest chain flop as a plain loop.
signoff/reports/cva_eco-release-b7483dd.txt holds the verdict lines
and signoff/reports/worst-paths-eco-b7483dd.txt the worst paths.

Changed registers
-----------------

Synthesis of the patched copy draws 7,605 of the 11,792 register cones anew,
so the two netlists cannot be compared by structure. The equivalence checker
compares them register by register instead. Each round ties the inputs found
to differ to 0 in both netlists, and the last round proves every other input
equal:

.. code-block:: text

   eco_compare: round 1, checker exit 1, 0 inputs tied
   eco_compare: round 2, checker exit 1, 67 inputs tied
   eco_compare: round 3, checker exit 0, 91 inputs tied
   eco_compare: 91 register inputs changed, every other input proved equal

==========================================  ======  ============================
register                                    inputs  change
==========================================  ======  ============================
``u_cfg.level_width[0..3][10:0]``           44      write refused
``u_cfg.level_height[0..3][10:0]``          44      write refused
``u_cfg.bresp_reg[1]``                      1       SLVERR on a refused write
``u_cfg.rdata_reg[3]``                      1       ``STATUS`` bit 3 is read
``u_cfg.level_error``                       1       new flop (SDFHx1)
==========================================  ======  ============================

The edit
--------

scripts/eco_cones.py copies the changed cones from the patched netlist, 264
cells and the new flop, and reuses 177 nets of the layout where the layout has
a cone of the same build. flow/eco_layout.tcl then edits release 1.0.1's
routed database (``5_route.odb``) in one session of the router:

.. code-block:: text

   eco_layout: before   slow setup    55.5 ps hold   22.0 ps  fast setup   335.7 ps hold    4.1 ps
   eco_layout: 265 cells added, 90 register inputs rewired
   eco_layout: 116 cells swept
   eco_layout: u_cfg.level_error$_DFFE_PP_ stitched between u_cfg.head_stride\[30\]$_DFFE_PP_ and u_cfg.head_stride\[14\]$_DFFE_PP_
   eco_layout: u_cfg.level_error$_DFFE_PP_ clocked from clkbuf_leaf_3_cfg_clk on clknet_leaf_3_cfg_clk, 4.2 um away
   eco_layout: 62 buffers added for slew and load, setup 55.4 ps, hold -17.8 ps by the estimate
   eco_layout: 2 hold buffers added: eco_hold38472 eco_hold38473
   eco_layout: detailed route 1 left faults on 9 nets: {axil_araddr[3]} ... {axil_rdata[22]}
   eco_layout: 0 routing faults
   eco_layout: cells: 329 added, 116 removed, 0 resized, 0 moved; 576 nets routed again
   eco_layout: after    slow setup    55.4 ps hold   22.0 ps  fast setup   335.8 ps hold    4.1 ps

The swept cells are the old gates of the level, response and read data cones
and their repair buffers. Every cell of release 1.0.1 is locked while the new
cells are legalized, and the session stops if one moves. The new flop is the
373rd of the ``cfg_clk`` chain, between its nearest chain neighbours, and it
hangs on the nearest ``cfg_clk`` leaf buffer. The first detailed route left
opens on nine AXI4-Lite port nets beside the new cells, and the stage's second
round, which routes those nets again from scratch, cleared them. The stage
took 1 min 22 s at 8 threads, synthesis of the copy included.

From the final DEFs (eco_changes.txt):

==============================  =====
change                          count
==============================  =====
cells added                     329
cells removed                   116
cells resized                   0
cells moved                     0
nets added                      329
nets removed                    116
nets with changed pins          238
nets with new wires             407
nets changed, all kinds         852
==============================  =====

Sign-off counts 789 nets routed again. The configuration's goals bound the
change by the stage's own counts: at most 329 cells added, none resized or
moved, and at most 852 nets routed again.

.. image:: pictures/cva_eco_1.1.svg
   :width: 600
   :alt: the ECO's cells in the configuration register area at the west edge

The picture (``make eco-picture``) marks the added cells in red and the removed
ones with blue crosses, on the whole die and on the region of the change. The
edit stays in the configuration registers at the west edge, with the slew
buffers of the read data along the AXI4-Lite pins.

Frozen check
------------

``signoff run signoff/cva_eco.toml --only frozen -v`` on the same layout:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 104 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass layer/M8: 0 changes
           pass layer/M9: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 116 changes
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=329 cells_removed=116 cells_resized=0 cells_moved=0 nets_rerouted=789

Before and after
----------------

Release 1.0.1's figures are those of its record ("Release 1.0.1", the clean
checkout of commit 91cf956). Release 1.1's come from the ``make signoff`` run
above.

==============================================  ==================  ==================
figure                                          release 1.0.1       release 1.1
==============================================  ==================  ==================
setup at SS                                     +63.8 ps            +64.0 ps
hold at SS and FF                               +23.0 ps, +4.9 ps   +23.0 ps, +4.9 ps
worst clock-network pin at SS (own check)       63.6 ps             63.6 ps
core skew, sign-off                             44.3 ps             44.2 ps
core skew, own check, SS and FF                 47.7 ps, 53.7 ps    47.7 ps, 54.2 ps
power, TT workload                              99.8 mW             99.8 mW
static IR drop on VDD                           0.70% (4.9 mV)      0.70% (4.9 mV)
trunk wire on M6 and M7                         99.2%               99.2%
die area                                        48,776.5 um2        48,776.5 um2
cell area                                       10,421 um2          10,443 um2
scan flops on ``cfg_clk``                       372                 373
SLVT share                                      8.19%               8.17%
==============================================  ==================  ==================

The worst setup path is the same port path (``qry_tvalid`` to
``u_stream_in.beat_data[6]``), and the worst hold paths at SS and FF are the
same bilinear lane paths as in release 1.0.1. The new cones are in
``cfg_clk`` logic with most of a 2.5 ns cycle to spare. In ``shift`` mode the
worst setup path now ends on ``u_cfg.level_width[3][10]``, at +8.60 ns
against +8.82 ns. The own check's FF spread grew by 0.5 ps with the new sink on
``clknet_leaf_3_cfg_clk``.

Tests
-----

``make signoff`` ran every test below except ``make eco-bench`` and ``make
eco-bench-bad``, which ran on the development build of commit 0fdf001 with the
same patches.

======================================================  =============================
test                                                    result
======================================================  =============================
``make eco-bench``, 20 runs on the patched RTL          pass
``make eco-bench-final``, 20 runs on the final netlist  pass
``make eco-bench-bad``, the new runs on release 1.0.1   every one fails, as it must
sign-off bench, gate simulation, coverage, mutants      pass (28 of 30)
scan shift, 16 chains                                   pass, ``cfg_clk`` chain of 373
four-state checks, RTL and both netlists                pass, 45,000 cycles each
clock transition, skew, clock wiring, SLVT, floorplan   pass
grade                                                   pass
LEF pin check, views against flat timing                pass, every port within 6 ps
======================================================  =============================

The first full sign-off run left five mutant survivors in release 1.1's draw.
Three are those of release 1.0.1: 12 is caught by the clock gate check, and 96
and 97 are proved harmless by ``make proof-mutants``, whose unit,
``cva_project``, the patch leaves byte for byte as it is. Survivor 2 stuck
address bit 9 at 0 in the new ``LEVEL`` decode, so a zero size written to
0x220 would set ``LEVEL_ERR``. The new case ``level_decode`` writes zero sizes
to every unlisted word one address bit from a ``LEVEL`` word, inside the
``level`` run that sign-off holds, and with the mutant it fails:

.. code-block:: text

   ERROR cycle 3368: STATUS.LEVEL_ERR reads 1, the model gives 0
   ERROR cycle 3368: write 0x220 = 00000000, strobe 1111 set LEVEL_ERR, which only a LEVEL write may set

Survivor 30 inverts bit 19 at the output of the load multiplexer of the V sum
in ``cva_project``, so the flop inverts the bit at the load and again at the
hold edge after it, and the multiplier reads it two edges after the load, with
its true value. No test can show it, and the model checker's proof gave no
verdict in 1,200 s, so it stays open (testbench document of release 1.1,
section "Mutant survivors"). The run with ``--record`` caught 28 of 30 (93.3%)
and 18 of 20 in control logic.

Failures on the way
-------------------

A first run of the stage on release 1.0's database failed sign-off's equiv
check on 18 registers. The cone copy had reused layout nets by the structure of
the release's synthesized netlist, and layout repair had rebuilt some of those
cells under their old names. The shapes now come from the layout's own netlist.
A later ``slack,electrical`` run failed on slew at 143 pins, up to 372 ps at
SS, because the cones were copied without the buffers that layout repair adds.
The stage now runs slew and load repair on the new cones with every release
cell locked.

The first full sign-off run of release 1.1 failed only its record check,
because runs/signoff.csv held no row for the configuration. A run with
``--record`` wrote its rows.

Not checked, and weaknesses
---------------------------

* The make warnings "overriding recipe" for the ECO folder's digests appear
  when the own checks run with ``FLOW_DIR`` set to the ECO folder, because the
  release's stage rules and the ECO's name the same files there. The ECO's
  rules win, as intended, and the warnings change no result.
* Hold at FF is +4.9 ps, as in release 1.0.1, because neither ECO stage keeps
  a hold margin.
* The timing views of release 1.1 (``make eco-handoff``) are not compared
  with those of release 1.0.1 port by port, only each with its own flat timing.
