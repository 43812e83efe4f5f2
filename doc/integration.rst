Oropendola-CVA integration notes
================================

You place ``cva`` as one hard block beside its NoC bridge, with the south edge
facing the bridge and the west edge facing the clock, reset and configuration
network. This document lists what the SoC must provide at the block's
boundary. Port functions are in the Oropendola-CVA interface document.

Placing the block
-----------------

The block is a 311.472 x 156.6 um rectangle (48,776.5 um2, about 2:1) with
the long edges north and south. Its 16 SRAM and register-file macros stand in a
band along the north edge, so the north and east edges carry no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - south
     - M5, 0.024 x 0.192 um
     - west to east: ``qry_*`` (260), ``tap_*`` (130), ``feat_*`` (258), ``res_*`` (259), each group with its control signals first and its data bits in ascending order
   * - west
     - M4, 0.192 x 0.024 um
     - north to south, below the macro band: the AXI4-Lite write address, write data and write response, read address, read data, then ``core_clk``, ``cfg_clk``, the resets, ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode``
   * - supply
     - M9
     - ``VDD`` and ``VSS`` straps 1.6 um wide on a 10.8 um pitch

Eight engines can be placed in a row along their NoC bridges, each with its
south edge facing its bridge. Leave the bridge and the clock, reset and
AXI4-Lite network room on the south and west sides. An engine can be mirrored
about the y axis (pins then on the east edge) but not rotated, because its
clock trunks run on M6 and M7 in the block's own directions. The SoC grid must
reach the M9 straps of every engine from above. The abstract blocks M1 to M7
over the whole block and M8 carries the block's own grid, so SoC signals must be
routed around each engine.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Requirement at the block's pin
   * - ``core_clk``
     - 1.25 ns
     - reference for all timing, source latency 0
   * - ``cfg_clk``
     - 2.5 ns
     - ``core_clk`` divided by 2, rising edges aligned at the divider, arriving 50 ps to 150 ps after ``core_clk``

The two clocks are timed as synchronous, with no synchronizers between them,
so the window of ``cfg_clk`` is part of the block's timing. The SDC gives
``cfg_clk`` that window as its source latency, and the ``cfg_clk`` tree inside
the block is built so that its registers are clocked together with the
``core_clk`` registers. A divider whose output falls outside the window breaks
the block's timing between the clocks.

Balance the SoC's clock tree against the block's insertion delay, the mean
arrival at its registers from the clock pin. The figures below are the
router's clock report (``clock_report.txt``, written by ``make clock-report``
and the skew check from the routed database) of the ``make signoff`` run of a
clean checkout of commit b7483dd, which rebuilt release 1.0.1 with its
recorded final DEF. The spread is the own skew check's, from the same run.
Release 1.1's figures are in the section "Release 1.1".

======  ================  ================  ==================================
corner  ``core_clk``      ``cfg_clk``       spread over both clocks (own check)
======  ================  ================  ==================================
SS      345.0 ps          355.3 ps          47.7 ps
FF      196.4 ps          233.1 ps          53.7 ps
======  ================  ================  ==================================

The ``cfg_clk`` figures count from its pin, so they sit on top of the 50 ps to
150 ps by which ``cfg_clk`` follows ``core_clk``. The SS spread includes the
register clock pins behind the clock gates.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Shared with
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the NoC bridge's ends of all four south-edge ports (``qry_*``, ``tap_*``, ``feat_*``, ``res_*``)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the AXI4-Lite master

The bridge must restart with its ends of the south-edge ports: no credits held,
no request or beat in flight, and an anchor block as the first block of the
query stream. The AXI4-Lite master must drop any transaction in flight when
``cfg_rst_n`` asserts. The handshake outputs of a domain fall as soon as its
reset asserts, before any clock edge.

NoC bridge
----------

