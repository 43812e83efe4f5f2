Release 2.0
===========

Release 2.0 lays out release 1.1's function again, with spare cells spread over
the logic, so that a fix after the base layers are taped out can be made in
metal only. It keeps release 1.1's die, core, ports, pin shapes and pin order.

A clean checkout of commit bc367bd with an empty build folder ran
``make signoff``: it rebuilt releases 1.0.1 and 1.1 with the final DEF
checksums of their records, built release 2.0 to GDS and its views, and gave
SIGNOFF PASS on signoff/cva_rel2.toml with every own check, the view check and
the bench on the final netlist passing, and signoff/pending empty. ``signoff
run signoff/cva_rel2.toml --release`` passed on the same build. The layout is
that of commit c0ddd9a: its final DEF has the same checksum,
68b74bdac8d10a04bee2ca15313e9e8a, in the development build and in both clean
checkouts named here. Commit 0067f81 later changed how the tree stage reads its
spacing setting, not what it does: the development build then gave the same
final DEF and releases 1.0.1 and 1.1 their recorded checksums, and
``make rel2-own-checks`` and ``make ci-rel2`` passed again.

Spare plan and stage
--------------------

The plan (Oropendola-CVA plan, section "Spare cells") derives a group of 26
spares and 2 tie cells from the changes that the design can expect, counts
release 1.1's change by hand in those cells, and places one group for every
23 um grid square that holds logic, for a 30 um cover of every logic cell by
every type. A review of the plan before the stage was committed added cases 24
to 32 to the design review table. The stage was drafted while that review ran,
and its fixes (the Manhattan reach, the centroid fallback, cells over macros at
global placement, the tile size, XOR2x2, the tie load) went into both.

The stage, ``flow/spares.tcl``, runs after global placement and the port
buffers. It routes the placed design globally once to read the use of M2 to M5
in 5.7 um tiles, marks the tenth of the logic tiles with the fewest free tracks
as crowded, and places each group FIXED and dont_touch at the free position off
the crowded tiles with the most free tracks within 3.5 um of its square's
centre. The first trial with a 2.5 um reach left squares out wherever a tap
column stood near the centre, and the second failed on cells that global
placement leaves over the macros, which the stage now leaves to legalization.
From ``spares.txt`` and the stage's log of the layout built from commit
3eb68f6:

::

   spares: 69992 logic cells in 51 grid squares (581 over macros or channels left out), 716 logic tiles, crowded below 2245 free tracks
   spares: 50 groups on the grid, 1 squares with no free position in reach
   spares: 50 groups, 1300 spares and 100 ties inserted, fixed and dont_touch, 10 groups near u_cfg

No group sits on a crowded tile, and the busiest tile under a group uses 56%
of its M2 to M5 tracks. Ten groups lie within 30 um of a ``u_cfg`` register,
where the plan's worked example needs four to six.

.. image:: pictures/cva_rel2_spares.svg
   :width: 700
   :alt: release 2.0 with its 50 spare groups in red over the logic

Checks and their failing runs
-----------------------------

``make check-spare-cells`` on the final DEF gives ``groups 50, spare cells
1300, tie cells 100, logic cells 75039`` and a worst cover of 25.81 um
(``output588`` to an INVx1), and passes. ``make check-spare-cells-bad``
failed, as it must, on release 1.1's final DEF (75,240 cells uncovered), on
release 2.0 without its south-west group (30 cells uncovered, worst 42.12 um at
``port_buffer_44``) and on release 2.0 with ``spare_g00_sdfhx1_0/CLK`` taken
off its tie net (layout of commit 3eb68f6, which has the same spares). Its
first run also failed on the tie load it had just been given: the rows split a
group's 62 inputs 29 and 33, and the limit was raised to 33 with the plan.

``make check-lef-match`` compares release 2.0's abstract with release 1.1's
built LEF (1,053 pins, 2 supplies, 1,110 shapes, every obstruction inside the
reference) and passes. ``make check-lef-match-bad`` failed on a moved
``qry_tdata[5]``, a moved VSS strap and a grown M4 obstruction.

