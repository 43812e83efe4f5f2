Oropendola-CVA own checks
=========================

The block ``cva`` is signed off by the sign-off command, which judges the
testbench, equivalence, timing, electrical limits, the layout and the decks. A
few targets of the block are not measured there: the scan chains, unknown
control outputs after reset, the core skew, the clock transition at every pin of the clock tree, the
automotive grade in every mode and corner, and the SLVT share of the routed design. The project checks these
with short scripts of its own.

Every check reads the results of the layout flow in ``build/flow`` as they
stand and never starts a layout run, so you must build the design first
(``make gds``). A check fails when a file, a tool or a report section that it
needs is missing, or when it cannot read a line. Each one prints its progress
and its figures as it runs.

Running the checks
------------------

You run every check below with ``make own-checks``, which prints each verdict
and fails if any of them fails. The checks use at most four threads
(``CHECK_THREADS``) and run one at a time. A full pass takes about three minutes, most of it in the
grade check and the build of the scan simulation. Intermediate files go to
``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Measures
     - Limit
   * - ``check-scan``
     - shift through all 16 chains of the routed netlist
     - every chain returns its pattern after its stitched length
   * - ``check-scan-fourstate``
     - the same shift in four states with the kit's flop models
     - as ``check-scan``
   * - ``check-xcheck``
     - control outputs of the RTL after both resets, in four states
     - 0 or 1 in every cycle
   * - ``check-xcheck-synth``
     - the same on the synthesized netlist
     - 0 or 1 in every cycle
   * - ``check-xcheck-final``
     - the same on the routed netlist
     - 0 or 1 in every cycle
   * - ``check-skew``
     - spread of register clock arrival over both clocks, and the offset of
       ``cfg_clk`` against ``core_clk``, at SS and FF
     - 80 ps
   * - ``check-clock-transition``
     - transition at every pin of both clock networks, in ``func`` and
       ``shift`` at SS, on an extraction of the final DEF
     - 70 ps
   * - ``check-grade``
     - derates and transition limits in force in each sign-off mode and corner
     - the grade's values exactly
   * - ``check-slvt``
     - SLVT share of the standard cells in the final DEF
     - 32% of instances
   * - ``check-floorplan-placed``
     - the flow's floorplan and scan check on the placed DEF
     - as that check sets them
   * - ``check-clock-wiring``
     - the flow's clock wire check on the routed DEF
     - trunks on M6 and M7, pin access aside, each access wire no longer than
       its net's largest pin and one row

Scan shift
----------

The scan chains are described in the Oropendola-CVA interface, section "Scan".
``check-scan`` works on the flow's routed netlist (``6_final.v``) in two steps.

First, ``scripts/scan_chains.py`` traces each chain from ``scan_in[n]``
through buffers, inverters and scan flops to ``scan_out[n]``, and compares its
length, first and last flop with the flow's stitching report
(``scan_chains.txt``). It also counts the inversions on the way. The SDFH cells
of the kit have only a QN output, so every stage inverts, and a chain must
invert an odd number of times exactly when its length is odd.

Second, the netlist is simulated in Verilator with ``tests/scan_shift_tb.sv``.
With ``test_mode`` and ``scan_en`` at 1 and both clocks running in phase at the
10 ns shift period, a random pattern of 200 bits is shifted into every chain,
and each ``scan_out`` must return the bit that entered its chain one stitched
length earlier, inverted for a chain of odd length. The lengths come from the
stitching report, not from the netlist, so a chain that is cut or shortened in
the netlist fails the simulation as well as the trace. The flops start from
random values. The build takes about a minute and the run under a second.

The kit's models of the scan flops, flops and clock gates feed their storage
from copies of the pins that only a timing check drives. In Verilator each
stage of a chain then takes its neighbour's new value and a whole chain shifts
in one edge. ``tests/cells/asap7_seq_cells.v`` holds the project's own models of
those cells, and they replace the kit's by name. The kit ships RVT models only,
so ``scripts/cell_aliases.py`` writes a wrapper for every LVT and SLVT cell of
the netlist around its RVT model. The macros use the project's models in
``models/``.

``check-scan-fourstate`` runs the same testbench on the same netlist in the
simulator, in four states from unknown flops, with the kit's own models of
every cell. It takes the lengths from the stitching report in the same way, so
the scan result does not rest on the project's own flop models alone.

