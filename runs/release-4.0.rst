Release 4.0, first part
=======================

Release 4.0 is the 32-lane derivative: release 2.0.1's function with
``LANES`` = 32, at the mission's 800 MHz targets, in an outline of its own
(plan, section "The 32-lane derivative"). This first part takes it from the
copy of the RTL to a first full pass. Its closure, hand-off and release follow
in a second part, once the outline goal that this record derives joins the
limits. Every figure below comes from the development build of commit
734c91b, the layout of attempt 2 below unless a row says otherwise.

Bench at 32 lanes
-----------------

The locked bench ran on the derivative's copy (``make rel4-src``) before any
layout: ``signoff run signoff/cva32.toml --only
lock,design,bench,coverage,mutants`` passed with every one of release 2.0.1's
twelve sign-off runs, ``FIGURE lanes 32`` and 20,486 head cycles (goal 20,500),
so the 32-lane branches (``g_whole``, the score write delay of 8) work as
written. Coverage passed (100% lines, 99.6% branches), and the mutant draw
passed its bars with three survivors, which the document "Release 4.0 tests"
covers: a bench check of score bank reads (survivor 12), release 2.0.1's proof
of the V sum (survivor 28) and a new proof of the U sum (survivor 29). No test
failed, so signoff/pending stays empty.

First synthesis
---------------

The derivative was synthesized flat at the slow corner with the mission's
constraints, and again with the unit modules kept to count the cells by unit
(``make rel4-synth-units``, ``make rel4-unit-cells``). Release 2.0.1's second
copy at 16 lanes is beside it.

===========  ==========  ==========
figure       32 lanes    16 lanes
===========  ==========  ==========
instances    62,393      54,521
buffers      460         454
ties         17          17
logic cells  61,916      54,050
registers    13,466      11,793
cell area    24,219 um2  22,988 um2
SLVT share   6.1%        5.6%
===========  ==========  ==========

The cell area holds the 16 macros (15,342.3 um2). The 32-lane count is 0.14%
under the derivative's estimate of 62,000 logic cells and 77 cells over the
record "Lane count from the first synthesis" (61,839 at commit f0242f3), which
came before release 1.1's and 2.0.1's patches. The planned size stands.

============================  ========  ========
unit                          32 lanes  16 lanes
============================  ========  ========
``cva_mac_lane`` (all lanes)  13,957    7,034
``cva_score_tree``            5,246     4,669
``cva_normalize``             5,774     4,169
``cva_softmax``               3,741     3,745
``cva_stream_out``            2,668     2,669
``cva_sequencer``             2,007     2,015
``cva_bilinear``              16,345    16,364
``cva_project``               8,509     8,508
``cva_feat_rx``               2,235     2,245
``cva_stream_in``             1,676     1,678
``cva_cfg``                   1,562     1,549
``cva`` (top-level rest)      787       809
total                         64,507    55,454
============================  ========  ========

The MAC lanes double, the normalizer grows by 1,605 cells and the score tree by
577, and nothing else moves. Kept borders stop logic sharing, so the unit
counts add up to more than the flat count.

Outline
-------

``flow/outline.tcl`` runs before the floorplan and prints the derivation:

::

    outline: 572 rows, 5800 sites: core 313.200 x 154.440 um, 63 spare groups, 53.20 % full
    outline: 580 rows, 5880 sites: core 317.520 x 156.600 um, 65 spare groups, 51.76 % full
    outline: 588 rows, 5960 sites: core 321.840 x 158.760 um, 68 spare groups, 50.39 % full
    outline: cells with scan 10180.0 um2, 65 spare groups of 3.31 um2 (215.1 um2), macros 15342.3 um2
    outline: 580 rows and 5880 sites, core 317.520 x 156.600 um, die 321.840 x 160.920 um (ratio 2.0000), 51.76 % full at the floorplan