The bridge must meet the bounds of the interface document ("Tap requests and
feature beats"), on which the head cycle count depends:

* It returns the 16 beats of each request in request order.
* It fetches an accepted request at once, without waiting for credits, and
  holds up to 16 requests (256 beats, 8 KB for this engine).
* It holds the data of a request no later than 224 cycles after accepting it.
* It sends a held beat within 4 cycles of the credit that admits it.

A bridge with a longer round trip still works correctly, but each cycle beyond
the bound adds to the cycles of a head.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, input and output
   * - ``qry_*``, ``res_*``
     - south
     - ``core_clk``
     - 560 ps
   * - ``tap_*``, ``feat_*``
     - south
     - ``core_clk``
     - 500 ps
   * - ``axil_*``
     - west
     - ``cfg_clk``
     - 1.25 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - west
     - ``core_clk``
     - 250 ps, shift only
   * - ``scan_in[15]``, ``scan_out[15]``
     - west
     - ``cfg_clk``
     - 250 ps, shift only

The outside delay is the latest that an input may change, and the latest that
the receiver may capture an output, after the clock edge. The earliest is the
clock edge itself (a minimum delay of 0), so setup and hold are both timed at
every port in the table. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R``
and outputs as loaded by 4 fF. The delays count from the mean clock arrival at
the block's registers. The south edge holds 907 pins from west to east in the
bridge's order: ``qry_*``, ``tap_*``, ``feat_*``, ``res_*``, each group with its
control signals first and then its data bits in ascending order.

``test_mode`` is static and has no budget. Set it at least one ``core_clk``
period (1.25 ns) before the first clock edge that depends on it, and hold it for
the whole test. ``scan_en`` changes only between shift and capture, with the
window given under Test. In shift mode the functional ports have no budget,
because no register captures a functional input while ``scan_en`` is 1 and no
tester strobes a functional output.

``make handoff-sdc`` writes the constraints of each mode as one stand-alone SDC
(``cva_func.sdc`` and ``cva_shift.sdc`` in build/handoff/), resolved on the
routed netlist at the slow corner. It needs neither the project's Tcl files nor
the sign-off installation. Each port delay names the clock pin of the register
nearest the mean clock arrival as its reference pin, and the header of the file
gives that arrival in picoseconds.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are on M9. M8 and M9 carry the
block's top grid, so the SoC grid connects to them from above. Signals use M2
to M7 only.

The static IR-drop limit of 2% of the supply is the block's own share. The
drops of the SoC grid and of the block add, so the SoC must hold its own grid
to the rest of its budget at the block's pins. The drop analysis takes 4 mW for
each 256x128 macro, 2.5 mW for each 256x64 macro and 1.5 mW for each other
macro, 48 mW for the 16 macros together, plus the logic power of the
testbench's sustained workload.

The ``make signoff`` run of release 1.0.1 (commit 91cf956) gave these figures for one engine,
at TT over the sustained workload (185.8 us of simulated traffic with both
clocks at their periods):

====================================  ==========
figure                                value
====================================  ==========
total power                           99.8 mW
SRAM and register-file macros         85.8 mW
registers                             7.5 mW
clock tree                            3.3 mW
other logic                           3.2 mW
leakage, included above               2.1 mW
static IR drop on VDD                 0.70% (4.9 mV)
static IR drop on VSS                 0.66% (4.6 mV)
====================================  ==========

Eight engines therefore take about 800 mW at TT. The macro figures, and the
drop that rests on them, are estimates
from the limits, because the macro views carry no power tables. The drop was
taken with ideal supplies at the M9 pins, so the SoC grid's own drop comes on
top of it.

Test
----

Scan is full scan with 16 chains from ``scan_in[n]`` to ``scan_out[n]``. Hold
``test_mode`` at 1 during scan tests, which bypasses the reset synchronizers,
and ``scan_en`` at 1 to shift. Chains 0 to 14 hold the ``core_clk`` flops and
chain 15 the ``cfg_clk`` flops. Both clocks shift at 100 MHz (10 ns), with their
rising edges aligned as in functional operation. In functional operation
``scan_en`` and ``test_mode`` must be 0.

The tester drives each ``scan_in[n]`` and strobes each ``scan_out[n]`` on the
clock of its chain, within the 250 ps budget of the port timing table. You must
not change ``scan_in[n]`` before the clock edge, because the first flop of a
chain holds its input against the edge itself. ``scan_out[n]`` changes no
earlier than the clock edge and is stable 250 ps before the next one.

Capture follows the last shift edge at the shift period, not at speed. Change
``scan_en`` from 1 to 0 no earlier than 1.0 ns and no later than 5.0 ns after the
last shift edge, and back to 1 in the same window after the capture edge. A
change earlier than the window can reach a short ``scan_en`` branch before the
last shifted bit is taken, and one later than the window leaves less than the
settle time before the next edge.

=======================================  ========  ========  ========
figure, at SS (FF in brackets)           2.0.2     3.0       4.0
=======================================  ========  ========  ========
settle time, port to the last enable     0.80 ns   0.66 ns   0.76 ns
least delay after the edge (hold need)   0.40 ns   0.26 ns   0.28 ns
                                         (0.28)    (0.22)    (0.23)
=======================================  ========  ========  ========

The scan enable check (``make check-scan-enable``) times both edges of the
change from the port to every scan flop and clock gate enable at SS and FF with
the grade's derates, on sign-off's extraction of each final layout. Release 4.0's
figures are those of its first pass.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the routed layout.
You can write them from a kept results folder with ``RESULTS=FOLDER
HANDOFF_LAYOUT=``, which skips the layout stages.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made and checked
   * - GDS
     - ``cva.gds``
     - the merged GDS of the final stage
   * - Netlists
     - ``cva.v``, ``cva_physical.v``
     - the routed netlist, and one with taps, fill, decaps and supply connections for LVS
   * - Abstract
     - ``cva.lef``
     - pins on M5 (south) and M4 (west), supply pins on M9, obstructions on M1 to M7 with a
       window at each edge pin; ``make check-lef-pins`` holds pins and outline to the DEF
   * - Timing
     - ``cva_SS.lib``, ``cva_FF.lib``
     - one session a corner, with the grade in force and no driving cells; ``make check-views``
       compares each budgeted port with flat timing
   * - Parasitics
     - ``cva_SS.spef``, ``cva_TT.spef``, ``cva_FF.spef``
     - extracted with the platform's rules, which hold one model for all three
   * - Constraints
     - ``cva_func.sdc``, ``cva_shift.sdc``
     - one stand-alone SDC a mode
   * - Clock wire
     - ``clock_wiring.txt``
     - trunk and leaf wire by layer, and every trunk segment off M6 and M7 with its net and
       whether it is pin access

The view's library comment gives the clock arrival at the reference register
of each clock's port budgets. M8 carries the block's own grid and is not in the
abstract, so you must route no signal over the block above M7. Arcs through the
SRAM and register-file macros are estimates, because those views are typical only.

With the clocks reaching the block's pins at once, set each input delay to the
budget plus the late arrival (``-max``) or the early arrival (``-min``), and
each output delay to the budget less the early arrival (``-max``) or less the
late arrival (``-min``). The block's timing is then met at the top within the
figures of the run record "Hand-off views against flat timing".

The views are pessimistic on the outputs. The top cannot credit the clock path
that an output register shares with the reference register, which the block's
own timing does, so an output reads up to 46 ps less slack at SS and 19 ps less
at FF than in the block's timing, setup and hold alike. Against the block's
timing without that credit the views agree within 6 ps at every budgeted port.

Release 1.1
-----------

Release 1.1 refuses a write that would leave a level size of 0. Software that
writes ``LEVEL``\ *l* must expect SLVERR for such a write and can read the new
``STATUS`` bit 3, ``LEVEL_ERR``, which stays set until you write 1 to it or
``cfg_rst_n`` is asserted (Oropendola-CVA interface, sections "Registers" and
"Level sizes"). Every other register, the ports, the pin order, the port
budgets and the outline are those of release 1.0.1, so a floorplan or a
top-level netlist built for release 1.0.1 takes release 1.1 unchanged.

``make eco-handoff`` writes release 1.1's views into build/eco/handoff/, in the
same form as those of release 1.0.1. The ``make signoff`` run of commit b7483dd
gave these figures where release 1.1 differs from release 1.0.1:

==========================================  ===============  ===============
figure                                      release 1.0.1    release 1.1
==========================================  ===============  ===============
``cfg_clk`` registers                       374              375
``cfg_clk`` mean register arrival, SS, FF   355.3, 233.1 ps  357.4, 234.1 ps
``core_clk`` mean register arrival, SS, FF  345.0, 196.4 ps  345.9, 196.9 ps
spread over both clocks at FF (own check)   53.7 ps          54.2 ps
cell area                                   10,421 um2       10,443 um2
==========================================  ===============  ===============

The arrivals in that table come from the router's clock report of the same
run, as those of the clock table above do. Power (99.8 mW) and the
static IR drop (0.70%) are unchanged, and setup and hold moved by 0.2 ps at
most.

Release 2.0
-----------

Release 2.0 has release 1.1's function, registers, ports, pin shapes, pin
order, port budgets and outline; its abstract matches release 1.1's built LEF
in size, in every signal and supply pin and within its obstructions
(``make check-lef-match``). A floorplan or top-level netlist built for release
1.1 takes it unchanged, but take the timing views and their reference
arrivals from release 2.0, since its clock tree is new. ``make rel2-handoff``
writes its views into build/rel2/handoff/.

It holds 50 groups of spare cells, 1,300 spares and 100 tie cells, for a later
metal-only fix (Oropendola-CVA plan, section "Spare cells"). Their names begin
with ``spare_``; their inputs are tied low and their outputs are open, so they
need no constraint and no test. A top that freezes the block's placement can
except ``spare*``.

The ``make signoff`` run of a clean checkout of commit bc367bd gave these
figures. The register arrivals come from the router's clock report of that
run (``make rel2-clock-report``) and the reference arrivals from the views'
library comments. Release 1.1's register arrivals are those of its run named
above; its reference arrivals come from its views written again
(``make eco-handoff``) from the same final DEF, checksum
aca6d325d5d3b930ecea8cef55ae5ea2:

==============================================  =======================  =======================
figure                                          release 1.1              release 2.0
==============================================  =======================  =======================
``cfg_clk`` mean register arrival, SS, FF       357.4, 234.1 ps          390.9, 249.9 ps
``core_clk`` mean register arrival, SS, FF      345.9, 196.9 ps          349.2, 200.2 ps
spread over both clocks, SS, FF (own check)     47.7, 54.2 ps            78.5, 76.6 ps
``core_clk`` reference arrival at SS, early     290.9, 372.6 ps          296.0, 374.3 ps
and late
``core_clk`` reference arrival at FF            168.9, 206.2 ps          172.4, 209.6 ps
``cfg_clk`` reference arrival at SS             210.4, 271.7 ps          230.1, 294.7 ps
``cfg_clk`` reference arrival at FF             112.3, 138.1 ps          122.9, 150.3 ps
power at TT, static IR drop                     99.8 mW, 0.70%           99.7 mW, 0.70%
==============================================  =======================  =======================

The ``cfg_clk`` registers arrive 41.7 ps after the ``core_clk`` mean at SS,
against 11.5 ps in release 1.1, because the tree stage now keeps its buffers
apart on the trunk layers (run record "Release 2.0"). Against flat timing with
the clocks driven as at a top, release 2.0's views agree within +2.1 ps and
-1.1 ps at SS and +1.5 ps and -0.9 ps at FF at every budgeted port.

Release 2.0.1
-------------

Release 2.0.1 adds ``CTRL`` bit 1, ``STOP_ON_ERR``, reset to 0 by
``cfg_rst_n`` (Oropendola-CVA interface, sections "Registers" and "Where
requests meet"). With it at 0 the block behaves exactly as release 2.0, so
software that never sets it needs no change. Write ``CTRL`` with bit 1 set to
keep it: a write of 1 to ``ENABLE`` alone now clears ``STOP_ON_ERR``, and a
read-modify-write of ``CTRL`` keeps both.

While ``STOP_ON_ERR`` is 1, a dropped block sets ``STATUS.FRAME_ERR`` and clears
``CTRL.ENABLE`` in the same ``cfg_clk`` cycle. Tiles already started finish,
including one whose first beat came in just before that edge, and no new tile
starts. After a stop, do the following:

#. Read ``STATUS`` and ``CTRL``: ``FRAME_ERR`` is 1 and ``ENABLE`` is 0.
#. Wait for ``STATUS.IDLE`` = 1, and take the results of the tiles that
   finished. A stopped stream leaves ``qry_tready`` low at the first beat of the
   next anchor block, so the source holds it.
#. Write 1 to ``STATUS`` bit 1 to clear ``FRAME_ERR``.
#. Have the source resend from the start of an anchor block, since the block
   checker drops every beat up to the next ``qry_tlast`` and then waits for an
   anchor block.
#. Write ``CTRL`` = 0x3 to start again with the stop armed, or 0x1 without it.

The ports, pin shapes, pin order, port budgets, outline and placement are
those of release 2.0: the change is made in metal from release 2.0's spare
cells, with no cell added, moved or resized, so a floorplan, top-level netlist
or frozen placement built for release 2.0 takes it unchanged. Two things do
change for the SoC. The ``cfg_clk`` scan chain (``scan_in[15]`` to
``scan_out[15]``) holds 374 flops, one more than in release 2.0, with the new
flop between ``u_cfg.level_width[1][3]`` and ``u_cfg.calib_staging[35]``, so
make the scan patterns again from release 2.0.1's netlist. And take the timing
views from release 2.0.1 (``make rel201-handoff`` writes them into
build/rel201/handoff/): their reference register, the one nearest the mean
clock arrival, is another register than in release 2.0's, although the
register arrivals are the same within 0.2 ps.

*Superseded by release 2.0.2 (section "Release 2.0.2"):* the last sentence and
the reference arrivals of release 2.0.1 in the table below. Release 2.0.1's
SPEF, timing views and stand-alone constraints were written from parasitics
with about 29% too much resistance (36% on the clock nets), and the moved
reference register came from that, not from the ECO. Replace them with
release 2.0.2's; the register means below come from the router's clock report,
which had the right resistance, and stand.

The ``make signoff`` run of a clean checkout of commit 71fa154 gave these
figures, from the router's clock report and the views' library comments:

==============================================  =======================  =======================
figure                                          release 2.0              release 2.0.1
==============================================  =======================  =======================
``cfg_clk`` mean register arrival, SS, FF       390.9, 249.9 ps          391.1, 250.1 ps
``core_clk`` mean register arrival, SS, FF      349.2, 200.2 ps          349.2, 200.2 ps
spread over both clocks, SS, FF (own check)     78.5, 76.6 ps            79.0, 76.7 ps
``core_clk`` reference arrival at SS, early     296.0, 374.3 ps          300.3, 384.7 ps (superseded)
and late
``core_clk`` reference arrival at FF            172.4, 209.6 ps          179.4, 217.9 ps (superseded)
``cfg_clk`` reference arrival at SS             230.1, 294.7 ps          232.6, 297.7 ps (superseded)
``cfg_clk`` reference arrival at FF             122.9, 150.3 ps          125.6, 153.8 ps (superseded)
power at TT, static IR drop                     99.7 mW, 0.70%           99.7 mW, 0.70%
==============================================  =======================  =======================

Release 2.0.1's views agree with flat timing within +2.2 ps and -1.1 ps at SS
and +1.6 ps and -0.9 ps at FF at every budgeted port. *(Superseded by release
2.0.2: both sides of that comparison read the same wrong parasitics.)*

Release 3.0
-----------

Release 3.0 is a 900 MHz grade of release 2.0.1 for the same slot: the same
function and registers, ports, pin shapes, pin order, outline, abstract, supply
pins and straps, and macro places, with ``core_clk`` at 1.111 ns and
``cfg_clk``, still divided by 2 outside with rising edges aligned and the
same 50 ps to 150 ps divider window, at 2.222 ns. The port budgets are those of
release 2.0.1 in absolute time (560 ps for the query and result streams, 500 ps
for the tap and feature ports, 1.25 ns for AXI4-Lite), counted from the mean
clock arrival as before. Software and the scan patterns need no change beyond
release 2.0.1's: the ``cfg_clk`` chain still holds 374 flops, and the other 15
hold 758 to 762.

The layout is new, and its clock tree is built of SLVT buffers, so the block's
insertion delay is lower than release 2.0.1's, by a different amount at each
corner. Balance the SoC's tree against release 3.0's views (``make
rel3-handoff`` writes them into build/rel3/handoff/), not against release
2.0.1's. A tree that adds back release 2.0.1's latency with ordinary cells
cannot match both corners, because the SLVT tree scales about 1.5 times from FF
to SS and the kit's RVT buffers about 2 times. The figures of the development
build of commit 89f3235, from sign-off's clock figures and the views' library
comments:

==============================================  =======================  =======================
figure                                          release 2.0.1            release 3.0
==============================================  =======================  =======================
``core_clk`` mean register arrival, SS, FF      353.4, 199.7 ps          260.3, 174.4 ps
``cfg_clk`` mean register arrival, SS, FF       390.4, 247.4 ps          255.3, 186.7 ps
``core_clk`` reference arrival at SS, early     300.3, 384.7 ps          216.7, 274.3 ps
and late (2.0.1 superseded: 295.7, 374.5 ps)
``core_clk`` reference arrival at FF            179.4, 217.9 ps          151.1, 182.8 ps
(2.0.1 superseded: 172.4, 209.6 ps)
power at TT, static IR drop                     99.7 mW, 0.70%           106.4 mW, 0.76%
==============================================  =======================  =======================

The views agree with flat timing within +1.8 ps and -1.1 ps at SS and +1.3 ps
and -0.8 ps at FF at every budgeted port. The layout also meets release 2.0.1's
800 MHz constraints (setup +160.8 ps, hold +8.8 ps), so one part serves both
grades if the SoC's tree is balanced to release 3.0's views.

*Superseded by release 2.0.2 (section "Release 2.0.2"):* the next paragraph
and release 2.0.1's reference arrivals in the table above, which are those of
its views as issued; release 2.0.2's are given in brackets. The mean register
arrivals of release 2.0.1 in the table come from sign-off's clock figures and
stand.

Release 2.0.1's own hand-off parasitics (build/rel201/handoff) were extracted
from a database that carries no layer resistance, because the ECO's database
is read from the DEF without the platform's resistance settings. They hold
about 31% more resistance than the layout has (39% on the clock nets), which
moved every register arrival of those views 5 ps to 11 ps later and with it the
choice of the reference register. Release 2.0.1's sign-off extracts its own
parasitics and is not affected, nor is release 3.0. Take release 2.0.1's
clock arrivals from its clock report rather than from its views.

Release 2.0.2
-------------

Release 2.0.2 is release 2.0.1's part with its hand-off parasitics, timing
views and stand-alone constraints written again. The layout, netlist, abstract
and GDS are release 2.0.1's (final DEF 13b47f6a0c40b848c18bf102f939be48; the
GDS shows no difference under a geometric XOR), and so are the function, the
registers, the scan chains and the port budgets. Replace release 2.0.1's
cva_SS.spef, cva_TT.spef, cva_FF.spef, cva_SS.lib, cva_FF.lib, cva_func.sdc and
cva_shift.sdc with release 2.0.2's (``make rel202-handoff`` writes them into
build/rel202/handoff/), and time the top again with them. Release 2.0.1's
files were extracted from a database without the platform's layer and via
resistance: they carry 28.8% too much resistance on the signal nets and 35.9%
on the clock nets, and their clock arrivals are 5.6 ps to 10.9 ps late on
``core_clk``. Release 2.0.2's parasitics are within 1.7% (signal) and 2.4%
(clock) of sign-off's resistance, as every release's are, and its clock
arrivals are within 0.5 ps of release 2.0's, whose tree release 2.0.1 keeps.

