Clock tree, routing and GDS
===========================

Nine runs took the full design from placement to a merged GDS, the last one with
LANES at 16. The tree builder balances the registers alone. The macros' clock pins
are held back and hung on the finished tree, the constraints are read again so that
the port budgets count from the mean clock arrival, and setup and hold are repaired
with the grade in force.
The trunk nets get the double-width, double-spacing rule and the layers M6 and M7.

Macro clock pins
----------------

In the first run each macro pin was hung on the input net of the nearest leaf cell
of the free-running tree. The score banks, the query banks and the anchor memory
sit beside gated logic, so their nearest free-running leaf lay 60 to 90 um away,
and hold repair started from::

    0 | ... | -372.796 | -30128.154 | g_score_bank\[2\].u_sbank.u_macro/wd_in[24]

It took 11,140 hold buffers. One clock buffer at each channel mouth, fed from the
net above the nearest free-running leaf, brought that to 7,304, but sign-off then
found 200 ps of slew at the pins high up the west channel::

    fail slew/func/SS: 7 pins over; worst u_abank.u_macro/clk 0.1997 ns (at most 0.15)

The last run gives each macro clock pin its own buffer below its channel, and stands
the anchor memory and the calibration table on the band's bottom edge, so that
their clock pins lie at the mouth. Sign-off's slew check then passes.

cfg_clk window
--------------

With the divider window at 150 to 250 ps the cfg_clk registers came 79 ps (SS) and
138 ps (FF) after the core_clk registers, beyond the 80 ps of core skew. At 50 to
150 ps, written as early and late source latency, sign-off read an output hold miss
on the AXI4-Lite read data, because the window then also set cfg_clk's launch
against its own reference register::

    fail output_hold/func/FF: -0.046293 ns (at least 0), u_cfg.rdata_reg[9]$_DFFE_PP_/QN to axil_rdata[9]

The window's middle (100 ps) is now the source latency and its half width (50 ps)
is added to the uncertainty between the two clocks, the only paths on which the
divider moves one edge against the other.

Other faults
------------

* Three M4 spacing faults sat where stacked macros abut, at pins next to the shared
  edge. A 1 um gap between stacked macros cleared them.
* The top straps at 0.4 um spacing broke the spacing that their length asks for
  (1 um), at every M8 and M9 strap.
* Sign-off found 12 ports without a buffer, because the scan ports had no loads
  when the ports were buffered and repair had removed others. Every signal port now gets a
  buffer after the chains are stitched, kept with dont_touch.
* The notch beside the calibration table held hold buffers far from the straps and
  read the worst ground drop (29 mV at SS). The column above the west macros is
  now blocked.

Figures
-------

Timing is sign-off's (``signoff run --only slack,electrical``, extracted, every mode
and corner). The drop is the final report's estimate at SS, 0.63 V, with the
platform's power and no macro power of its own.

==============================  ============  ============  ============  ============  ============
figure                          run 2         run 4         run 5         run 7         run 9
==============================  ============  ============  ============  ============  ============
lanes                           32            32            32            32            16
placed WNS at SS                +30.7 ps      +54.7 ps      +28.2 ps      +36.8 ps      +60.8 ps
hold buffers (tree, routing)    11,140        6,837, 2,062  5,651, 2,285  6,200, 1,773  5,237, 1,675
routing faults                  3             0             0             0             0
sign-off setup slack            not run       +40.0 ps      +12.0 ps      +27.8 ps      +25.4 ps
sign-off hold slack             not run       -46.3 ps      +3.1 ps       +8.3 ps       +6.4 ps
sign-off electrical             not run       2 fail        1 fail        pass          pass
estimated drop VDD / VSS at SS  8.0 / 3.7 %   3.0 / 4.7 %   2.5 / 2.3 %   3.7 / 3.4 %   3.1 / 3.0 %
sign-off drop                   not run       not run       not run       1.05 %        0.75 %
clock trunk wire on M6 and M7   96.8 %        97.7 %        95.6 %        96.3 %        97.2 %
==============================  ============  ============  ============  ============  ============

Sign-off's own drop check, at the workload's power with the macro power of the
limits, read 1.05% (7.3 mV at 104.4 mW) on run 7 and 0.75% (5.2 mV at 99.7 mW) on
run 9. On run 9 sign-off's placement, grid, macros, routing, power, drop and
clocks checks passed as well (clock skew 34.7 ps, latency 342 ps, clock slew
37 ps). The final report's estimate, at SS with
the platform's power, moves between 2.1% and 3.7% from run to run with the
placement of the hold buffers.

Run 9's clock report, from the extracted routed design, gives the register clock
arrival midway between early and late (registers, least, mean, most, spread)::

    core_clk  slow   11433    197.4    234.1    246.4     49.0
    core_clk  fast   11433    104.6    124.0    131.2     26.7
    cfg_clk   slow     374    180.4    182.1    182.9      2.6
    cfg_clk   fast     374    143.4    144.5    145.0      1.7

The core skew is 49.0 ps at SS and 26.7 ps at FF, and the cfg_clk registers sit
52 ps before (SS) and 21 ps after (FF) the core_clk registers, both inside the
80 ps. The macro clock pins arrive with the registers (233 to 257 ps late at SS).

Run 9 needed two more fixes. With the smaller core a BUFx4 of the tree fed six
mouth buffers 80 um away, and sign-off read 167 ps of slew at their inputs. The
flow now sizes such feeding cells up to BUFx16f. One hold buffer read 150.4 ps
against the 150 ps limit, where the flow's repair had seen it within. Repair now
keeps a tenth of the slew and load limits in hand.

Open
----

* Six short trunk segments (0.1 to 3.0 um in run 9) run on M5 and M4 away from any
  pin, where the vertical trunks on M7 meet the landing pads of the supply's
  M6-to-M9 via stacks under the M9 straps. ``scripts/clock_wiring.py`` fails on
  them. Two columns of cuts in those stacks took the trunk wire on M6 and M7 from
  95.6% to 98.5% on one netlist (97.2% in run 9). One column raised the drop
  estimate from 3.6% to 5.0%, and a trial that kept signal wires off M7 under every
  M9 strap moved 90 um more trunk wire onto M5 beside the pins. Neither was kept.
* In run 5 one port, res_tvalid, lost its buffer, because the buffer chain strip
  removed a port buffer that placement had named like a chain buffer. The strip leaves the
  kept port buffers alone since run 6.
* The DRC and LVS decks, antennas and the full sign-off run were not run here.