=====================================  ================================
figure                                 value
=====================================  ================================
cell area with scan twins              10,180.0 um2
planned spares                         65 groups, 215.1 um2
macro area                             15,342.3 um2
rows and sites                         580 rows of 0.27 um, 5,880 sites
core                                   317.520 x 156.600 um (49,723.6 um2)
die                                    321.840 x 160.920 um (51,790.5 um2)
utilization at the floorplan, planned  51.76%
utilization at the floorplan, placed   51.74% with the 62 groups placed
=====================================  ================================

The spare stage placed 62 groups (1,612 spares and 124 tie cells, 205.2 um2),
three fewer than planned, because it counts only the 23 um squares that hold
logic. The floorplan check read 51.74%. The die area of 51,790.5 um2 is the
figure that the outline goal of the second part is to take.

Floorplan and placement
-----------------------

The floorplan is release 2.0's arrangement on the new outline
(``runs/pictures/cva_rel4_plan.svg`` before the first run), with 53.24 um
between the bank groups in place of 42.87 um. The floorplan check passed on
the derivative's settings: the outline, 51.74% at the floorplan, the six
channels and the bank order, 907 south pins in the bridge's order, and 16
chains over all 13,462 scan flops.

The first placement at 1.25 ns, with scan flops, clock gates, the grade's
derates and the uncertainty in, had no failing endpoint: worst setup +57.3 ps
at SS with ideal clocks. The request's bar of about 5% of the period was met
from the first run, so no class needed a fix and no RTL change was made. The
worst endpoints fall in three groups:

::

    57.3  27 g_lane[10].u_lane.operand_b[3]$_DFF_P_/QN g_lane[10].u_lane.product[19]$_DFF_P_/D
    65.8  36 g_lane[26].u_lane.product_first$_DFF_P_/QN g_lane[26].u_lane.accumulator[27]$_DFF_P_/D
    72.2  34 u_project.clamp_level[1]$_DFF_P_/QN u_project.pixel[3][20]$_DFF_P_/D
    78.4  30 u_project.recip_second$_DFF_P_/QN u_project.partial_low[32]$_DFF_P_/D

* the MAC lanes' multipliers and accumulators, register to register inside a
  lane;
* the projection's clamp and reciprocal multiplier, as at 16 lanes;
* none of the three classes that the plan expected (the operand select, the key
  bank read data, the score tree) is among the 14 worst paths.

The placer did not put the MAC lanes under their bank groups, as the plan drew
them. It put all 32 lanes in the space between the groups, lanes 0 to 15 on the
west half and 16 to 31 on the east half, beside the score tree and the
normalizer that read every lane (``runs/pictures/cva_rel4_lanes.svg``). The
bank words reach them through the channel mouths, 40 to 85 um away, and still
meet timing. The picture by unit is ``runs/pictures/cva_rel4_units.svg``.

The tree then cost what the plan estimated. After the tree and its first
repair the worst setup was +2.6 ps, 55 ps below placement, and the threshold
and sizing step took it to +61.4 ps (SLVT share of the logic cells 6.7%).

Layout attempts
---------------