Control outputs after reset
---------------------------

``check-xcheck`` runs ``tests/xcheck_tb.sv`` in the simulator in four states
(``tools/checks_sim.mk``). Both resets are held for 8 ``core_clk`` cycles and
released together. From then on, in each of 45,000 ``core_clk`` cycles, the
harness requires every one of these outputs to be 0 or 1:

``qry_tready``, ``tap_valid``, ``feat_credit``, ``res_tvalid``, ``res_tlast``,
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``,
``axil_rvalid``, ``axil_bresp``, ``axil_rresp`` and ``scan_out`` (with
``scan_en`` and ``test_mode`` at 0).

The traffic writes the calibration rows of one camera and the registers of
one head, sends one anchor block and one query block with idle cycles between
the beats, accepts tap requests with a random ``tap_ready``, sends one feature
beat for each credit, takes the results with a random ``res_tready``, and
keeps the AXI4-Lite port busy with register reads, writes of ``SCALE`` and
reads of an unlisted address. The run must see all 48 query beats, 16 feature
beats for each tap request and all 64 result beats of the head, or it fails
as traffic that did not run. A watchdog fails a run that hangs.

``check-xcheck-synth`` and ``check-xcheck-final`` run the same harness on the
synthesized and the routed netlist, with the kit's cell models and the same
wrappers for the LVT and SLVT cells as in the scan check. The simulator keeps
the kit's flop models working without their timing checks, so they need no
replacement there.

Core skew
---------

The flow's clock report (``flow/clock_report.tcl``, written by
``make clock-report``) gives, for each clock and corner, the number of
registers and the least, mean and greatest clock arrival, midway between early
and late, with propagated clocks on the extracted routed design.
``scripts/check_skew.py`` reads that section and, at SS and at FF, takes the
registers of both clocks as one population, since paths cross between them. It
fails when the spread from the earliest to the latest register exceeds 80 ps,
or when the mean arrival of the ``cfg_clk`` registers lies more than 80 ps from
that of the ``core_clk`` registers. The arrival includes the 100 ps source
latency that the constraints give ``cfg_clk`` for the divider outside the block,
because the paths between the clocks see it. The check refuses a report
older than the routed database, and ``make check-skew`` writes the report
again in that case.

Clock transition
----------------

The specification holds every clock pin to 70 ps of transition at SS. Sign-off's
electrical check applies the SDC's ``set_max_transition -clock_path`` only to
pins of an ideal clock, and holds the pins of the propagated clocks to the
150 ps data limit, so ``check-clock-transition`` stands in for it.
``scripts/check_clock_transition.py`` first extracts the final DEF in OpenROAD
(``scripts/extract_session.tcl``), with the via resistances that the kit's wire
setup gives each cut layer, since its technology LEF gives none. It then reads
each mode of the sign-off configuration at SS in a timer session of its own
(``scripts/clock_transition_session.tcl``), with the grade in force and the
clocks propagated, and lists the slower edge's transition at every pin of every
clock net: tree buffers and inverters, clock gates, and the clock pins of
registers and macros. The check fails when a pin is over 70 ps, when a
register clock pin that timing knows is on no clock net, or when a listing is
cut short, and it prints the pins that it read and the worst of them. The two
sessions run side by side and take about a minute and a half with the
extraction.

Automotive grade
----------------

