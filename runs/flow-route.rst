Clock tree, routing and GDS
===========================

Seven runs took the full design from placement to a merged GDS. The tree builder
balances the registers alone; the macros' clock pins are held back and hung on the
finished tree, the constraints are read again so that the port budgets count from
the mean clock arrival, and setup and hold are repaired with the grade in force.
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
* Sign-off found 12 ports without a buffer: the scan ports had no loads when the
  ports were buffered, and repair had removed others. Every signal port now gets a
  buffer after the chains are stitched, kept with dont_touch.
* The notch beside the calibration table held hold buffers far from the straps and
  read the worst ground drop (29 mV at SS). The column above the west macros is
  now blocked.

Figures
-------

Timing is sign-off's (``signoff run --only slack,electrical``, extracted, every mode
and corner); the drop is the final report's estimate at SS, 0.63 V, with the
platform's power and no macro power of its own.

==============================  ============  ============  ============  ============
figure                          run 2         run 4         run 5         run 7
==============================  ============  ============  ============  ============
placed WNS at SS                +30.7 ps      +54.7 ps      +28.2 ps      +36.8 ps
hold buffers (tree, routing)    11,140        6,837, 2,062  5,651, 2,285  6,200, 1,773
routing faults                  3             0             0             0
sign-off setup slack            not run       +40.0 ps      +12.0 ps      +27.8 ps
sign-off hold slack             not run       -46.3 ps      +3.1 ps       +8.3 ps
sign-off electrical             not run       2 fail        1 fail        pass
worst drop VDD / VSS at SS      8.0 / 3.7 %   3.0 / 4.7 %   2.5 / 2.3 %   3.7 / 3.4 %
clock trunk wire on M6 and M7   96.8 %        97.7 %        95.6 %        96.3 %
==============================  ============  ============  ============  ============

Run 7 took the RTL as it stood then (13,461 flops). Its clock report, from the
extracted routed design, gives the register clock arrival midway between early and
late::

    core_clk  slow   13103    209.1    228.0    239.9     30.8
    core_clk  fast   13103    110.6    121.3    128.2     17.7
    cfg_clk   slow     374    179.5    181.3    182.6      3.1
    cfg_clk   fast     374    143.0    144.0    144.9      1.9

The core skew is 30.8 ps at SS and 17.7 ps at FF, and the cfg_clk registers sit
47 ps before (SS) and 23 ps after (FF) the core_clk registers, both inside the
80 ps. The drop estimate moves between 2.1% and 3.7% from run to run with the
placement of the hold buffers.

Open
----

* Six short trunk segments (0.9 to 1.2 um in run 7) run on M5 away from any pin,
  where the vertical trunks on M7 meet the landing pads of the supply's M6-to-M9
  via stacks every 5.4 um. ``scripts/clock_wiring.py`` fails on them. A trial that
  kept signal wires off M7 under every M9 strap left three such segments but moved
  90 um more trunk wire onto M5 beside the pins, and was not kept. Moving the via
  stacks off the trunk tracks is the next change to try.
* The drop estimate is over the 2% limit at SS with the platform's power; sign-off's
  own drop check, at its workload power, has not been run.
* In run 5 one port, res_tvalid, lost its buffer: the buffer chain strip removed a
  port buffer that placement had named like a chain buffer. The strip leaves the
  kept port buffers alone since run 6.
* DRC and LVS decks, power, IR and the full sign-off run were not run here.