The reference registers that the port budgets count from, with their arrival
behind the clock pin (the views' library comments; ``cfg_clk``'s 100 ps source
latency left out), and the stand-alone constraints' header figure at SS (the
mean register arrival with the source latency and the clock port's driving
cell in it):

=====================  ======  ============================================  ===============  ===============
clock                  corner  reference register (release 2.0.2)            2.0.1 as issued  2.0.2
=====================  ======  ============================================  ===============  ===============
``core_clk``           SS      ``u_feat_rx.data_reg[93]$_DFF_P_/CLK``         300.3, 384.7     295.7, 374.5
``core_clk``           FF      ``u_feat_rx.data_reg[84]$_DFF_P_/CLK``         179.4, 217.9     172.4, 209.6
``cfg_clk``            SS      ``u_cfg.calib_staging[33]$_DFFE_PP_/CLK``      232.6, 297.7     230.2, 294.8
``cfg_clk``            FF      ``u_cfg.calib_staging[5]$_DFFE_PP_/CLK``       125.6, 153.8     123.0, 150.5
SDC header, SS         SS      ``core_clk``, ``cfg_clk``                      356.5, 393.6     349.3, 391.1
=====================  ======  ============================================  ===============  ===============

Release 2.0.1's reference registers were ``u_softmax.next_valid[138]`` and
``u_cfg.calib_data_reg[42]`` at SS, ``u_feat_rx.data_reg[174]`` and
``u_cfg.calib_data_reg[36]`` at FF. The ``core_clk`` register at FF is release
2.0's again, and the others lie within 0.2 ps of release 2.0's mean.

