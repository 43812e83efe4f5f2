Releases 2.0.3 and 3.0.1, the repair
=====================================

Tests at the ports of release 2.0.1's function, which releases 2.0.2 and 3.0
ship at 16 lanes and the derivative at 32, found five faults of the RTL, and a
reading of the derivative's flow found a clock transition aim that did not reach
the stages it was set for. The function is repaired in a third patched copy
(eco/2.0.3/, applied after release 2.0.1's patches), which releases 2.0.3
(800 MHz) and 3.0.1 (900 MHz) lay out again in release 2.0.1's outline, and
which the derivative now builds on. Releases 2.0.1, 2.0.2 and 3.0 stay as
records, rebuilt to their checksums. Figures below come from the development
build of the commits named in each section.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Repair
   * - ``IDLE`` read 0 while a broken block was dropped with no tile in flight,
       so a calibration write was refused
     - The block checker's idle term held ``~dropping``, and the sequencer's
       ``engine_idle`` read it.
     - Only a beat being checked holds the term; the rest of the drop does not.
   * - A ``CTRL`` write of 0 let one more anchor block in, a write of 1 took
       it one cycle late, and an anchor block was taken on the reset
       configuration after ``cfg_rst_n``
     - The ready is a register, loaded from ``ENABLE`` of the cycle before the
       edge that takes the beat, while the configuration is copied at that edge.
     - The register file gives ``ENABLE`` as it will stand after its next edge
       and a tick flop that toggles on every ``cfg_clk`` edge. The stream input
       compares the tick with a copy one ``core_clk`` edge late, so it knows
       whether the next edge is a ``cfg_clk`` edge, and loads the ready from the
       value that the copy will see. ``qry_tready`` stays a register output.
   * - A ``CALIB_HI`` write with strobes low committed bytes of another row's
       write
     - The high word was merged into a staging register that held the last
       ``CALIB_HI`` data of any row.
     - The table sits in a two-clock macro that the register side cannot read,
       so a calibration write with any strobe low is refused with SLVERR and
       ``CALIB_ERR``, and rows are written whole.
   * - The score write assertion fired after a legal ``core_rst_n`` in a score
       pass
     - It looked back 9 cycles (8 at 32 lanes) across the reset.
     - It checks only key reads made after the synchronized reset released.
   * - The raw ``cfg_rst_n`` was a term of every register's write enable, and
       the raw ``core_rst_n`` of the core ports' accept terms, so an assertion
       near an edge could tear a register
     - The logic behind each port took the port's forced handshake. Synthesis
       also built each reset synchronizer's test mode bypass into an OA222 with
       a redundant term that the raw ``core_rst_n`` drove, so the raw reset
       reached every reset register in ``func``.
     - The logic takes transfers on its own registered ready and valid, the raw
       ports drive only the handshake output gates and the synchronizers' first
       stages, and the bypass passes the raw reset through ``test_mode`` in a
       kept net of its own, which case analysis cuts.

The derivative's 60 ps clock transition aim was set in rel4/constraints, but
the stage setup, which the flow sources after ``read_sdc`` in every stage, set
the grade's 70 ps again, so only the tree stage's repair saw 60 ps. The
derivative's stage setup (rel4/stage_setup.tcl) now applies the aim again once
a clock is propagated, and the tree stage applies it before the tree. Applying
it in every stage moved the timing-driven placement's buffering and the whole
placement (+18.4 ps against +57.3 ps), so it starts at the tree, as the plan
says.

Failing runs before the repair
------------------------------

The six new bench cases (document "Release 2.0.3 testbench") were built with the
new bench on release 2.0.1's RTL by ``make rel203-bench-bad`` and ``make
rel203-bench-bad-32``. Every case failed, with these first lines at 16 lanes
(the same at 32 lanes, where the assertion names 8 cycles):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - First failing line on release 2.0.1's RTL
   * - ``idle_drop``
     - ``STATUS.IDLE reads 0 during the drop of a block broken at edge 730,
       expected 1 from 32 cycles after that edge with no tile in flight``
   * - ``enable_clear``
     - ``ENABLE written 0 at edge 999: the anchor block offered at edge 1000 was
       taken at edge 1000, expected refused``
   * - ``enable_set``
     - ``ENABLE written 1 at edge 999: the anchor block offered at edge 1000 was
       taken at edge 1001, expected taken at edge 1000``
   * - ``enable_reset``
     - ``cfg_rst_n reset the registers at edge 5951: the anchor block offered at
       edge 5952 was taken at edge 5952, expected refused until ENABLE is
       written``
   * - ``calib_strobe``
     - ``calibration write 0x8c4 = 00000080 under strobes 0001: response OKAY,
       expected SLVERR because a strobe is low``
   * - ``score_reset``
     - ``Assertion failed in cva_tb.dut: score word not written 9 cycles after
       its key read``

The raw reset fault is structural, so sign-off's crossing check is its test.
The repaired configurations keep only the reset entry, whose ``to`` names the
two synchronizers' first stages. Run on release 2.0.1's final netlist
(``signoff run signoff/cva_rel203.toml --only crossings -D
src=build/rel201/src -D layout=build/rel201/flow/results/asap7/cva/base``), it
failed::

    FAIL  crossings    2 of 3 items passed, 104 s
        fail unlisted/func: 901 crossings with no [[crossing]] entry: cfg_rst_n
        (asynchronous) to u_cfg.write_strobe[3] (core_clk), core_rst_n
        (asynchronous) to u_stream_out.res_tlast (core_clk).

The 901 reached 267 registers of ``u_cfg`` and 633 of the core units. The
earlier configurations had absorbed them in an entry of scheme ``other``, which
sign-off takes on its reason alone. On the repaired layouts of releases 2.0.3,
3.0.1 and the derivative the same check passes with no such entry (3 of 3
items). An entry of scheme ``other`` with the nine handshake ports as its
``to`` cannot serve: sign-off counts crossings into registers only, and such an
entry fails as matching nothing.

The score write assertion still fires on a real missing write: ``make
rel203-score-assertion-bad`` drops one score bank write
(``tests/cases/score_write_dropped.patch``) and the ``score_reset`` run fails
with ``score word not written 9 cycles after its key read``.

Checks that the repair changed
------------------------------

* ``level`` (its case ``level_decode``) expected OKAY for calibration writes
  under partial strobes, and ``resets`` required a tile to start exactly when
  an ``ENABLE`` write's response had risen before ``cfg_rst_n``. Both now hold
  the repaired rules (document "Release 2.0.3 testbench").
* The stop ready check takes ``+rule=2.0.3`` on the repaired copies, and has a
  bad case of its own (``tests/cases/stop_tready_bad_203.patch``); release
  2.0.1's copy keeps its rule and verdict.
* Release 2.0.1's four faults no longer build on the repaired copy, whose patch
  rewrites their lines or drops the write enable that two of them use. They
  stand rebased in tests/faults/2.0.3/, and each fails the ``stop`` run.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - Release
     - Try
     - Change
     - Result
   * - 2.0.3
     - 1
     - release 2.0's settings, the mission's constraints
     - three gate buffer inputs at 73.4 to 73.9 ps against 70 ps after the
       post-route repair, which the repair does not resize; stopped
   * - 2.0.3
     - 2
     - release 3.0's tree settings (SLVT tree, 40 ps skew bound, trunk pins
       9 um apart)
     - GDS, flow setup +61.5 ps, hold +6.9 ps, no pin over a limit; the clock
       wiring check found three segments of 1.6 to 3.0 um below M6 away from
       pins
   * - 2.0.3
     - 3
     - trunk pins 12 um apart, as the derivative's
     - GDS, flow setup +57.0 ps, hold +3.9 ps, every trunk segment on M6 or M7
       but pin access; kept
   * - 3.0.1
     - 1
     - release 3.0's settings and constraints
     - GDS, flow setup +50.0 ps, hold +6.4 ps, no pin over a limit; kept
   * - 4.0
     - 1
     - the repaired copy, the aim from the tree on
     - three leaf pins of the softmax gate's branch at 60.01 to 60.12 ps after
       the post-route repair, over the aim; stopped
   * - 4.0
     - 2
     - the tree built at 56 ps, 4 ps under the aim
     - eight gate and leaf buffer inputs at up to 78.0 ps; not kept
   * - 4.0
     - 3
     - try 1's settings; the post-route repair lists pins over the aim and
       stops only over the grade's 70 ps
     - GDS, flow setup +57.4 ps, hold +5.5 ps; the same three pins over the
       aim; kept