Each attempt reached GDS, which the flow does in about five minutes here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Change
     - Result
   * - 0
     - a floorplan check called with the mission's settings on the
       derivative's folder, and a bench build without the derivative's
       patches, rebuilt the folder's synthesis and the copy for 16 lanes
     - discarded; the checks now run through ``make rel4-check-floorplan``
       and the copy through ``make rel4-src``, and the placement was run again
   * - 1
     - release 3.0's tree settings (SLVT tree, 40 ps skew bound, three delay
       stages, trunk pins 9 um apart, feed copies beyond 40 um), hold margin
       10 ps, 60 ps clock transition aim from the tree stage on
     - routed clean, flow setup +16.2 ps and hold +8.5 ps; global route 362
       tracks over the adjusted capacity on 352 edges, none short of tracks;
       sign-off passed 30 checks and failed only its record (no row yet),
       setup +26.3 ps, hold +23.7 ps at SS and +8.8 ps at FF; every own check
       passed but the clock wiring check, which found five M5 segments of
       ``clknet_5_6__f_core_clk`` (11.7 um) away from pins, where the router
       joined leaf buffers 8.5 and 10.2 um from other trunk pins
   * - 2
     - trunk pins 12 um apart
     - routed clean, flow setup +65.5 ps and hold +8.1 ps; global route 363
       tracks on 353 edges, none short of tracks; one trunk segment left away
       from pins, 0.92 um of M5 into the pin of
       ``clkbuf_2_3__f__014943_`` under an M6 strap; sign-off passed every
       check (SIGNOFF PASS, 30 checks, in the run with ``--record`` that wrote
       the derivative's row of runs/signoff.csv): setup +71.2 ps, hold +22.1 ps
       at SS and +8.4 ps at FF; the own clock transition check failed on one
       pin, ``clkbuf_2_1__f__014940_/A`` at 71.4 ps, the far end of a 100 um
       net from the root buffer of the softmax gate's branch (a BUFx24); kept
       as the first pass; a plain run on the same build after the row was
       committed passed all 31 checks, the record among them
   * - 3
     - no two tree cells more than 50 um apart (``-distance_between_buffers
       50``), in a scratch folder
     - routed clean, flow setup +43.9 ps and hold +8.0 ps; the worst clock pin
       59.8 ps, but six trunk segments (12.3 um) away from pins on four nets of
       a deeper tree (294.7 ps of insertion at the tree stage against 256.0 ps),
       and hold at -0.5 ps before the tree stage's last repair; not kept, and
       left to the second part with the trunk rule

Each attempt from 1 on routed without detailed-route violations, and each
global route ended with about 360 tracks over the adjusted capacity, all on
edges that still had free tracks. Attempt 3 changed the tree and nothing
before it.

First full pass
---------------

Release 2.0's figures come from its record (the 16-lane base at 800 MHz),
release 4.0's from the development build of attempt 2: sign-off's report, the
router's clock report and the own checks (``make rel4-own-checks``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 4.0, first pass
   * - Setup at SS, worst and total
     - +23.3 ps, 0
     - +71.2 ps, 0
   * - Hold at SS and FF
     - +14.2 ps, +4.3 ps
     - +22.1 ps, +8.4 ps
   * - Worst clock-network pin at SS (own check)
     - 67.1 ps
     - 71.4 ps at ``clkbuf_2_1__f__014940_/A``, one pin over 70 ps
   * - Core skew (sign-off)
     - 71.0 ps
     - 51.1 ps
   * - Register arrival spread over both clocks, SS and FF (own check)
     - 78.5 ps, 76.6 ps
     - 49.0 ps, 44.7 ps
   * - Mean register arrival at SS, ``core_clk`` and ``cfg_clk``
     - 349.2 ps, 390.9 ps
     - 264.1 ps, 264.5 ps
   * - Mean register arrival at FF, ``core_clk`` and ``cfg_clk``
     - 200.2 ps, 249.9 ps
     - 178.3 ps, 193.3 ps
   * - ``cfg_clk`` offset from the ``core_clk`` mean, SS and FF (own check)
     - 41.7 ps at SS
     - +0.4 ps, +15.0 ps (bounds 15 ps and 30 ps)
   * - SLVT share and count (own check)
     - 5.7%
     - 6.87%, 6,119 of 89,095
   * - Hold buffers in the final layout
     - 6,611 (release 2.0.1, the same layout)
     - 9,111
   * - Power at TT over the workload
     - 99.7 mW
     - 104.93 mW
   * - Macros, registers, clock tree, other logic
     - 85.8, 7.5, 3.2, 3.1 mW (release 1.0.1's split)
     - 85.83, 9.32, 4.33, 5.44 mW
   * - Leakage, included above
     - 2.1 mW
     - 2.15 mW
   * - Static IR drop, VDD
     - 0.70% (4.9 mV)
     - 0.99% (6.95 mV)
   * - Placed instances, no fill or taps
     - 76,439 with 1,300 spares and 100 ties
     - 89,095 with 1,612 spares and 124 ties
   * - Utilization at the floorplan and routed
     - 52.05%, 55.6%
     - 51.74%, 55.9%
   * - Wire length
     - 493,045 um (release 2.0.1)
     - 553,156 um
   * - Trunk wire on M6 and M7 (own check)
     - 99.3%, no segment away from pins
     - 99.3%, one segment of 0.92 um away from pins
   * - Scan chains
     - 15 of 759 to 762, ``cfg_clk`` chain of 373
     - 15 of 867 to 874, ``cfg_clk`` chain of 374
   * - Head cycles
     - 36,870
     - 20,486

The insertion delays are the mean register clock arrivals of the router's
clock report, source latency included. The power split comes from sign-off's
instance report with ``scripts/power_split.py``, the macros' share adding the
limits' 48 mW, so the macro figures are estimates, as are the macro paths in
every slack. Power rises by 5.2 mW, in the registers, the clock tree and the
lanes' logic, while the head takes 44% fewer cycles. The SLVT tree takes 85 ps
off the mean insertion delay at SS.

The spare check passed on the final layout: 62 groups, every logic cell within
30 um of every spare type (worst 27.30 um). The parasitics check passed on the
router's extraction against sign-off's (resistance -1.7% and -2.5%,
capacitance +8.6% and +8.5% on the signal and clock nets). The other own checks
passed: scan shift through all 16 chains, the four-state checks on the RTL and
both netlists, the skew, grade, SLVT and floorplan checks, ``qry_tready``
around a stop, and the scan enable check.

Scan enable
-----------

``make check-scan-enable`` timed ``scan_en`` from shift to capture with the
tester's window at 1.0 ns to 5.0 ns after the last shift edge:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, SS (FF)
     - Release 2.0.2
     - Release 3.0
     - Release 4.0, first pass
   * - Enable pins reached, of the netlist's
     - 11,796 of 11,796
     - 11,796 of 11,796
     - 13,469 of 13,469
   * - Latest arrival from the port
     - 0.796 ns (0.398 ns)
     - 0.663 ns (0.346 ns)
     - 0.759 ns (0.379 ns)
   * - Earliest arrival from the port
     - 0.093 ns (0.051 ns)
     - 0.072 ns (0.040 ns)
     - 0.066 ns (0.039 ns)
   * - Late side slack, capture edge
     - +4,406.8 ps (+4,704.5 ps)
     - +4,472.3 ps (+4,756.2 ps)
     - +4,373.2 ps (+4,701.9 ps)
   * - Early side slack, last shift edge
     - +604.0 ps (+724.7 ps)
     - +737.2 ps (+782.0 ps)
     - +724.6 ps (+774.9 ps)
   * - Hold need (least minimum delay)
     - 0.396 ns (0.275 ns)
     - 0.263 ns (0.218 ns)
     - 0.275 ns (0.225 ns)

Each release was timed on sign-off's extraction of its final layout: releases
2.0.2 and 3.0 in the clean checkout's ``make signoff`` of commit a50229f
(and again, with the same figures, in that of commit f7c84f2), release 4.0 in
the development build (on release 3.0's hand-off parasitics the
hold need is the same 0.263 ns). The enable pins count the scan flops and the seven
clock gates; free spare flops, tied low, are left out. The worst hold pins are
``cfg_clk`` flops, which the shift constraints' 100 ps source latency and
58 ps of uncertainty between the clocks put last. ``make check-scan-enable-bad``
failed on a netlist with ``u_cfg.bresp_reg[1]``'s enable tied low and on a
minimum delay 25 ps short of the measured need, on each release.

Rebuild from an empty build folder
----------------------------------

The development build was lost after the first pass, and the derivative was
built again from an empty folder at commit 60bc49e (``make rel4-gds``, 4
threads, 4 min 23 s to GDS). On the rebuilt layout:

* ``make rel4-signoff-run`` first failed one check, ``frozen``: release 2.0.1's
  final DEF, which holds the ports and pin order, had not been built, and the
  target did not ask for it. The target now rebuilds releases 1.0.1 to 2.0.1 to
  their recorded checksums first (commit 75f2542). Every other check passed,
  the record among them.
* With that, a full run at commit f7c84f2 passed all 31 checks (SIGNOFF PASS,
  28 min 49 s), with setup +71.2 ps and hold +8.4 ps at FF as before. Its
  record check held every figure of the committed row.
* The own checks (``make rel4-own-checks``, commit f7c84f2) gave the same
  verdicts and figures as above. The clock transition check (71.4 ps at
  ``clkbuf_2_1__f__014940_/A``) and the clock wiring check failed, and the
  rest passed, the scan enable figures among them. The grade, clock
  transition and scan enable checks failed on their bad inputs, as they must.

Pictures
--------

* ``runs/pictures/cva_rel4_routed.png``: the routed layout (``make
  rel4-pictures``).
* ``runs/pictures/cva_rel4_lanes.svg``: where each MAC lane lies, from the
  registers' names and the small nets around them.
* ``runs/pictures/cva_rel4_units.svg``: the placement by unit.
* ``runs/pictures/cva_rel4_plan.svg``: the planned floorplan.

Sign-off's report excerpt and worst paths are in
signoff/reports/cva32-734c91b.txt and worst-paths-rel4-734c91b.txt.

Earlier releases
----------------

A clean checkout of commit a50229f with an empty build folder ran ``make
signoff`` in 81 min 9 s, exit 0, and one of commit f7c84f2 in 99 min 3 s, exit
0, with other runs beside it on the machine
(signoff/reports/make-signoff-f7c84f2.txt). Each rebuilt releases 1.0.1, 1.1, 2.0, 2.0.1 and
3.0 to their recorded final DEF checksums, signed off release 2.0.1 (SIGNOFF
PASS, 30 checks) with release 2.0.2's hand-off checks and release 3.0 (SIGNOFF
PASS, 31 checks) with its own checks, views and bench as before, and passed the
scan enable check on releases 2.0.2 and 3.0 and the derivative's survivor
checks (``make rel4-survivors``).

Left open and not run
---------------------

* One clock pin is over the 70 ps limit (71.4 ps at SS on the own check's
  extraction), and one trunk segment of 0.92 um leaves M6 and M7 away from
  pins. Attempt 3 shows that a bound on the tree's spans takes the first away
  and brings more trunk segments, so both are left to the second part, with
  the trunk rule. Sign-off's electrical check, which holds clock pins to the
  data limit, passed.
* The plan's 60 ps clock transition aim was missed at 23 pins (60.0 to
  71.4 ps). The flow's repairs after the tree did not bring them under it, and
  the cause was not traced; the router's extraction reads the clock nets' total
  capacitance 8.5% above sign-off's, so it is not the extraction alone.
* The views, the stand-alone constraints and their checks (``make
  rel4-check-views``), the bench on the final netlist and ``--release`` were
  not run: they belong to the second part, once the outline goal is locked.
  ``make rel4-handoff`` wrote the views for the parasitics check only.
* Hold at FF is +8.4 ps against the plan's 10 ps aim; 9,111 hold buffers, 38%
  more than release 2.0.1's, with the flow's hold margin raised from 5 ps to
  10 ps.
* The MAC lanes sit between the bank groups, not under them as the plan drew
  them, and the plan was not changed before the second part.
* The slack of each class after the tree and before the stage's repair was not
  recorded; only the worst after the first repair (+2.6 ps) is.