Worst port slack at a top of the abstract and release 2.0.2's views under the
port budgets, by port group, with the change from release 2.0.1's views in
brackets (ps; outputs' setup and hold apart, since the outputs carry more
pessimism in setup):

==============  ======  ============  ============  =============  ============
group           corner  input setup   input hold    output setup   output hold
==============  ======  ============  ============  =============  ============
query           SS      26.6 (+4.7)   56.4 (+3.7)   -              -
query           FF      338.9 (+3.0)  20.0 (+1.5)   -              -
``qry_tready``  SS      -             -             348.1 (+4.2)   84.5 (+3.2)
``qry_tready``  FF      -             -             512.3 (+2.2)   36.4 (+1.0)
tap             SS      391.6 (+4.3)  62.8 (+3.3)   343.1 (+5.1)   80.1 (+2.8)
tap             FF      552.2 (+2.2)  27.6 (+0.8)   540.9 (+3.0)   39.2 (+0.5)
feature         SS      372.7 (+1.2)  66.3 (+4.6)   472.1 (+4.7)   39.5 (+2.9)
feature         FF      557.0 (+0.9)  23.5 (+2.1)   602.6 (+2.2)   13.8 (+0.9)
result          SS      69.9 (+3.5)   63.8 (+4.1)   269.9 (+4.8)   59.5 (+3.1)
result          FF      381.7 (+1.5)  32.3 (+2.0)   477.6 (+2.7)   23.9 (+0.6)
AXI4-Lite       SS      704.6 (+1.0)  31.1 (+0.2)   833.3 (+1.3)   56.3 (+0.5)
AXI4-Lite       FF      946.8 (+1.5)  15.5 (+0.9)   1020.9 (+1.1)  22.7 (+0.9)
==============  ======  ============  ============  =============  ============

