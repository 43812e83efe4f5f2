Placement of the first full synthesis
=====================================

The first run of the flow on the full RTL (19 files, 32 lanes) took the design
through synthesis, floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement. The floorplan came out at 316 x 157 um of core
with the 16 macros in the north band, six blocked channels and 52% of the core
filled by the synthesized cells (counted with their scan twins) and the macros.

The first placement missed the period at the slow corner by 82.5 ps, 20 ps beyond
the allowance for placement. Its worst paths were these, with their slack in ps
at SS under the grade's derates and 40 ps of uncertainty, and their depth in
cells, buffers included::

    -82.5  49  u_sequencer.operand_sum_mode  ->  g_lane[9].u_lane.operand_b[6]
    -65.0  30  u_softmax.distance[1]         ->  u_softmax.exponent[23]
    -62.5  27  u_bilinear.g_group[0].g_lane[5].feature[0] -> u_bilinear.g_group[0].g_lane[5].sum[3][23]
    -54.7  34  u_bilinear.stage_first        ->  u_bilinear.g_group[0].g_lane[10].sum[3][23]
    -47.6  32  u_sequencer.project_config[56] -> u_project.scaled_y[18]

The worst path is a fan-out fault rather than logic. One sequencer register selects
the bank-word multiplexer of both lane groups (256 select inputs spread over about
250 um), and placement had buffered it as a chain of 40 buffers that took 1,000 ps.
The other paths are arithmetic in one cycle (the exponent of the softmax and the
bilinear multiply-accumulate).

Two changes went into the next run. Synthesis ran at high effort, and the flow
repairs setup at placement, after the design repair and before detailed placement,
so that the clock tree starts from a placement that meets the period. The repair
rebuilt the buffer chain as a tree and resized or swapped the threshold of 30,000
cells.

=====================  =============  =============
figure                 first run      second run
=====================  =============  =============
WNS at SS              -82.5 ps       +41.3 ps
TNS at SS              -2,773.7 ps    0
cells (taps aside)     84,277         81,784
SLVT share             5.0 %          6.2 %
utilization (placed)   54.9 %         54.5 %
=====================  =============  =============

After the second run the worst path is
``u_sequencer.stage_first[7] -> g_lane[11].u_lane.accumulator[27]`` at +41.3 ps
with 35 cells. The long paths above stay in the RTL and are listed for its owner,
and the flow does not hide them with exceptions or copies of registers.

The floorplan and scan check passed on the second run (16 chains over 13,741
flops, one of them on cfg_clk), and so did the CI checks of both modes' constraints,
the macros and the supplies. The early sign-off run (lock, placement, exceptions,
sdc) passed after the scan and test ports took bounds in place of port delays. Its
constrained check first failed in shift mode on the functional inputs, which now
carry bounds as well. Hold was not judged at this stage.

Later runs changed placement twice more. Global placement had strung the fan-out of
the same sequencer registers as chains of 40 buffers again (-52.7 ps once the clock
wire estimate changed), so the flow now strips those chains before the placement
repair and lets repair build trees. The west macros moved to the band's bottom edge
and every port buffer is kept. The placement of the latest full run:

=====================  =============
figure                 latest run
=====================  =============
WNS at SS              +36.8 ps
TNS at SS              0
cells (taps aside)     78,954
flops                  13,461
SLVT share             5.5 %
utilization (placed)   54.3 %
=====================  =============

Its worst paths are arithmetic in one cycle, all met: the bilinear
multiply-accumulate (+28 to +35 ps, 30 cells), the reciprocal multiply of the
projection (+29 ps, 28 cells) and the 13 x 8 lane product (+32 ps, 27 cells).

The RTL then took LANES = 16 and a copy of the operand select for each lane group,
which removed the fan-out of the first run's worst path. The core shrank to
307 x 152 um. Placement of that netlist:

=====================  =============
figure                 16 lanes
=====================  =============
WNS at SS              +60.8 ps
TNS at SS              0
cells (taps aside)     67,690
flops                  11,791
SLVT share             7.8 %
utilization (placed)   53.8 % (51.7 % at the floorplan)
=====================  =============

Its worst paths are the 13 x 8 lane products (+60.8 to +79.7 ps, 23 to 29 cells),
the level scaling of the projection (+73.4 ps, 30 cells) and the bilinear
accumulate (+79.7 ps, 30 cells). Repair had put an inverter pair on one scan input,
which the floorplan check first read as a broken chain. It now follows chains
through inverters.
