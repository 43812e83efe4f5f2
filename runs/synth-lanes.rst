Lane count from the first synthesis
===================================

The plan sets ``LANES`` to the legal value whose synthesized logic-cell count,
buffers and ties aside, is nearest 50,000. The full RTL (commit f0242f3, every
unit at full size with all 16 macros) was synthesized at both values with the
project's synthesis script at the slow corner, flat, with registers kept, in
two runs that differ only in the default of ``LANES`` in the top.

============================  ===========  ===========
figure                        32 lanes     16 lanes
============================  ===========  ===========
instances                     62,319       54,541
buffers                       463          431
ties                          17           17
logic cells                   61,839       54,093
registers                     13,464       11,791
cell area                     24,204 um2   22,981 um2
SLVT share                    6.2 %        5.8 %
============================  ===========  ===========

At 16 lanes the count is 4,093 from 50,000, against 11,839 at 32, so ``LANES``
is 16. The count per unit, from a synthesis with the unit hierarchy kept, shows
where the difference lies. The MAC lanes halve, and the rest barely moves.

==================================  ===========  ===========
unit                                32 lanes     16 lanes
==================================  ===========  ===========
``cva_mac_lane`` (all lanes)        13,634       6,820
``cva_score_tree``                  5,288        4,798
``cva_normalize``                   5,982        4,311
``cva_softmax``                     3,841        3,825
``cva_stream_out``                  2,683        2,683
``cva_sequencer``                   2,027        2,024
``cva_bilinear``                    17,691       17,691
``cva_project``                     9,365        9,365
``cva_feat_rx``                     1,897        1,897
``cva_stream_in``                   1,672        1,672
``cva_cfg``                         1,402        1,402
``cva`` (top-level muxes)           829          843
==================================  ===========  ===========

The front-end units do not depend on ``LANES``, and their counts come from
synthesis of each unit alone. The hierarchical counts add up to more than the
flat ones, because flat synthesis shares logic across the unit boundaries.

At 16 lanes the score and sum passes take 16,384 cycles each. The testbench's
sustained workload (sign-off's bench check) measured 20,486 cycles a head at 32
lanes before the change and 36,870 after it, which the goal scales to 20,486 at
32 lanes, within its 20,500.