The query group is the query stream's inputs without ``qry_tready``, which is
the stream's one output. ``axil_araddr[1:0]`` and ``axil_awaddr[1:0]`` reach no
register and have no arc. The views' requirements and clock-to-output times of
each group, and every figure above with its source, are in the run record
"Release 2.0.2". Release 2.0.2's views agree with flat timing within +2.0 ps
and -1.0 ps at SS and +1.5 ps and -0.9 ps at FF at every budgeted port, and its
parasitics pass the parasitics check against sign-off's extraction of the
layout (Oropendola-CVA own checks, section "Hand-off parasitics").

Release 4.0, the 32-lane derivative
-----------------------------------

Release 4.0 is release 2.0.3's repaired function with 32 MAC lanes, for an SoC
that needs a head in at most 20,500 cycles (20,486 in the testbench's sustained
workload, against 36,870 for the 16-lane part). Its top is still ``cva``, with
the same ports, the same register map and the same port budgets, and ``LANES``
reads 32. An SoC holds either the 16-lane or the 32-lane part, never both under
the name ``cva``.

The derivative has its own outline, a 321.84 x 160.92 um die, and its own
abstract. The south pins keep release 2.0.1's order, spread over the longer
edge at 0.336 um (seven M5 tracks) in place of 0.288 um. The west edge holds
the same ports in the same order.

