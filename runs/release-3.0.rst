Release 3.0
===========

Release 3.0 is the 900 MHz grade of release 2.0.1: the same function, from the
second patched copy, laid out again at ``core_clk`` 1.111 ns and ``cfg_clk``
2.222 ns in release 2.0.1's outline, pins, pin order and abstract, with release
2.0's floorplan, supply grid, macro places and spare plan. The grade's
constraints (rel3/constraints) set the two periods and read the mission's files
unchanged, so every other bar stays in absolute time. The plan's section
"Release 3.0, the 900 MHz grade" gives the failing classes, the port budgets at
1.111 ns and the layout changes.

A clean checkout of commit 89f3235 with an empty build folder ran ``make
signoff`` in 51 min 27 s: it rebuilt releases 1.0.1, 1.1, 2.0 and 2.0.1 with
the final DEF checksums of their records (b3bd092f..., aca6d325...,
68b74bda..., 13b47f6a...), built release 3.0 to GDS and its views, and gave
SIGNOFF PASS on signoff/cva_rel3.toml (31 checks, the record and the four
faults among them), with every own check, the view check and the bench on the
final netlist (28 runs at 1.111 ns) passing and signoff/pending empty.
``signoff run signoff/cva_rel3.toml --release`` passed on the same build
(18 min 29 s). Release 3.0's final DEF has the checksum
0db5a4078103f025485a3d1e0c3ed25d there, in the development build and in a
second results folder of the development build. ``.ci/run`` passed from a
clean clone of commit fc7bcc6 with no home folder in 19 min 35 s, beside the
clean checkout's run. Excerpts of both runs are in
signoff/reports/cva_rel3-release-89f3235.txt and the worst paths in
signoff/reports/worst-paths-rel3-89f3235.txt.

Release 2.0.1 at 1.111 ns
-------------------------

Release 2.0.1's routed layout, timed at SS with its own parasitics under the
grade's constraints (``flow/grade_paths.tcl``, one worst path an endpoint,
sorted by ``scripts/grade_classes.py``), has 849 failing endpoints. Those
parasitics were release 2.0.1's as issued, with about 29% too much resistance;
on sign-off's extraction the same run gives 791 endpoints, worst -115.7 ps and
total -33.2 ns, in the same classes (run record "Release 2.0.2"):

::

   grade_classes: 849 endpoints in the report, worst -120.4 ps, total -39315.7 ps
   grade_classes: port-in         414 endpoints, worst  -120.4 ps, ..., hold buffers on their paths 2008, mean launch less capture clock 83.4 ps
   grade_classes: macro             6 endpoints, worst   -20.6 ps, ...
   grade_classes: hold-buffers      2 endpoints, worst   -48.9 ps, ...
   grade_classes: gated           420 endpoints, worst  -117.1 ps, ..., mean launch less capture clock 94.0 ps
   grade_classes: early-leaf        7 endpoints, worst   -92.0 ps, ...

The port class is ``qry_tvalid`` and ``res_tready`` into ``u_stream_in`` and
``u_stream_out``: the budget counts from the reference register, which
launches late-derated at 400.5 ps, against a capture register early-derated at
311.4 ps, and the worst path carries six hold buffers (243 ps). The gated class
is carry chains of up to 17 full adders captured on gated branches, 94 ps
earlier than the launch on average with the derates. No path between the
clocks and no output fails.

What closed each class
----------------------

Synthesis at 1.111 ns maps the logic much as at 1.25 ns (5,154 full adders
against 5,172, 138 more SLVT cells), so the classes were closed in the layout:

* The tree is built of SLVT buffers with a 40 ps skew bound. The mean register
  arrival at SS fell from 353 ps to 260 ps (sign-off), and the launch less
  capture clock on the worst port path from 89 ps to 47 ps.
* The tree stage's threshold and sizing step (``CVA_VT_MARGIN``) took setup on
  placement parasitics from +12.6 ps to +58.4 ps, with 457 more SLVT cells,
  before the stage's last hold repair:

  ::

     grade_vt: before setup 12.6 ps, hold 5.2 ps
     grade_vt: SL   5117 cells before,   5574 after
     grade_vt: SLVT share of the logic cells 7.56% (limit 32% of instances)
     grade_vt: after setup 58.4 ps, hold 5.2 ps

