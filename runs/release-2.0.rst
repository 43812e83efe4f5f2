Release 2.0 (in progress)
=========================

Release 2.0 lays out release 1.1's function again, with spare cells spread over
the logic, so that a fix after the base layers are taped out can be made in
metal only. It keeps release 1.1's die, core, ports, pin shapes and pin order.
This record is not yet a release: the layout builds and its own spare and
abstract checks pass, but no sign-off run has passed and no clean-checkout run
was made.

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

``make check-spare-cells`` on the final DEF of that layout gives
``groups 50, spare cells 1300, tie cells 100, logic cells 75111`` and a worst
cover of 25.81 um (``output588`` to an INVx1), and passes.
``make check-spare-cells-bad`` failed, as it must, on release 1.1's final DEF
(75,240 cells uncovered), on release 2.0 without its south-west group (30 cells
uncovered, worst 42.12 um at ``port_buffer_44``) and on release 2.0 with
``spare_g00_sdfhx1_0/CLK`` taken off its tie net. Its first run on the final
layout also failed on the tie load it had just been given: the rows split a
group's 62 inputs 29 and 33, and the limit was raised to 33 with the plan.

``make check-lef-match`` compares release 2.0's abstract with release 1.1's
built LEF (1,053 pins, 2 supplies, 1,110 shapes, every obstruction inside the
reference) and passes. ``make check-lef-match-bad`` failed on a moved
``qry_tdata[5]``, a moved VSS strap and a grown M4 obstruction.

The floorplan check gives 52.05% of the core at the floorplan with 165.5 um2
of spares, within one point of 52%, and ``100 spare flops, 0 of them on a
chain``.

``make release-checksums`` rebuilt releases 1.0.1 and 1.1 in the development
build after the flow's settings file became a variable, with final DEF
checksums b3bd092f72440744a48ea4c1144b32d4 and aca6d325d5d3b930ecea8cef55ae5ea2,
as recorded. That is not yet the clean-checkout run that the release needs.

First sign-off run
------------------

The first run of ``signoff/cva_rel2.toml``, on the layout of commit b966aa2,
passed 20 checks (slack, electrical, clocks, DRC, LVS, routing, mutants among
them) with setup +29.6 ps and hold +6.9 ps, and failed nine. Eight stopped at
one fault of the stage: each tie net had the name of its tie cell, and the
netlist reader refused the second declaration:

::

   ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created

Parasitics failed on the same 100 nets. The tie nets now end in ``_net``
(commit 3eb68f6) and the layout was rebuilt. The own scan check had failed on
the same names. The own clock transition check took the tied clock pins of
the spare flops for register clock pins on no clock net, and now leaves
``spare_*`` pins out. The own clock wiring check found three trunk segments on
M2 and M3 away from the pins of their nets in the new tree, which is open.

A full run on the rebuilt layout (commit 3eb68f6, 18 min 20 s) passed 29
checks, frozen, equivalence and gate simulation included, and failed only the
record check:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cva_rel2: run once with --record, and commit it
   SIGNOFF FAIL cva_rel2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Both misses stand in signoff/pending. Its own checks passed every check but
the clock wiring one. Setup, hold and cell area were those of the first run;
power was 99.7 mW.

Before and after
----------------

Figures of release 2.0 are from the development build of the commits named.

==================================  ===============  =========================
figure                              release 1.1      release 2.0
==================================  ===============  =========================
placed instances (no fill or taps)  75,256           76,527
spares and tie cells                none             1,300 and 100, 165.5 um2
utilization at the floorplan        51.7%            52.05% with spares
setup at SS                         +64.0 ps         +29.6 ps (3eb68f6)
hold at SS and FF                   +23.0, +4.9 ps   +6.9 ps (3eb68f6)
cell area                           10,443 um2       10,589 um2 (3eb68f6)
power                               99.8 mW          99.7 mW (3eb68f6)
==================================  ===============  =========================

Not yet run or not yet met
--------------------------

* The record check (no row for release 2.0) and the own clock wiring check
  (three trunk segments), and the bench on the final netlist outside
  sign-off's gate simulation.
* The clean-checkout ``make signoff`` and ``signoff run --release``.
* The equivalence proof of the placed netlist with the spare flops taken as
  unread registers, and its failing run on one changed gate (``equiv-bad``):
  written, not run. CI still runs the flow and proof of release 1.0.1.
* The mutant 30 proof, the remaining figures of the table (insertion delay,
  skew, power, IR drop, trunk wire, SLVT share, overflow, route violations),
  the views against flat timing and the integration notes' insertion delays.
