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
of 288 by 32 nm (the cut class Vx_1p152). The bars lie across the strap, two
columns under each M9 strap, and the generator raised the column pitch from the
given 114 nm to 322 nm, the bar length plus the technology LEF's 34 nm. The deck
wants 45 nm. Every marker triple, such as (63.76, 56.94), (63.76, 57.06) and
(63.76, 57.17), is the gap between the two columns in the three rows of one stack.

M6 width. Over each macro the M5 straps (120 nm) reach the M8 straps (1.6 um)
through one column of 20 or 21 cuts at 78 nm pitch. The stack's M6 landing pad is
54 nm wide and 1.536 um tall. M6 runs horizontally, so that height is its width,
and the deck allows 640 nm. Each marker is the edge of such a pad, in pairs 192 nm
apart (the VDD and VSS straps of the macro grid).

V7 enclosure. In the same stacks the M7 pads are exactly one cut wide (32 nm), and
the 21 V7 cuts fill 1.592 um of the 1.6 um strap, so the first and last cut sit on
the ends of the pad. Those end cuts have no M7 on either pair of opposite sides.

The clock trunks' double-width rule on M6 and M7 plays no part: none of the
markers lies on a trunk wire.

Fix
---

Both changes are in ``flow/pdn.tcl``:

* The M6-to-M9 connection takes ``-cut_pitch {0.34 0.114}``, so the V6 bars stand
  52 nm apart across the strap. The V7 and V8 cuts of the stack follow the same
  340 nm column pitch. The number of cuts is unchanged (3 rows by 2 columns).
* The macro grid's M5-to-M8 connection takes ``-max_rows 8``. The stack is then
  600 nm tall on M5, M6 and M7, centred on the M8 strap, and the end V7 cuts keep
  11 nm of M7 at their ends from the V6 level's pad.

The layout was rebuilt from the floorplan with ``make gds THREADS=8`` and kept in
``build/drc-layout-1``. You can repeat the checks on that copy with
``signoff run signoff/cva.toml -D layout=build/drc-layout-1 --only drc``.

Besides the deck, which runs on a sample of windows, the whole GDS was searched in
KLayout for the three faults: M6 shapes taller than 640 nm, V6 cuts closer than
45 nm, and V7 cuts without 11 nm of M7 on two opposite sides. The listed
coordinates were also looked at one by one.

Results
-------

Sign-off on the new layout::

    PASS  drc          3 of 3 items passed, 572 s
    PASS  drc          3 of 3 items passed, 333 s        (--seed 2)
    PASS  slack        33 of 33 items passed, 176 s
    figures: period_ns=1.25 setup_slack_ns=0.05332 hold_slack_ns=0.008321

===========================================  ====================  ====================
figure                                       layout of a5c0d90     new layout
===========================================  ====================  ====================
M6.W.2 markers (deck, 103 windows)           40                    0
V6.S.1-2-3 markers                           505                   0
V7.M7.EN.1 markers                           10                    0
M6 shapes over 640 nm tall (whole GDS)       1,050                 0
V6 gaps under 45 nm (whole GDS)              1,692                 0
V7 cuts not enclosed (whole GDS)             2,094 of 25,470       0 of 11,808
markers in the rules stock blocks break      40,636                38,946
sign-off setup slack                         +21.8 ps              +53.3 ps
sign-off hold slack                          +7.2 ps               +8.3 ps
worst slew at SS                             167.4 ps              139.2 ps
clock trunk wire on M6 and M7                95.9 %                98.4 %
trunk segments below M6 away from pins       9                     1
sign-off drop                                0.75 %                1.12 %
===========================================  ====================  ====================

The new layout also carries the flow's changes since a5c0d90 (the sized-up feeds
of the mouth buffers, the leaf count of the tree and the split constraints), so
the slack, slew and trunk figures are not the grid's alone. The final report's
drop estimate at SS is 2.8% (17.7 mV), inside the 2.1% to 3.7% of earlier runs.

Open
----

* The electrical check passes on slew (0 pins over) but fails on its pending row
  ``cva:electrical:slew/*/SS``, which now matches nothing and must be removed from
  ``signoff/pending``, as must the three ``cva:drc:rule/*`` rows.
* One trunk segment (clknet_leaf_0_core_clk, 0.41 um on M5) still leaves M6 and
  M7, so ``scripts/clock_wiring.py`` fails.
* The macro stacks now hold 8 cuts each instead of 20, and sign-off's drop rose
  from 0.75% (5.2 mV) to 1.12% (7.85 mV at u_calib.u_macro). It is within the 2%
  limit, but above the figure of the layout of a5c0d90.