This first part brings the derivative to a first full pass at 800 MHz. Its
views, parasitics and stand-alone constraints are written and judged in the
second part, with its closure and release, so no view of release 4.0 is handed
off yet.

Releases 2.0.3 and 3.0.1
------------------------

Releases 2.0.3 (800 MHz) and 3.0.1 (900 MHz) replace releases 2.0.2 and 3.0 in
the same slot. Their ports, pin shapes, pin order and outline are release
2.0.1's, and their abstract equals release 2.0's. The layouts are new, so
balance the SoC's tree against their own views (``make rel203-handoff`` and
``make rel301-handoff``), and the derivative takes the same repairs.

Four changes reach software and the SoC (Oropendola-CVA interface):

* A calibration write must set all four strobes. Any other write to the window
  answers SLVERR and sets ``CALIB_ERR``, so write each calibration word whole.
* ``STATUS.IDLE`` reads 1 while a broken block is still being dropped, so the
  recovery after a stop (section "Release 2.0.1") no longer waits for the
  source to finish the block.
* A ``CTRL`` write decides the first anchor beat offered at the next
  ``core_clk`` edge, and no anchor block is taken after ``cfg_rst_n`` until
  ``ENABLE`` is written again.
* The raw reset ports drive only the handshake outputs and the synchronizers.
  The logic behind each port runs on until the registers reset at the third
  rising edge of its clock, so the AXI4-Lite master and the NoC bridge must drop
  their valid outputs when their reset asserts, as the AXI rules require.