The grade's derates and transition limits are given in the Oropendola-CVA
plan, section "Timing budgets", and the targets in section "Targets".
``scripts/check_grade.py`` takes the modes and their SDC files from the
sign-off configuration, and reads each mode at SS, FF and TT in an OpenROAD
session of its own (``scripts/grade_session.tcl``) on the routed netlist with
that corner's libraries, in the timer that sign-off reads them in. Each session sets ``SIGNOFF_MODE``,
``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` as sign-off does, sources sign-off's SDC
procedures with the clock tree marked as built, reads the SDC, and writes back the
constraints in force with ``write_sdc``. The check then requires exactly these
values, on rise and fall:

.. list-table::
   :header-rows: 1

   * - Corner (role)
     - Data cells
     - Clock-tree cells
     - Nets
     - Macros
   * - SS (slow)
     - 1.09 / 0.95
     - 1.12 / 0.92
     - 1.05 / 0.95
     - 1.14 / 0.90
   * - FF (fast)
     - 1.05 / 0.95
     - 1.08 / 0.92
     - 1.05 / 0.95
     - 1.10 / 0.90
   * - TT (typical)
     - 1.05 / 0.95
     - 1.08 / 0.92
     - 1.05 / 0.95
     - 1.10 / 0.90

The figures are late and early derates. The macro derates must apply to
every macro's lib cell on both clock and data arcs. Sign-off also times a
typical corner, which the grade gives the fast table (OCV and the clock-tree
allowance, without aging), and the check holds it to that table. A derate
that the grade does not set fails the check, as does a transition limit other
than 150 ps on the design, a clock-path limit other than 70 ps on either clock,
or any limit above those. The six sessions take about two minutes.

SLVT share
----------

``scripts/check_slvt.py`` counts the standard cells of the final DEF by
threshold and fails when the SLVT share exceeds 32%. Taps, fill and decap cells
carry no logic and stand in no netlist, so they are left out, as are the
macros. The share is then over the same cells as the synthesis report's. A
component whose master is of no known kind fails the check.

Floorplan and clock wiring
--------------------------

``own-checks`` also runs the flow's own checks, ``scripts/check_floorplan.py``
on the placed DEF and ``scripts/clock_wiring.py`` on the routed DEF.

The clock wire check lets a trunk net leave M6 and M7 only to reach a pin. A
segment below M6 counts as pin access when one of its ends lies within 1 um of
a cell or port of its net and it is no longer than the net's access wire. The
router reaches a cell's pin on M1 through a via over the pin's shape, and the
stack of vias above may step across the cell's row to a free track, so the
access wire is the longest side of the net's largest pin shape in the kit's LEF
plus the height of the core row (0.27 um). For a net of the BUFx24 tree cells,
whose output pin is 1.292 um long, that is 1.562 um. A longer run below M6
fails whatever its ends touch. Their
targets in the Makefile rebuild the layout when its inputs change, so
``check-floorplan-placed`` and ``check-clock-wiring`` run the same scripts on
the results as they stand.

Bad inputs
----------

Each check has a target that runs it on a bad input and passes only when the
check fails, printing that it failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Bad input
     - Seen
   * - ``check-scan-bad``
     - the routed netlist with the scan input of ``u_cfg.bresp_reg[0]`` tied
       low, which cuts the ``cfg_clk`` chain (``tests/cases/scan_cut.sed``)
     - the trace finds 22 stages on chain 15, not 372, and the simulation
       95 of 200 bits wrong on chain 15
   * - ``check-scan-fourstate-bad``
     - the same cut netlist
     - 109 of 200 bits wrong on chain 15
   * - ``check-xcheck-bad``
     - the RTL without the reset of the write response valid register
       (``tests/cases/xcheck_no_reset.patch``)
     - ``axil_awready``, ``axil_wready`` and ``axil_bvalid`` unknown in every
       cycle, and the traffic hangs
   * - ``check-skew-bad``
     - a limit of 1 ps
     - both corners over the limit
   * - ``check-grade-bad``
     - a copy of the grade with the late data derate at SS loosened from 1.09 to
       1.05 (``tests/cases/grade_loose.sed``)
     - ``func`` and ``shift`` fail at SS, and pass at FF and TT
   * - ``check-slvt-bad``
     - the final DEF with every RVT inverter and buffer made SLVT
       (``tests/cases/slvt_bad.sed``)
     - SLVT share 48.1%
   * - ``check-clock-transition-bad``
     - a limit of 40 ps
     - both modes over the limit
   * - ``check-clock-wiring-bad``
     - the routed DEF with a 9.3 um M5 run added to the first trunk net of the
       tree from its driving cell (``tests/cases/clock_wiring_long_access.py``)
     - the run is listed as away from the pins of its net

You run all eight with ``make own-checks-bad``.

Release 1.1
-----------

``make eco-own-checks`` runs the same checks on release 1.1, the ECO layout in
``build/eco/flow``, with the patched RTL in the four-state check of the RTL.
Its intermediate files go to ``build/eco/checks``. ``make signoff-1.x`` runs
it after the checks of release 1.0.1, and the figures of both are in the run
record "Release 1.1 ECO layout".

Release 2.0
-----------

``make rel2-own-checks`` runs the same checks on release 2.0 in
``build/rel2/flow``, with the patched RTL, and adds two: ``check-spare-cells``
(every logic cell within 30 um of every spare type, every spare input on a tie
net, no spare output loaded, no spare on a chain or clock net) and
``check-lef-match`` (the abstract against release 1.1's built LEF: size, every
signal and supply pin, obstructions no larger). ``make rel2-own-checks-bad``
runs every failing run, the three of each new check included. ``make
signoff`` runs the own checks of release 2.0, and the figures are in the run
record "Release 2.0".

Release 2.0.1
-------------

``make rel201-own-checks`` runs the own checks on the metal-only ECO in
``build/rel201/flow``, with the second copy's RTL. A spare whose inputs are all
on a tie net and whose outputs are open is free; any other spare is used. The
floorplan check's chain test requires a used spare flop to be on a chain and a
free one to be off every chain, and the clock transition check counts the
clock pin of every used spare flop. ``check-eco-chains`` traces the chains on
the final DEF, where the used flop is stitched in metal. ``check-eco-spare-cells``
fails on a fault of the spares themselves (a free spare input off its tie net, a
free spare output with a load, a tie net over 33 inputs), lists the used spares
and gives the cover of the free ones, type by type, as a figure, naming each
type that no longer reaches every ``u_cfg`` register within 30 um. The abstract
is held to release 2.0's LEF. ``make rel201-own-checks-bad`` runs every failing
run, with three spare faults, the used flop taken off its chain and every spare
flop near ``u_cfg`` taken. The clocks and the equivalence of the ECO netlist rest
on sign-off's equiv, rtl and constrained checks. The figures are in the run
record "Release 2.0.1".

Release 3.0
-----------

``make rel3-own-checks`` runs the own checks on the 900 MHz grade in
``build/rel3/flow`` with the second copy's RTL, the grade's configuration
(``CHECK_CONFIG=signoff/cva_rel3.toml``, so the grade and clock transition
checks read the grade's constraints), the spare check of release 2.0's plan on
the new placement and the abstract held to release 2.0's LEF. It adds
``check-stop-tready``: a testbench of its own (tests/stop_tready_tb.sv) on the
second copy's RTL, which drops blocks with ``STOP_ON_ERR`` set and writes
``CTRL`` from six cycles before to five after each drop, with the flag rising
on a ``cfg_clk`` edge and between two, and compares ``qry_tready`` with the
interface's rules at every ``core_clk`` cycle (160 trials, about 25,000
cycles). Its failing run takes a ``cva_cfg`` whose stream input ignores the
dropped block's flag and must fail at a named cycle. The bench is locked, so
the check stands in a file of its own and runs in the own checks, not as a
sign-off bench. The run record "Release 3.0" gives the figures.

Hand-off parasitics
-------------------

The hand-off SPEF, the timing views and the stand-alone SDCs of a release come
from the router's extraction of its routed layout, and the view comparison and
the SDC check read the same files. ``make check-spef`` (``scripts/check_spef.py``)
holds those parasitics to sign-off's extraction of the same layout: the hand-off
SPEF at SS, TT and FF, and the flow's ``6_final.spef``, on which the stand-alone
SDCs are resolved, each against the ``parasitics/CORNER.spef`` of a sign-off run.
It compares total resistance and total capacitance, with the clock nets (``USE
CLOCK`` in the final DEF) and the signal nets apart, and prints a line for each
file and class.

You give the sign-off run's folder in ``SPEF_REFERENCE_DIR``. The check
refuses it unless the run's record (``report.json``) lists the release's final DEF by its
SHA-256, the run's parasitics check loaded as many nets as each checked SPEF
holds, and the reference SPEF holds the same set of nets. The net count is
needed because a run on another layout lists this DEF when its frozen check
holds it to this release, as a full run of release 2.0.1's configuration on
release 3.0's layout would (``make rel3-at-800`` runs the slack check alone,
whose record lists release 3.0's DEF only). A missing record, reference or SPEF,
a line that the reader does not know, or a clock net of the DEF that a SPEF
leaves out fails the check.

The limit is 5% of resistance and 18% of capacitance on each class. Correct
extractions of one layout, the router's against sign-off's on the hand-offs of
releases 1.0.1 to 3.0, differ by up to 2.5% in resistance and 11.6% in
capacitance, the clock nets furthest, because sign-off keeps couplings that the
router grounds. The tolerances are twice and half again those spreads. Release
2.0.1's hand-off as issued, extracted from a database without the platform's
layer and via resistance, was 28.8% over in resistance on the signal nets and
35.9% on the clock nets.

``make rel202-check-spef-bad`` runs the check on four bad inputs, and each must
fail:

* release 2.0.1's hand-off as issued, written again by ``make
  rel202-issued-spef`` (the ECO's database step with ``CVA_ECO_RC`` empty),
  which fails at +28.8% and +35.9% of resistance,
* a copy of the reference record that lists other DEF digests,
* a copy that gives another count of loaded nets,
* an empty folder.

``make signoff`` runs release 2.0.1's sign-off into build/rel201/signoff, then
the check on release 2.0.2's hand-off against it, its failing runs, the view
comparison and the SDC check. Release 3.0's own checks run it against release
3.0's sign-off run in build/signoff/cva_rel3. ``make spef-check-earlier`` runs
it once, for the record, on releases 1.0.1, 1.1 and 2.0, each against a
sign-off run of its own with ``--only parasitics``. On release 2.0.2 every
SPEF is within -1.7% of resistance and +8.3% of capacitance on the signal nets
and -2.4% and +10.6% on the clock nets, and the views come within +2.0 ps and
-1.0 ps at SS and +1.5 ps and -0.9 ps at FF of raw flat timing (run record
"Release 2.0.2").

The views and the stand-alone SDCs are covered in three steps. ``check-spef``
holds their parasitics, the hand-off SPEF and the SDCs' ``6_final.spef``, to an
independent extraction. The view comparison (``check-views``) then holds the
Liberty views to raw flat timing on those parasitics within 6 ps at every
budgeted port, and ``check-handoff-sdc`` holds the stand-alone SDCs to the
project's constraints on the same parasitics at every endpoint. Neither of the
last two can find a wrong extraction alone, because both of their sides read
the same SPEF. The clock transition check does not read the router's
extraction. Its own (``scripts/extract_session.tcl``) gives a SPEF identical to
sign-off's but for the date line on all five releases.

Two things stay uncovered. The router's extraction keeps its own offset within
the tolerance, about +8% to +12% of capacitance against sign-off's, and this
puts the views' clock arrivals a few ps before those on sign-off's parasitics.
On release 2.0.2 at SS the mean ``core_clk`` register arrival is 4.1 ps and
the reference register's late arrival 6.3 ps below sign-off's. The macros have
typical-only views, so the macro paths in every view are estimates, whatever
the parasitics.


Scan enable from shift to capture
---------------------------------

Both sign-off modes hold ``scan_en`` constant, and the flow's constraints take
it out of hold timing, so no sign-off check times its change between shift and
capture. ``make check-scan-enable`` (``scan_enable.mk``,
``scripts/check_scan_enable.py``) times it from the port to the scan enable of
every scan flop and clock gate, in shift mode with ``scan_en`` left free, at SS
and at FF with the grade's derates, one corner to a session. The tester's window
after the last shift edge, 1.0 ns to 5.0 ns (``SCAN_EN_MIN_NS``,
``SCAN_EN_MAX_NS``), sets the input delays:

* the late side is a setup check against the capture edge one shift period
  after the last shift edge, with the window's end as the maximum delay;
* the early side is a hold check against the last shift edge itself, with the
  window's start as the minimum delay.

The check prints the latest and earliest arrival, the worst slack of each side
with its pin, the hold need (the least minimum delay at which the early side
meets), and the pins reached against those that the netlist holds. Free spare
flops, whose enable is tied low, are left out of the count, and a used spare
flop must be reached. An unreached pin, a negative slack, no pin at all, a
parasitics file that does not fit the netlist, a line that the script cannot
read or a failed session fails it. It reads sign-off's extraction of the final
layout where a sign-off run has left one, and the hand-off parasitics otherwise.

``make check-scan-enable-bad`` shows it failing on a netlist with one scan flop's
enable tied low (``tests/cases/scan_enable_tied.sed``), and on a minimum delay
25 ps short of the hold need that it measures first. ``make signoff`` runs the
check on releases 2.0.2 and 3.0, and the derivative's own checks run it on
release 4.0. The figures are in the integration notes, section "Test".

The 32-lane derivative
----------------------

The derivative's own checks (``make rel4-own-checks``) are release 3.0's on its
results folder and its copy's RTL, with the scan enable check in place of the
abstract check, since the derivative's abstract is new. The floorplan check
reads its channel count and bank order from the derivative's layout settings.
Sign-off's mutant draw on the derivative leaves four survivors, and the
documents "Release 4.0 tests" and "Release 2.0.3 mutant survivors" give what
covers each (``make rel4-survivors``, ``make rel203-survivors`` and their
failing runs, ``make rel4-survivors-bad`` and ``make rel203-survivors-bad``).
The draw on release 3.0.1 leaves release 3.0's survivors, numbered one higher
(13, 30, 97 and 98), and the new survivor 8, which the same check covers.
Two faults of the sequencer that passed every test of ``make ci`` fail the
sequencer runs of the document "Release 4.0 tests" (``make rel4-sequencer``
and, on the faults, ``make rel4-sequencer-bad``), which ``make ci`` runs.


Results
-------

The figures come from the routed design that a clean checkout of commit
91cf956 built, checked by ``make signoff`` on that commit (run record
"Release 1.0.1").

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Target
     - Result
     - Figures
   * - ``check-scan``
     - pass
     - 15 ``core_clk`` chains of 759 to 762 flops and one ``cfg_clk`` chain of
       372, each matching the stitching report, 200 bits through each with
       none wrong
   * - ``check-scan-fourstate``
     - pass
     - as ``check-scan``
   * - ``check-xcheck``
     - pass
     - 45,000 cycles, no unknown control output
   * - ``check-xcheck-synth``
     - pass
     - as on the RTL
   * - ``check-xcheck-final``
     - pass
     - as on the RTL, every chain ending on a flop that the reset clears
   * - ``check-skew``
     - pass
     - spread 47.7 ps and ``cfg_clk`` offset +10.3 ps at SS, spread 53.7 ps
       and offset +36.7 ps at FF, on extracted wires
   * - ``check-clock-transition``
     - pass
     - 12,564 pins on 380 clock nets in each mode, worst 63.6 ps at the clock
       pin of score bank 2
   * - ``check-grade``
     - pass
     - all six sessions hold the grade's derates and limits exactly
   * - ``check-slvt``
     - pass
     - SLVT share 8.19%
   * - ``check-floorplan-placed``
     - pass
     - 51.7% of the core at the floorplan
   * - ``check-clock-wiring``
     - pass
     - 99.2% of the trunk wire on M6 and M7, every other trunk segment within
       pin access

On the layout of release 1.0 (commit 1b67ae1), ``check-clock-transition``
failed on three mouth-buffer inputs at SS (71.8 ps, 71.7 ps and 70.5 ps), and
the bounded clock wiring check on the nets out of three clock gates (up to
1.476 um of M3).

On commit e166314 the four-state check of the routed netlist failed on
``scan_out``, whose chains then ended on datapath flops with no reset, and the
clock wiring check failed on a 0.02 um trunk segment on M5. The skew check
read placement estimates until commit de7e20e, because the clock report did
not pass its extraction to the timer (52.7 ps there, 157.5 ps on the
extraction).

Open problems
-------------

* The clock wiring check counts a segment below M6 as pin access when either
  end lies within 1 um of a cell of the net, whatever its length. It passed a
  9.3 um M5 run between two buffer pins in one trial layout. On the closing
  layout the longest segment so counted is 1.48 um.
* The stitching report gives only the first and last flop of a chain, so the
  scan check holds the length and the ends of each chain, not the order of the
  flops inside it.
* The skew check takes the clock report's arrival midway between early and late
  and leaves the macro clock pins out of the population, as the report does.
* The grade check reads the constraints on the routed netlist without
  parasitics. It shows which derates and limits are in force, not the delays
  that result.
