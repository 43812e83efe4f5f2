Grid vias and the DRC deck
==========================

The power grid of cva has M5 and M6 straps over the rails, M8 and M9 straps on top,
and two via stacks that join them: M6 to M9 over the standard cells, and M5 to M8
over the SRAM macros. The first full sign-off run, on the routed layout of commit
a5c0d90, failed DRC on three rules that stock ASAP7 blocks never break. All three
came from those via stacks::

    fail rule/M6.W.2: 40 of 'Max. vertical width of M6 : 640nm' at (174.08, 128.56) in cva, (173.88, 136.76) in cva, (127.90, 104.36) in cva and 37 more; stock blocks have none
    fail rule/V6.S.1-2-3: 505 of 'Min. spacing between V6 : 45nm' at (63.76, 56.94) in cva, (63.76, 57.06) in cva, (63.76, 57.17) in cva and 502 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (127.90, 146.78) in cva, (127.90, 137.54) in cva, (187.38, 137.54) in cva and 7 more; stock blocks have none

The same run read 167 ps of slew at the inputs of the macro mouth buffers
(clkbuf_macro_13/A), which the flow has since mended by sizing up the tree cells
that feed them.

Causes
------

V6 spacing. On the 288 nm M6 straps pdngen fills the M6-to-M9 stack with V6 bars
of 288 by 32 nm (the cut class Vx_1p152). The bars lie along the strap, two end to
end under each M9 strap in each of three rows, and the generator raised their
pitch from the given 114 nm to 322 nm, the bar length plus the technology LEF's
34 nm. The deck wants 45 nm. Every marker triple, such as (63.76, 56.94),
(63.76, 57.06) and (63.76, 57.17), is the gap between the two bars in the three
rows of one stack.

M6 width. Over each macro the M5 straps (120 nm) reach the M8 straps (1.6 um)
through one column of 20 or 21 cuts at 78 nm pitch. The stack's M6 landing pad is
54 nm wide and 1.536 um tall. M6 runs horizontally, so that height is its width,
and the deck allows 640 nm. Each marker is the edge of such a pad, in pairs 192 nm
apart (the VDD and VSS straps of the macro grid).

V7 enclosure. In the same stacks the M7 pads are exactly one cut wide (32 nm), and
the 21 V7 cuts fill 1.592 um of the 1.6 um strap, so the first and last cut sit on
the ends of the pad. Those end cuts have no M7 on either pair of opposite sides.

The clock trunks' double-width rule on M6 and M7 plays no part, because none
of the markers lies on a trunk wire.

Fix
---

The changes are in ``flow/pdn.tcl``:

* The M6-to-M9 connection takes ``-cut_pitch {0.34 0.114}``, so the V6 bars stand
  52 nm apart end to end. The V7 and V8 cuts of the stack follow the same
  340 nm column pitch. The number of cuts is unchanged (3 rows by 2 columns).
* The macro grid's M5-to-M8 connection takes ``-max_rows 8``. The stack is then
  600 nm tall on M5, M6 and M7, centred on the M8 strap, and the end V7 cuts keep
  11 nm of M7 at their ends from the V6 level's pad.
* The macro grid's M5 straps stand 1.35 um apart instead of 2.7 um. With eight
  cuts a stack at 2.7 um, sign-off's drop rose from 0.75% to 1.12% (7.85 mV at
  u_calib.u_macro). At 1.35 um each net has two stacks of 8 cuts in every 2.7 um
  of M8 strap over a macro, against one of 20 before, and the drop is 0.70%.

Layout 1 has the first two changes and layout 3 all three. Each was built with
``make gds THREADS=8`` and kept in ``build/drc-layout-1`` and
``build/drc-layout-3``. You can repeat a check on such a copy with
``signoff run signoff/cva.toml -D layout=build/drc-layout-3 --only drc``.

Besides the deck, which runs on a sample of windows, the whole GDS was searched in
KLayout for the three faults: M6 shapes taller than 640 nm, V6 cuts closer than
45 nm, and V7 cuts without 11 nm of M7 on two opposite sides. The listed
coordinates were also looked at one by one.

Results
-------

Sign-off on layout 3::

    FAIL  drc          3 of 6 items passed, 321 s
            fail pending/rule/M6.W.2: nothing fails under the pending row cva:drc:rule/M6.W.2: remove the row
    PASS  slack        33 of 33 items passed, 155 s
    figures: period_ns=1.25 setup_slack_ns=0.029316 hold_slack_ns=0.008842
    PASS  ir           2 of 2 items passed, 457 s

The deck and the GDS checks pass. The drc check fails only on the rows of
``signoff/pending`` that still list the three rules, and the same holds for the
slew row of the electrical check. The deck also passed on a second sample of
windows on each layout (``--seed 2`` on layout 1, ``--seed 3`` on layout 3).

===========================================  ================  ================  ================
figure                                       layout a5c0d90    layout 1          layout 3
===========================================  ================  ================  ================
M6.W.2 markers (deck, 103 windows)           40                0                 0
V6.S.1-2-3 markers                           505               0                 0
V7.M7.EN.1 markers                           10                0                 0
M6 shapes over 640 nm tall (whole GDS)       1,050             0                 0
V6 gaps under 45 nm (whole GDS)              1,692             0                 0
V7 cuts not enclosed (whole GDS)             2,094 of 25,470   0 of 11,808       0 of 20,208
markers in the rules stock blocks break      40,636            38,946            41,088
sign-off setup slack                         +21.8 ps          +53.3 ps          +29.3 ps
sign-off hold slack                          +7.2 ps           +8.3 ps           +8.8 ps
worst slew at SS                             167.4 ps          139.2 ps          130.9 ps
sign-off drop                                0.75 %            1.12 %            0.70 %
final report's drop estimate at SS           not kept          2.8 %             3.6 %
clock trunk wire on M6 and M7                95.9 %            98.4 %            98.1 %
trunk segments below M6 away from pins       9                 1                 1
===========================================  ================  ================  ================

Both new layouts also carry the flow's changes since a5c0d90 (the sized-up feeds
of the mouth buffers, the leaf count of the tree and the split constraints), and
layout 3 the reset of the AXI4-Lite responses in the RTL, so the slack, slew and
trunk figures are not the grid's alone. The flow's own build was then made again
from the committed scripts, and the search of its GDS found none of the three
faults.

Open
----

* The rows ``cva:drc:rule/M6.W.2``, ``cva:drc:rule/V6.S.1-2-3``,
  ``cva:drc:rule/V7.M7.EN.1`` and ``cva:electrical:slew/*/SS`` of
  ``signoff/pending`` now match nothing and must be removed before drc and
  electrical can pass.
* One trunk segment (clknet_leaf_2_core_clk, 0.02 um on M5, in layout 3) still
  leaves M6 and M7, so ``scripts/clock_wiring.py`` fails.
* The deck ran on two samples of 103 of the die's 512 windows on each layout, and
  the search of the whole GDS covers the three rules alone. Layout 3 had no full
  sign-off run.