Each layout took four to five minutes to GDS at four threads.

Sign-off
--------

Each layout was signed off with ``signoff run signoff/NAME.toml --record``,
which wrote its row of runs/signoff.csv, so the record check was not run
against it. The own checks, the views against flat timing and the bench on the
final netlist ran on the same builds.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 2.0.3 (``cva_rel203``)
     - 3.0.1 (``cva_rel301``)
     - 4.0 (``cva32``)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Period
     - 1.25 ns
     - 1.111 ns
     - 1.25 ns
   * - Setup at SS, ``func`` and ``shift``
     - +68.7 ps, +8.69 ns
     - +53.2 ps, +8.75 ns
     - +64.2 ps, +8.74 ns
   * - Hold at SS and FF
     - +26.9 ps, +6.6 ps
     - +20.4 ps, +6.9 ps
     - +20.6 ps, +5.8 ps
   * - Power at TT, IR drop
     - 100.13 mW, 0.70%
     - 106.40 mW, 0.76%
     - 104.92 mW, 0.99%
   * - Core skew (sign-off)
     - 44.7 ps
     - 47.9 ps
     - 47.7 ps
   * - Logic cells, placed instances
     - 54,191; 75,595
     - 54,457; 76,352
     - 61,873; 88,306
   * - Head cycles
     - 36,870
     - 36,870
     - 20,486
   * - Coverage, mutants
     - 100%, 99.8%; 27 of 30
     - 100%, 99.8%; 27 of 30
     - 100%, 99.8%; 26 of 30
   * - Crossings
     - 3 of 3 items
     - 3 of 3 items
     - 3 of 3 items