The floorplan check gives 52.05% of the core at the floorplan with 165.5 um2
of spares, within one point of 52%, and ``100 spare flops, 0 of them on a
chain``. ``make rel2-own-checks-bad`` (commit dc0edbe, development build, 4 min 44 s)
ran every own check's failing run on release 2.0's folder, and each failed as
it must: the scan and four-state scan checks on a cut netlist, the four-state
check on the RTL without the write response's reset, the skew check at a 1 ps
limit, the clock transition check at 40 ps, the grade check on a loosened
grade, the SLVT check on a doctored DEF, the clock wiring check on a DEF with
a long run, the spare check on its three bad inputs and the abstract check on
its three. Its first run, on commit fbe9311, stopped at the four-state check's
failing run, which read the unpatched path of release 2.0's sources; commit
dc0edbe mended the path.

Equivalence with spares
-----------------------

The placed netlist holds 100 spare flops that nothing reads, which the proof
of the placed netlist against the synthesized one would take for registers
that the synthesized netlist lacks. The checker's own setting for unread
registers was tried first and refused the job: it needs a reset on every
register, and 11,496 of the 11,899 registers have none. The spare and tie
cells are now taken out of the placed netlist before the proof by
``scripts/drop_spares.py``, which stops if any net of a spare touches a logic
cell or a port; the proof then compares every other register one to one, as
it did without spares. In ``make ci-rel2`` (development build, 6 min 30 s):

::

   drop_spares: 1400 spare and tie cells taken out of cva, none touching the logic: ...
   equiv: PASS                        (RTL to synthesis, synthesis to placement)
   equiv-bad: the proof failed on the changed gate, as it must
   drop-spares-bad: the check failed on the netlist with a spare output on a logic net, as it must

The check-spare-cells run above shows, on the final DEF, that every spare
input is on a tie net and no spare output is loaded, so the cells that the
proof leaves out serve no function.

Clock trunks
------------

The first layouts of release 2.0 left three to six trunk segments on M2, M3,
M4 or M5 away from the pins of their nets, which the own clock wiring check
fails. In each the router had joined two pins of one trunk net that lay 1 um to
4.6 um apart below the trunk layers: a driver and a load (``clknet_3_0__f__013271_``,
1.15 um of M3), two loads (``clknet_0__013271_``, 4.03 um of M5) or two stages
of the ``cfg_clk`` delay chain (0.82 um of M2). Rerouting those nets alone,
first and held to their guides, and a wider spacing rule on the lower layers
gave the same segments in a seven-second detailed route of the same global
route. The tree stage now keeps each of the tree builder's buffers on a trunk
net 6 um from the others on its net (``CVA_CLOCK_TRUNK_SPACING`` in
rel2/config.mk, ``flow/trunk_sinks.tcl``) and abuts the delay chain in one row
6 um from its loads (``CVA_CFG_DELAY_ABUT``):

=====================================  =========================================
tree stage                             trunk segments away from pins
=====================================  =========================================
no spacing (commit 3eb68f6)            3
4 um, drivers and loads                3
4 um, all pins                         4
6 um, search of 10 rows and 200 sites  6 (the buffers that found no clear spot)
6 um, search twice as wide             0 (commit c0ddd9a)
=====================================  =========================================

The moves cost skew: the spread of register clock arrivals over both clocks
rose from 68.2 ps to 78.5 ps at SS (limit 80 ps), and setup at SS fell from
+29.6 ps to +23.3 ps. Releases 1.0.1 and 1.1 set neither variable and rebuild
unchanged.

Sign-off
--------

The first run (commit b966aa2) failed nine checks, eight of them because each
tie net had its tie cell's name; the nets now end in ``_net`` (commit
3eb68f6). A run on that layout passed 29 checks and failed only the record
check, with no row for release 2.0 in runs/signoff.csv. The run with
``--record`` on the layout of commit c0ddd9a (development build, 17 min) passed
the same 29 and wrote the row, and the clean-checkout runs passed all 30. The
second clean checkout's ``make signoff`` took 41 min 51 s on 15 cores, the
rebuilds of releases 1.0.1 and 1.1 included, and its ``--release`` run 16 min
34 s.
Excerpts and worst paths: signoff/reports/cva_rel2-release-bc367bd.txt and
worst-paths-rel2-bc367bd.txt.