* After global routing, ``flow/hold_branches.tcl`` moves the hold buffers that
  sit behind a merge gate on a register under 60 ps of setup slack to the
  gate's other inputs that need them:

  ::

     hold_branches: 183 endpoints under 60 ps of setup slack, 666 hold buffers taken off and 1071 placed, 15 left where the critical input needs the chain for hold or another input cannot take its delay

  The port class then had 17 endpoints under 40 ps in place of 96, and hold
  rose from +3.7 ps to +8.8 ps at FF in sign-off.

The same 849 endpoints on the final layout, timed the same way on the flow's
own parasitics, all meet: the port class at +100.9 ps at worst, the macro class
at +98.9 ps, the hold-buffer class at +129.7 ps, the gated class at +17.4 ps
and the early leaves at +15.9 ps. The timer on the flow's parasitics reads
6 ps less than sign-off, whose worst setup path is the lane multiplier of the
gated class (``g_lane[5].u_lane.operand_b[2]`` to ``product[19]``, +21.8 ps).
Of the port paths, 17 remain under 40 ps, the worst at +24.2 ps
(``qry_tvalid`` to ``u_stream_in.beat_data[30]``, one of the 15 registers
whose chain could not move, with six hold buffers).

Layout attempts
---------------

Each attempt was judged on the routed database, which the flow reaches in about
ten minutes here, and on sign-off's slack and electrical checks (``--only
slack,electrical``, own --out) where it routed clean.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Change
     - Result
   * - 1
     - release 2.0's settings at 1.111 ns (RVT tree, 60 ps skew bound, six
       ``cfg_clk`` delay stages)
     - routed, flow setup +15.1 ps and hold +7.0 ps, 5,317 and 1,635 hold
       buffers at the tree and global routing; the post-route stage stopped on
       three clock pins at 70.4 to 71.5 ps
   * - 2
     - SLVT tree, 40 ps skew bound, two delay stages
     - tree stage only: 3,725 hold buffers; ``cfg_clk`` 28.3 ps before the
       ``core_clk`` mean at SS, 0.2 ps at FF, on placement parasitics
   * - 3
     - three delay stages
     - routed clean; sign-off +27.0 ps setup, +5.9 ps hold; a full sign-off run
       passed 29 checks, the record having no row; spread 65.6 ps SS, offset
       +2.2 ps; the own clock wiring check failed on 9 trunk segments away from
       pins, where the router joined leaf buffers 6.6 to 8 um apart on M4 and M5
   * - 4
     - trunk buffers 9 um apart
     - one segment left away from pins, and two mouth buffer inputs at 72.2 and
       73.1 ps
   * - 5
     - far mouth buffers fed from 45 um
     - no segment away from pins; the feed copy on ``clknet_3_0_0_core_clk``
       took two level-4 inputs to 75.4 and 76.2 ps
   * - 6
     - the tree builder's slew aim scaled to 0.75
     - the same layout as attempt 5: the aim did not bind
   * - 7
     - the drivers under the feed copies sized to BUFx24
     - routed clean; sign-off +22.1 ps setup, +3.7 ps hold; spread 68.2 ps
   * - 8
     - threshold and sizing step toward 40 ps at the tree stage
     - sign-off +20.5 ps setup, +3.7 ps hold: the gain at placement did not
       reach the routed port paths
   * - 9
     - hold buffers moved at the tree stage
     - no register qualified; the same as attempt 8
   * - 10
     - hold buffers moved after global routing
     - sign-off +21.8 ps setup, +8.8 ps hold, no pin over a limit, no trunk
       segment away from pins; kept (first try stopped on a destroyed cell
       that the loop still held, mended before this run)

Before and after
----------------