Release 2.0.3's configuration got release 3.0.1's four faults after its full
run, and ``signoff run signoff/cva_rel203.toml --only faults`` then ran them
alone. Each mutant draw leaves the new survivor 8 (document "Release 2.0.3
mutant survivors"); the 16-lane draws leave release 3.0's survivors as 13, 30,
97 and 98, and the derivative's its own as 13, 28, 29, 97 and 98.

Clean checkout
--------------

``make signoff`` now signs off the releases that ship: release 2.0's layout is
rebuilt to its checksum as the reference of the frozen pins and of the abstract,
then releases 2.0.3 and 3.0.1, the scan enable checks, the frame flag check and
the derivative run in turn. A clean checkout of commit a173a3a with an empty
build folder ran it in 3 h 2 min 39 s, exit 2 (signoff/reports/make-signoff-a173a3a.txt):

* The three final DEFs equal the development build's (2.0.3 6e552e78, 3.0.1
  a045871f, 4.0 7dfb7952), and ``make signoff`` holds them to these checksums
  from commit c9ae54f on.
* Sign-off's plain runs passed all 31 checks on each configuration, the record
  check against the committed rows and release 2.0.3's faults among them.
* Releases 2.0.3 and 3.0.1 passed their clock report, own checks, views and
  bench on the final netlist, and both scan enable checks and ``make
  rel203-survivors`` passed.
* On the derivative the clock wiring check, and with it the clock report,
  failed on the two segments that signoff/pending lists; its sign-off run, views, bench on the final netlist and survivor checks passed.

Left open and not run
---------------------

* ``--release`` was not run on any of the three configurations.
* The derivative's clock wiring check fails on two M2 segments of 0.93 um and
  0.64 um at the softmax clock gate, one on the net from its feed buffer and one
  on the net to its branch's root buffer (signoff/pending).
* The post-route repair reads three of the derivative's leaf pins at 60.01 to
  60.12 ps on the router's extraction, over the 60 ps aim; sign-off's extraction
  gives 59.8 ps at most, so the own check meets the aim as well as the limit.
  The repair does not resize clock nets.
* Hold at FF is +5.8 ps on the derivative, against the plan's aim of 10 ps and
  +8.4 ps on the first pass.
* A calibration row written by a ``CALIB_HI`` write whose handshakes came before
  ``cfg_rst_n`` asserted stays in the table though its response never rose.
  The interface says so; no bench case drives it.
* The faults of release 2.0.3's configuration were run alone, after its full
  sign-off run.