The first clean checkout, of commit 98fa685, passed sign-off and every own
check but one: the abstract check found no release 1.1 LEF to compare with,
because only the development build had written release 1.1's views. Its own
checks now write them first (commit fbe9311), and the second clean checkout,
of commit bc367bd, passed.

The view comparison failed once on this layout: ``qry_tlast`` gained 6.0 ps of
hold slack at the top at SS against the 6 ps allowed. The cause was the old
untraced offset of about 4 ps on every port, which was the data inputs'
driving cell on the clock ports of the flat timing; the raw flat timing now
drives the clocks ideally, as the top does (run record "Hand-off views against
flat timing"). The views then agree within +2.1 ps and -1.1 ps at SS and
+1.5 ps and -0.9 ps at FF.

Mutants
-------

Release 2.0's draw (the patched RTL of release 1.1) keeps the survivors of
release 1.1's: 12 (a clock gate's test enable), caught by the own clock gate
check; 30 (bit 19 of the V sum's next value), proved by induction on the
observation miter; and 96 and 97, proved to change no output of
``cva_project``. ``make proof-mutants`` runs the three proofs and
``make proof-mutants-bad`` their failing runs, both in CI.

Before and after
----------------

Release 1.1's figures are those of its records (clean checkout of commit
b7483dd); its global route is release 1.0.1's, which the ECO kept. Release
2.0's are from the clean checkout of commit bc367bd and the development build
of the same layout.

==================================  =========================  =========================
figure                              release 1.1                release 2.0
==================================  =========================  =========================
placed instances (no fill or taps)  75,240                     76,439: 75,039 logic, 1,400 spare and tie
spares and their area               none                       1,300 spares and 100 ties, 165.5 um2
utilization at the floorplan        51.7%                      52.05% with spares
utilization routed (sign-off)       55.3%                      55.6%
setup at SS                         +64.0 ps                   +23.3 ps
hold at SS and FF                   +23.0, +4.9 ps             +14.2, +4.3 ps
worst clock pin at SS               63.6 ps                    67.1 ps
core skew (sign-off)                44.2 ps                    71.0 ps
register arrival spread, SS and FF  47.7, 54.2 ps              78.5, 76.6 ps
insertion delay at SS, mean         core 345.9, cfg 357.4 ps   core 349.2, cfg 390.9 ps
insertion delay at FF, mean         core 196.9, cfg 234.1 ps   core 200.2, cfg 249.9 ps
power at TT                         99.8 mW                    99.7 mW
static IR drop                      0.70% (4.9 mV)             0.70% (4.9 mV)
trunk wire on M6 and M7             99.2%                      99.3%
SLVT share                          8.2%                       5.7%
global route overflow               304 tracks on 293 edges,   219 tracks on 214 edges,
                                    230 after repair           190 after repair
detailed route violations           0                          0
cell area                           10,443 um2                 10,569 um2
==================================  =========================  =========================

The insertion delays are the mean register clock arrivals of the router's
clock report, source latency included. The overflow counts tracks over the
adjusted capacity at the end of the first global route and after its repair;
every such edge still had free tracks, and no edge was short of tracks.

Left open and not run
---------------------

* Hold at FF is +4.3 ps, less than release 1.1's +4.9 ps, and the skew is
  78.5 ps against the 80 ps limit. Neither was worked on after the trunk
  spacing.
* The ``cfg_clk`` registers now arrive 41.7 ps after the ``core_clk`` mean at
  SS (11.5 ps in release 1.1), because the delay chain moved with the spacing
  rule. Sign-off's crossing and timing checks pass with it.
* The spare groups near ``u_cfg`` were counted by the stage, not re-checked
  by hand after the last layout.
* No router at a top has read the abstract, and no metal-only ECO has yet been
  made from the spares.