Release 2.0.1's figures come from its record and its development sign-off
report; release 3.0's from the development build of commit 89f3235 (sign-off's
report, the clock report and the own checks), which the clean checkout of the
same commit repeated with the same final DEF, slacks and power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0.1 at 1.25 ns
     - Release 3.0 at 1.111 ns
   * - Setup at SS, worst and total
     - +25.6 ps, 0
     - +21.8 ps, 0
   * - Hold at SS and FF
     - +14.2 ps, +4.3 ps
     - +26.0 ps, +8.8 ps
   * - Worst clock-network pin at SS (own check)
     - 67.1 ps
     - 70.0 ps, ``clkbuf_4_3__f_core_clk/A``, none over
   * - Core skew (sign-off)
     - 71.1 ps
     - 58.1 ps
   * - Register arrival spread over both clocks, SS and FF (own check)
     - 79.0 ps, 76.7 ps
     - 68.2 ps, 50.6 ps; registers alone 55.9 ps, 46.0 ps
   * - Mean register arrival at SS, ``core_clk`` and ``cfg_clk`` (sign-off)
     - 353.4 ps, 390.4 ps
     - 260.3 ps, 255.3 ps
   * - Mean register arrival at FF, ``core_clk`` and ``cfg_clk`` (sign-off)
     - 199.7 ps, 247.4 ps
     - 174.4 ps, 186.7 ps
   * - ``cfg_clk`` offset from the ``core_clk`` mean, SS and FF (own check)
     - 41.9 ps at SS
     - -2.9 ps, +13.0 ps
   * - SLVT share and count (own check)
     - 5.70%, 4,354
     - 7.10%, 5,476
   * - Hold buffers in the final layout
     - 6,611
     - 6,925, of which 1,071 on moved branches
   * - Power at TT over the workload
     - 99.65 mW
     - 106.37 mW (goal 108 mW)
   * - Macros (their views and the limits' 48 mW)
     - 85.79 mW
     - 90.22 mW
   * - Registers, clock tree, other logic
     - 7.50, 3.24, 3.12 mW
     - 8.44, 4.16, 3.55 mW
   * - Leakage, included above
     - 2.12 mW
     - 2.14 mW
   * - Static IR drop, VDD
     - 0.70%
     - 0.76% (5.3 mV)
   * - Placed instances, no fill or taps
     - 76,439
     - 77,130
   * - Utilization routed (sign-off)
     - 55.6%
     - 55.7%
   * - Wire length
     - 493,045 um
     - 496,386 um
   * - Scan chains
     - 15 of 759 to 762, ``cfg_clk`` chain of 374
     - 15 of 758 to 762, ``cfg_clk`` chain of 374

The power splits come from sign-off's instance report with
``scripts/power_split.py``, the macros' share adding the limits' 48 mW. The
macro figures rest on typical-only views and the limits, so they are
estimates.

The 800 MHz part
----------------

Release 3.0's layout timed with release 2.0.1's configuration and constraints
(``make rel3-at-800``, sign-off's slack check with its own --out, development
build) meets the 800 MHz part in both modes at every corner:

::

   PASS  slack        36 of 36 items passed, 190 s
   figures: period_ns=1.25 setup_slack_ns=0.16081 hold_slack_ns=0.008835

Spares, abstract and checks
---------------------------

The spare stage placed release 2.0's 50 groups on the new placement: 1,300
spares and 100 ties, worst cover 25.49 um, every logic cell within 30 um of
every type. The abstract equals release 2.0's LEF (pins, supply straps and
obstructions), and no macro moved. ``make rel3-own-checks-bad`` failed every
check on its bad inputs, the new ``check-stop-tready`` on a ``cva_cfg`` whose
stream input ignores the dropped block's flag:

::

   check-stop-tready-bad: the check failed on the mutant, as it must: STOP_TREADY FAIL cycle 160: qry_tready 1, the rules give 0 (first beat of an anchor block, STOP_ON_ERR 1 and a dropped block's flag up)

Pictures
--------

.. image:: pictures/cva_rel3_routed.png
   :width: 700
   :alt: release 3.0 routed, M2 to M7 signal wires

.. image:: pictures/cva_rel3_vt.svg
   :width: 700
   :alt: release 3.0 with its SLVT cells and hold buffers by 4.32 um square

The hold buffers gather along the south edge, at the port registers of the
query and result streams, and the SLVT cells in the lanes and the bilinear
unit, where the carry chains are.

What was not done
-----------------

* The spread over both clocks is 68.2 ps at SS against the grade's 60 ps. The
  registers alone spread 55.9 ps. The clock pins of kv banks 0 and 2, fed from
  the feed copy beside them, take their clock up to 12.3 ps before the earliest
  register at SS (220.1 ps against 232.4 ps). Their mouth buffers were not
  trimmed. At FF the score banks 0 and 2 come 4.5 ps after the latest
  register.
* The worst clock-network pin is at 70.0 ps, on the limit: the input of a
  level-4 buffer whose net also feeds a mouth buffer copy.
* The tree stage's threshold step moved setup on placement parasitics, but not
  the routed port paths, which were then bound by hold buffers.
* The ``cfg_clk`` delay chain is set at SS. At FF the ``cfg_clk`` registers sit
  13.0 ps after the ``core_clk`` mean.
