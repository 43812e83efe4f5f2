Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each row gives a failing case
that they worked through, the fix that went into the plan, and the testbench
run or flow run that covers it. Runs named ``test=...`` are runs of the
top-level testbench, which the document "Testbench" describes. A second
review of the plan later added the cases numbered 19 to 23. A review of the
spare cell plan of release 2.0, before its layout stage was written, added the
cases numbered 24 to 32. A review of release 2.0.1's ECO plan, before its
layout stage was written, added the cases 33 to 38, and a review of the request
for release 2.0.1, before it was filed, the cases 39 to 44. A review of the
request for release 3.0, before it was filed, added the cases 45 to 50, and
a review of the plan's section on release 3.0 the cases 51 to 57. That review
read the section after the grade's first three layouts (the third routed and
signed off but for its record) and before the layouts that carry the
threshold step and the moved hold buffers. A review of the request for
release 2.0.2, before it was filed, added the cases 58 to 64, and the rows from
65 on give the fault that release 2.0.2 mends and the findings of its survey
of the sessions outside the flow's stages. A review of the request for
release 4.0, the 32-lane derivative, before it was filed, added the cases 70
to 77, and a review of the plan's section on the derivative, before its first
floorplan run, the cases 78 to 88. The rows from 89 on give the faults that
releases 2.0.3 and 3.0.1 mend in release 2.0.1's function, which the derivative
takes too, found by tests at the ports and a reading of the derivative's flow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a registered ready, ``res_tready`` high on two edges in a row
       reloads the output stage one edge late, so a beat is sent twice and a
       head has 65 beats. On ``tap_ready`` a request is duplicated and 16 extra
       beats arrive out of step.
     - serious
     - The ready inputs of the master ports (``tap_ready``, ``res_tready``,
       ``axil_bready``, ``axil_rready``) drive their output stage's load enable
       directly, within 650 ps and 710 ps.
     - ``test=toggle``, ``test=stalls``
   * - 2
     - The two ends leave ``core_rst_n`` a cycle apart and credits sent in
       that cycle are lost, so a gather never ends. Credits sent on free bank
       space alone let the next head's beats overwrite values still in use.
     - serious
     - Exactly 16 credits for each accepted request, never before acceptance
       and never before the value banks can take the beats.
     - ``test=core_reset``, ``test=edges`` (samples in no camera)
   * - 3
     - A core reset in beat 9 of an anchor block, or an early ``qry_tlast``,
       or a flipped ``qry_tuser``, frames every later block wrongly.
     - serious
     - The bridge shares ``core_rst_n``, the first block after it is an
       anchor block, and the block checker drops a bad block through the next
       ``qry_tlast`` and sets ``FRAME_ERR``.
     - ``test=malformed``, ``test=core_reset``
   * - 4
     - Under sustained traffic every calibration write gets SLVERR, a tile can
       start between the halves of a row, and one configuration copy gives the
       previous tile the new softmax scale.
     - serious
     - ``ENABLE`` sampled at a tile start, ``IDLE``, calibration writes only
       while disabled and idle, a row committed by its high word, and
       configuration copies that travel with the tile.
     - ``test=calib``
   * - 5
     - All 256 requests of the next head issued during the sum pass need a
       256-entry descriptor FIFO, 10,000 to 20,000 cells.
     - serious
     - At most 16 outstanding requests, which cover a 224-cycle bridge round
       trip, stated in the Oropendola-CVA interface.
     - ``test=workload`` (head cycles at the bound), synthesis count of
       ``cva_feat_rx``
   * - 6
     - Refilling the 512-bit query register costs about 17 cycles a query, and
       a normalizer that reads the accumulators in place holds the lanes.
     - moderate
     - Shadow query register swapped in one cycle, and a capture register for
       the normalizer.
     - ``test=workload`` (``FIGURE head_cycles``)
   * - 7
     - An anchor that no camera sees gives zero keys that score 0, which
       becomes the maximum when every real score is negative.
     - moderate
     - A key-valid bit for each sample keeps it out of the maximum and forces
       its *p* to 0. A query with no valid key gives zero results.
     - ``test=edges``
   * - 8
     - A sample at *u* = *W* - 0.3 has a tap at *x* = *W*, which addresses the
       next row or past the level.
     - moderate
     - Each tap is clamped into its map and an off-map tap gets weight 0, in
       the RTL and the reference model.
     - ``test=edges``
   * - 9
     - ``cfg_clk`` arrives later than ``core_clk`` by the outside divider's
       delay, so hold from ``cfg_clk`` to ``core_clk`` needs about 230 ps of
       padding on every crossing bit.
     - moderate
     - A source-latency window for ``cfg_clk`` in the SDC and the integration
       notes, and the ``cfg_clk`` tree built to the ``core_clk`` insertion
       delay.
     - skew script, sign-off timing in ``func``
   * - 10
     - Macro clock pins at the closed north end of an 84 um channel are out of
       a buffer's reach under the 70 ps clock transition limit.
     - moderate
     - Macros placed MX and R180, so that clock, enable and address pins sit
       at the south mouth of the channel.
     - floorplan picture, clock transition report after the tree
   * - 11
     - Channels of about 14 um leave rows without taps, and the hold buffers
       of some 1,700 macro inputs have nowhere to go.
     - moderate
     - Channels of about 12 um blocked for placement, room reserved at the
       mouths, and part of the macro hold met by clocking the macros ahead.
     - first placement with the early sign-off run (tap rule)
   * - 12
     - Sizing by instances at synthesis misses the 13,000 buffers that layout
       adds, so the choice of lanes could flip with the stage.
     - moderate
     - Sizing uses the synthesized logic-cell count, and the README reports
       both counts.
     - run record "Lane count from the first synthesis"
   * - 13
     - ``LANES`` = 16 had no datapath.
     - moderate
     - At 16 lanes each group keeps 8 lanes, and each takes two channels of
       its group's bank word over two cycles.
     - synthesis at both values
   * - 14
     - One clock gate a lane gives 35 to 67 gates, and gated branches are
       balanced coarsely.
     - moderate
     - Gates at unit and lane-group level only, about 16.
     - skew script on the first clock tree
   * - 15
     - The macro derate at SS left out the 4% of aging.
     - minor
     - 1.14 late at SS.
     - grade script's derate table, read in ``func`` at SS
   * - 16
     - A ``cfg_rst_n`` pulse between the write handshakes and ``BVALID``
       leaves the outcome of the write undefined.
     - minor
     - The AXI4-Lite master shares ``cfg_rst_n``. A write without its
       response acts whole and lasts until the registers reset (row 93).
     - ``test=cfg_reset``, ``test=resets``
   * - 17
     - With ``scan_en`` held at 1 by case analysis in the flow, shift paths
       get no hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes hold it.
     - hold in ``shift`` at FF in the full sign-off run
   * - 18
     - The next tile's anchor block can arrive while the projection reads the
       anchor memory, which has one port.
     - minor
     - The projection wins and ``qry_tready`` drops for that cycle.
     - ``test=stalls``
   * - 19
     - The next head's projection marks samples invalid in the only key-valid
       vector while the current sum pass still reads it, so valid keys get
       *p* = 0 or stale scores enter the sum.
     - serious
     - Two key-valid vectors. Projection fills the next one, which becomes
       active at that head's score pass start.
     - ``test=edges`` (visibility that changes between tiles)
   * - 20
     - A malformed query block of a started tile leaves the sequencer waiting
       for a query bank that never comes, or scores the next tile's queries
       against the old keys.
     - serious
     - A defined tile abort. Complete heads produce results, the rest produce
       none, accepted requests drain, and the tile's buffers are released.
       An early ``qry_tlast`` ends the dropped block.
     - ``test=malformed``
   * - 21
     - An asynchronous assertion of ``cfg_rst_n`` clears some configuration
       flops on one edge and some on the next, so the core can start a tile
       with a mixed configuration.
     - serious
     - The internal resets assert as well as release through two flops on
       their own clock. The raw reset only forces the port handshakes low.
     - ``test=resets``, reset synchronizer in the RTL
   * - 22
     - A configuration copy taken at the score pass picks up a register write
       or a ``cfg_rst_n`` made during the tile's gather.
     - serious
     - The tile's copy is taken once at its first anchor beat, and the score
       copy is loaded from the projection copy.
     - ``test=calib``, ``test=cfg_reset``
   * - 23
     - The head target relies on a bridge that fetches before credits arrive,
       which the interface did not require.
     - moderate
     - The Oropendola-CVA interface requires the bridge to fetch and hold every
       accepted request and to send a held beat within 4 cycles of its
       credit.
     - ``test=workload`` (bridge model at those bounds)
   * - 24
     - On release 1.0.1's detailed placement a 23 um grid from the core's
       lower-left corner has logic in 49 squares, as planned, but eight of
       them hold the outer parts of the wide channel while their centres
       (x = 128.66 um and 174.66 um) lie 1.5 um inside ``u_vbank`` of bank 2
       and 1.7 um inside ``u_kbank`` of bank 1. A group must move 5.1 to
       5.3 um (the overlap plus half its 6.2 um width plus the 0.5 um row
       halo) to reach a row, so these squares are left out and 775 MAC lane
       cells are more than 26.6 um from a group. The fallback then needs
       five groups against the macro edges at x = 133.8 um and 169.4 um,
       beside the tiles where the routed release 1.0.1 overflowed
       (x = 128.8 um and 172.1 um to 179.5 um, y = 149.3 um), and the plan
       does not say whether the congestion rule applies to them.
     - moderate
     - The grid starts at the core's lower-left corner. A square whose centre
       has no free position in reach takes its group at the centroid of its
       logic instead. A pass then adds a group at the nearest free place to
       the first uncovered cell, under the same congestion rule, until every
       cell is covered, and the report gives the count of added groups.
     - ``make check-spare-cells``, the spare stage's report
   * - 25
     - The stage reads cell positions after global placement, where they are
       not yet legal. On release 1.0.1's global placement 299 cell centres
       lie inside macros and 237 inside blocked channels, so 75 squares
       appear to hold logic instead of 49, 34 grid centres cannot take a
       group, and 303 of the 1,151 cells left uncovered have no legal group
       position within 20 um (a buffer at x = 102.8 um, y = 96.0 um in the
       channel between the bank 0 and bank 2 value banks, for example).
     - moderate
     - Cells over a macro or a blocked channel are left out of the squares
       and the cover in the stage, and the spare check measures the cover
       again on the final layout, where those cells are legal.
     - ``make check-spare-cells``
   * - 26
     - The derivation treats the 2.5 um move as a Manhattan distance, but the
       stage searches "its 2.5 um window", which is 2.5 um in x and in y. A
       group moved 2.5 um east and 2.5 um north has moved 5.0 um, so a cell
       at the square's south-west corner lies 23 + 5.0 + 3.4 = 31.4 um from a
       spare at the far end of the group.
     - moderate
     - The move is a Manhattan distance. It became 3.5 um, because a tap
       column within 3.1 um of a square's centre left no position in a
       2.5 um reach, and 23 + 3.4 + 3.5 = 29.9 um still holds the cover.
     - ``make check-spare-cells``
   * - 27
     - The router's tiles are 0.57 um square in this flow, not 5.7 um. The
       congestion report of release 1.0.1 lists overflow tiles such as
       (172.14, 155.61) to (172.71, 156.60) um. A group spans about 11 tiles
       in x and one or two in y, so "the tile" of a group and its free
       tracks are undefined. Even one crowded tile at a group's centre takes
       a move of 3.4 um in x to clear, beyond the window, so only moves in y
       help, and a crowded cluster more than about 4.4 um tall cannot be
       left. The plan then leaves the square out, and the fallback puts a
       group in the same cluster.
     - moderate
     - The plan names the tile: 10 by 10 of the router's cells (5.7 um
       square), whose free M2 to M5 tracks are summed. A position takes the
       figure of the most crowded tile under it, and crowded means the lowest
       tenth of the tiles with logic. When every position in reach is
       crowded, the group takes the best crowded one and the report marks
       it.
     - the spare stage's report
   * - 28
     - The spares are placed after global placement, so the floorplan's
       database holds none and the floorplan check has no spare area to
       count. The plan does not say where the check gets it. The utilization
       figures hold. (8,839.5 + 15,342.3) / 46,773.1 um2 is 51.70%, and
       49 groups of 3.324 um2 (162.9 um2) give 52.05%. The spare area is
       1.8% of 8,839.5 um2, not 1.6%.
     - moderate
     - The floorplan check adds the area of the spares in the placed layout
       to the cell area at the floorplan, and prints it. The plan gives
       1.8%.
     - ``make check-floorplan``, the spare stage's report
   * - 29
     - The 62 inputs of a group load 52.6 fF at SS in RVT (SE of SDFHx1
       1.02 fF, each XOR2x1 input 1.41 fF, BUFx12f 2.18 fF), so each tie
       carries 26.3 fF, not 22 fF. The kit's TIELOx1 has no
       ``max_capacitance`` at all (46.08 fF is the limit of ordinary outputs
       such as XNOR2x1), and the sign-off run of release 1.0.1 notes that
       neither Liberty nor the SDC limits fanout, so no sign-off check bounds
       a tie net.
     - minor
     - The plan gives about 26 fF a tie. The spare check holds every tie net
       to at most 33 inputs (the rows split the 62 inputs 29 and 33), because
       nothing else checks it.
     - ``make check-spare-cells``, ``make check-spare-cells-bad``
   * - 30
     - The worked example is short of two nets. The RTL refuses a write on
       ``BRESP`` from the ``LEVEL`` index decode and the zero fields,
       sampled on ``write_go``, but the netlist's shared ``LEVEL`` write
       enable also carries ``write_go`` and ``port_reset_n``. A refuse term
       built from that enable answers OKAY where the RTL answers SLVERR for
       a zero write while ``port_reset_n`` is low, so the equivalence check
       of the next ECO fails on ``bresp_reg``. Read data bit 3 also needs
       the ``STATUS`` read select, which is not among the listed nets. If
       the netlist holds either decode only inside complex gates, it costs
       about 7 and 9 more two-input gates, 43 in all against the 32 NAND2
       and NOR2 of four groups, and the NOR2 count is already 16 of 16.
     - moderate
     - The example lists the ``LEVEL`` index decode (without the write
       handshake) and the ``STATUS`` read select among the nets read, and
       counts one more OAI21 for the ``BRESP`` refuse term. It counts the
       two decodes for a netlist that lacks them, which needs six groups.
       On release 1.0.1's placement the ``u_cfg`` registers span x = 3.1 um
       to 30.1 um and y = 18.5 um to 66.6 um, and six groups lie within
       26.6 um of them, so six is realistic.
     - plan only
   * - 31
     - The rule "at the drive strength that it uses most" gives XOR2x2, not
       XOR2x1. The synthesized netlist of release 1.0.1 holds 557 XOR2x2 and
       no XOR2x1, and the final one 407 and 160.
     - minor
     - The mix takes XOR2x2_ASAP7_75t_R, which is also narrower (0.594 um
       against 0.648 um).
     - the spare stage's report
   * - 32
     - A spare flop with its CLK tied is an unclocked register. Timed alone
       with one clocked flop, a tied SDFHx1 gives "There is 1 unclocked
       register/latch pin" at ``spare_flop/CLK`` and no unconstrained
       endpoint, so release 2.0 will show about 98 such pins, which the plan
       does not expect.
     - moderate
     - The plan states that every spare flop shows as an unclocked register
       pin and none as an unconstrained endpoint. No own check counts them.
     - sign-off's run of release 2.0 (timing and structure)
   * - 33
     - The stop reaches ``ENABLE`` from the frame flag, a ``core_clk`` flop,
       through ``_072712_`` (INVx1), ``_025221_``, ``spare_g04_aoi21x1_0`` and
       ``eco_net_1`` to the D pin of ``u_cfg.ctrl_enable``, two x1 gates and
       about 65 um of wire. The same flag's path into ``u_cfg.frame_error``
       carries nine hold buffers behind ``_098906_`` (``hold33280`` to
       ``hold33286`` in BUFx4, ``hold37143`` and ``hold38345`` in BUFx2), about
       150 ps at FF by the kit's tables. Release 2.0's repair needed them
       because ``cfg_clk`` reaches its registers about 50 ps after ``core_clk``
       at FF and the hold uncertainty between the clocks is 58 ps. The new path
       has no padding, so it is about 100 ps short of hold at FF in ``func``
       and ``shift``, and the plan times nothing before the route.
     - serious
     - The stage pads the flag's branch with spare BUFx2 in front of the AOI21
       (two in a group, about 14 ps each at FF), sized from a hold report of
       the connected database at FF in both modes, and routes only when every
       new path between the clocks meets hold. The plan names that report as a
       step of the change.
     - hold in ``func`` and ``shift`` at FF in sign-off's run of release 2.0.1
   * - 34
     - The ``[frozen]`` table of release 2.0.1 keeps ``clock_tree`` and holds
       M1, with no ``except``. Moving ``spare_g16_sdfhx1_0/CLK`` from its tie
       net to ``clknet_leaf_14_cfg_clk`` changes the clock tree, as
       ``u_cfg.level_error`` did in release 1.1's ECO, whose table lists it
       ("clock_tree: frozen.except allows 1 changes"). Every pin that the
       change connects on M1, such as the output of ``spare_g16_aoi21x1_0``,
       open until now, is reached through a VIA12, and the check counts a via
       on each layer that it touches, so ``layer/M1`` fails although no M1
       wire is added.
     - moderate
     - The table lists the used spare flop for the clock tree and the changed
       nets for M1 under ``except``, with a reason that says that the only M1
       shapes are V1 landings within the pins, which the router's check of the
       final DEF proves for every listed net.
     - ``frozen`` in sign-off's run of release 2.0.1, the route's check of the
       final DEF
   * - 35
     - The stage takes the leaf whose buffer is nearest the spare flop,
       ``clknet_leaf_14_cfg_clk`` (12.8 um), in place of the leaf of ``CTRL``
       (``clknet_leaf_12_cfg_clk``), and the flop at (57.3, 59.4) um lies about
       10 um north of that leaf's 24 sinks (y = 44.5 to 49.4 um). The
       connection session strips the wiring of every net that it touches, so
       the signal router routes the whole leaf again, and the ``LEVEL`` width
       and ``SCALE`` flops on it, whose values reach the tile configuration
       copy in the core on paths timed between the clocks, get arrivals that
       no tree step balanced. The plan measures neither skew nor clock
       transition on the ECO, although ``spare_g15_sdfhx1_0`` lies 3.0 um from
       a sink of ``clknet_leaf_10_cfg_clk``.
     - moderate
     - The new flop is chosen with its leaf, weighing the wire that it adds to
       a ``cfg_clk`` leaf against the distance to its loads. The leaf keeps
       its wiring where the router allows, and the clock report, skew and
       clock transition of the ECO database are compared with release 2.0's
       before it is taken.
     - ``make rel201-clock-report``, ``check-skew`` and
       ``check-clock-transition`` on the ECO database, ``clocks`` and hold in
       sign-off's run of release 2.0.1
   * - 36
     - The spare flop joins chain 15 between ``u_cfg.level_width[1][3]`` and
       ``u_cfg.calib_staging[35]``, and the chain grows from 373 to 374
       stages. Every SDFHx1 inverts, so ``scan_out[15]`` gave the complement
       of ``scan_in[15]`` after 373 shifts and now gives it unchanged after
       374, and each bit behind ``calib_staging[35]`` moves by one place. Scan
       patterns made for release 2.0 fail on chain 15, while the integration
       notes say that a top-level netlist built for release 2.0 takes release
       2.0.1 unchanged and give no chain length.
     - moderate
     - The integration notes on release 2.0.1 give chain 15's length, its even
       number of inversions and the place of the new flop, and say that the
       SoC's scan patterns must be made again from the ECO netlist. The ECO's
       chain report goes out with the hand-off views.
     - ``check-scan`` on the ECO netlist (trace and shift with
       ``+chain15=374``) and ``check-scan-bad``, ``check-eco-chains``
   * - 37
     - The reset in front of the new flop's D does not come from the
       synchronized reset, as the plan says. Eleven layout nets matched the
       patched reset on all 32,768 random patterns, and the script took the
       one whose driver is nearest ``CTRL``, ``_054956_``. That net is the hold
       term of ``SCALE``, low in reset and on a ``SCALE`` write, with 14
       registers in its support, and its write term was 1 in one pattern,
       under reset. The flop is right only because the ``CTRL`` and ``SCALE``
       decodes exclude each other. The same list holds the ``LEVEL`` hold
       terms (``_060466_``, 165 registers) and ``_034036_``, the NOR2 of
       ``test_mode`` and the synchronizer's ``stage2_n``, which is 0 whenever
       ``test_mode`` is 1. Taken in its place, it would load 0 into
       ``STOP_ON_ERR`` on every ``CTRL`` write in test mode, and neither the
       patterns nor sign-off's equivalence, which holds ``scan_en`` and
       ``test_mode`` at 0, would see it.
     - moderate
     - Among equal candidates the stage prefers one with the patched net's own
       support (the reset tree's ``net28235``, 19.9 um from ``CTRL``), and
       proves the connected netlist against the patched synthesis with the
       equivalence checker before the route, once with ``test_mode`` at 0 and
       once at 1. The plan describes the reset term as mapped.
     - ``equiv`` in sign-off's run of release 2.0.1, and an own proof with
       ``test_mode`` at 1 whose failing run puts ``_034036_`` in the cut
   * - 38
     - With ``STOP_ON_ERR`` at 1, a block dropped by a beat whose flag rises on
       a ``cfg_clk`` edge holds ``qry_tready`` low in the ``core_clk`` cycle
       that ends on the next ``cfg_clk`` edge, while ``CTRL.ENABLE`` still
       reads 1, and the interface allows that refusal only while ``ENABLE`` is
       0. In the other phase a ``CTRL`` write that sets ``STOP_ON_ERR`` on the
       edge that takes the flag leaves ``ENABLE`` at 1, because that edge saw
       the old 0, but the flag is still up for one ``core_clk`` cycle, so the
       first beat of an anchor block is refused once and no stop follows.
       ``test=stop_write`` writes beside a one-beat drop with no anchor block
       behind it, so no run sees either refusal.
     - minor
     - The ``qry_tready`` rules add a refusal at the first beat of an anchor
       block while ``STOP_ON_ERR`` and a dropped block's flag are both 1, and
       "Where requests meet" gives the outcome of a write that sets
       ``STOP_ON_ERR`` in the ``cfg_clk`` cycle of a dropped block.
     - ``check-stop-tready`` from release 3.0 on, which checks ``qry_tready``
       every cycle against the rules in both ``cfg_clk`` phases (160 trials);
       ``test=stop_write`` offers no anchor block behind its drop and checks
       ``qry_tready`` only through the handshakes
   * - 39
     - Every eco/\*.patch is applied in name order to the one copy that
       releases 1.1 and 2.0 build from, so a new patch there changes both and
       their final DEF checksums fail.
     - serious
     - Release 2.0.1's patches stand in eco/2.0.1/ and are applied after release
       1.1's to a second copy, build/rel201/src. The first copy and its patch list
       stay as they are.
     - the checksum run of releases 1.0.1, 1.1 and 2.0 in ``make signoff``
       (``release-checksums-2.0``)
   * - 40
     - The frozen clock tree covers the tree's cells, places and sinks, so a
       metal clock fix (a sink moved to another leaf, a buffer tapped again)
       fails it when only the used flop is excepted.
     - serious
     - The frozen table excepts the used flop and every sink or tree buffer
       that a metal clock fix moves, each with its reason. Release 2.0.1 moves
       none, so only ``spare_g16_sdfhx1_0`` is listed.
     - sign-off's frozen check on the ECO layout
   * - 41
     - Using a group's only cell of a type leaves logic cells more than 30 um
       from that type near ``u_cfg``, so the spare check fails while pending
       must be empty.
     - serious
     - On the ECO layout the free spares' cover is reported as a figure, type by
       type, and the check fails on faults of the spares themselves.
     - ``check-eco-spare-cells`` on the ECO layout, its failing runs and
       ``check-eco-spare-cover``
   * - 42
     - After an early ``qry_tlast`` the stream input can take a new block's first
       beat before the ``cfg_clk`` edge that clears ``ENABLE``, so "no new tile
       starts" is untrue.
     - serious
     - No block is accepted after that edge, a block taken before it starts and
       finishes, and the interface says so.
     - ``test=stop_early_last``
   * - 43
     - Asking the own checks to find a used spare flop off its clock duplicates
       sign-off's equivalence and constraint checks.
     - serious
     - The own checks test the chains, which sign-off does not trace, and the
       clock transition check counts the used flop's clock pin. Equivalence and
       clocking of the ECO netlist rest on sign-off.
     - ``check-eco-chains-bad``; sign-off's equiv, rtl and constrained checks
   * - 44
     - "A dropped block that sets ``FRAME_ERR``" is unclear when the flag is
       already set, the held layers named no via layer, and CI left out the
       coverage and mutants of the new copy.
     - minor
     - Every dropped block clears ``ENABLE``, V7 and V8 are held with M8 and M9,
       and CI runs the coverage and mutants of the second copy.
     - ``test=stop_drop``; the frozen layers; ``ci-rel201``
   * - 45
     - Signing off "the fastest period that closes" lists the period goal, so
       the run ends at SIGNOFF OPEN and ``--release``, which allows nothing
       open, fails while the request still asks for it. Margin figures listed
       in pending would do the same.
     - serious
     - With the period goal listed the run ends at SIGNOFF OPEN, ``--release``
       is not run and the README says that release 3.0 is not signed off. A
       miss of the spread or offset figure goes in the README's open list.
     - clean-checkout ``make signoff`` of release 3.0 and the README's status
   * - 46
     - A power goal of 112 mW scales all of 99.65 mW by 900/800, but the 48 mW
       of macro power from the limits and the 2.1 mW of leakage do not scale,
       so a layout 6 mW over an honest scaling would pass.
     - serious
     - The goal is 108 mW: 105.8 mW from scaling only the part that scales,
       and 2.2 mW for the leakage of the threshold step and the repair cells.
       The run record splits the power.
     - sign-off's goal on ``power_mw`` in signoff/cva_rel3.toml
   * - 47
     - Sign-off runs the bench at the first clock of the design file. The second
       copy's file says 1.25 ns, so the workload would run 12.5% off the SDC's
       1.111 ns and the power check would fail, while changing the main
       design file would break the earlier releases' power checks.
     - serious
     - The grade has a design file of its own, written by
       ``scripts/grade_design.py`` from the second copy's with both clocks at
       the grade's periods. The other design files stay as they are.
     - sign-off's bench and power checks of release 3.0; ``rel3-bench-final``
       at 1.111 ns
   * - 48
     - An abstract fixed to release 2.0's LEF with "any difference reported"
       lets a moved M8 or M9 strap through, and [frozen] does not hold supply
       pins.
     - serious
     - The abstract must equal release 2.0's in pins, supply straps and
       obstructions. The grid, its straps and the supply pins stay as they are,
       and no macro moves.
     - ``check-lef-match`` in ``rel3-own-checks`` against release 2.0's LEF
   * - 49
     - Skew toward port registers cannot close the port paths: sign-off holds
       port registers within 5% of the period of the mean (55.6 ps), and
       counting from the mean already cost 86.5 ps of derate on the insertion
       delay of the worst path, which with 243 ps of hold buffers would miss
       by about 113 ps at 1.111 ns.
     - serious
     - No port register is skewed on purpose. The plan redoes the port budget
       table at 1.111 ns with the derate loss, and lowers the insertion delay
       with an SLVT tree.
     - the plan's section "Release 3.0, the 900 MHz grade"; sign-off's port
       and slack checks at 1.111 ns
   * - 50
     - A threshold step after hold repair shortens hold paths (the worst FF
       hold of release 2.0.1, +4.3 ps, starts in a lane's operand register),
       an extra bench does not count at a release, and a 30-minute CI dropped
       the new flow's placement, equivalence and early runs.
     - minor
     - Sizing and threshold swaps run in the flow's repair before its last
       hold repair, and hold is signed off at SS and FF in both modes after
       it. The ``qry_tready`` check is an own check of ``make signoff``. CI
       aims at 20 minutes and runs the grade's flow through placement, its
       equivalence proof and the early sign-off.
     - sign-off's slack check; ``check-stop-tready`` and its failing run;
       ``ci-rel3``
   * - 51
     - The SLVT tree takes the ``core_clk`` mean register arrival from 349 ps
       to 256 ps at SS but only from 200 ps to 173 ps at FF, and ``cfg_clk``
       by 133 ps and 62 ps. A top balanced for release 2.0.1 that adds the
       difference back with ordinary cells cannot match both corners: the
       south-edge inputs would lose about 20 ps of hold at FF, or the bridge
       about 40 ps of its budgets at SS.
     - serious
     - The integration notes give the grade's arrivals at both corners and tell
       the SoC to balance its tree against release 3.0's views, not release
       2.0.1's. The block's own clocks are not slowed to the old latency,
       because the insertion delay is the lever on every port path.
     - the integration notes, section "Release 3.0"; ``rel3-check-views`` on
       the grade's views; not timed at a top
   * - 52
     - The worst setup path of the first routed layout (``qry_tvalid`` to
       ``u_stream_in.tile_config[44]``, +27.0 ps) carries four hold buffers
       (113.7 ps at SS) after the gate where a ``cfg_clk`` path joins, while
       that endpoint keeps 56.8 ps of hold at FF; a rerun can lose the margin.
     - moderate
     - After global routing, the hold buffers behind a merge gate on a
       register under 60 ps of setup slack move to the gate's inputs that need
       them (``flow/hold_branches.tcl``): 183 registers, 15 left where the
       critical input needs the chain.
     - the stage's log and sign-off's slack check (hold +8.8 ps at FF in
       place of +3.7 ps)
   * - 53
     - The macro paths at 1.111 ns rest on typical-only views: ``u_calib`` to
       ``u_project.back_base[0][31]`` has +101.8 ps at SS, which a macro
       slowing from TT to SS like the kit's flops (about 1.47 times) would take
       to +1.5 ps; the worst hold of the first layout was also on a macro pin.
     - moderate
     - The record and the README mark the macro paths, power and drop as
       estimates. No slow view of the macros exists to time them against.
     - sign-off's note on the estimated paths; listed as open
   * - 54
     - The ``cfg_clk`` delay chain is set at SS only and built of RVT cells
       beside an SLVT tree, so at FF ``cfg_clk`` sits 16 ps to 17 ps after the
       ``core_clk`` mean, on top of the 58 ps hold uncertainty between the
       clocks.
     - moderate
     - The final layout has the ``cfg_clk`` mean 2.9 ps before the ``core_clk``
       mean at SS and 13.0 ps after it at FF; both are reported, and hold
       between the clocks is signed off at SS and FF in both modes.
     - own skew check (offset at both corners); sign-off's slack check
   * - 55
     - The plan put the derate loss at 0.2 of the insertion delay below the
       branch point, but the timer gives no credit for the clock path that the
       reference register and the capture register share: the loss was 54.7
       ps, 0.21 of the whole 256 ps.
     - minor
     - The plan's budget table gives the loss as 0.2 of the whole insertion
       delay.
     - the plan's section "Release 3.0, the 900 MHz grade"
   * - 56
     - Comments in the mission's port constraints still give the ready paths
       710 ps and 650 ps, which are 571 ps and 511 ps at 1.111 ns.
     - minor
     - The plan's budget table gives the grade's figures. The mission's files
       are not edited, because every release reads them.
     - the plan's budget table
   * - 57
     - ``scan_en`` and ``test_mode`` are held by case analysis in both sign-off
       modes, so a shift-to-capture change of ``scan_en`` has no signed-off
       settle time; the flow bounds it to one ``core_clk`` period.
     - minor
     - Left as in every earlier release, and listed as open.
     - the flow's bound only
   * - 58
     - ``make signoff`` ran only release 3.0's sign-off, so in a clean
       checkout the reference of the parasitics check, sign-off's extraction
       of release 2.0.1, would not exist. In a working tree it could be a
       stale folder, because every sign-off run empties its folder first and
       ``make rel3-at-800`` runs release 2.0.1's configuration on release
       3.0's layout; a full run of it would list release 2.0.1's DEF in its
       record as the release that its frozen check holds the layout to.
     - serious
     - ``make signoff`` runs release 2.0.1's sign-off into a folder of its own
       (build/rel201/signoff) before the check. The check refuses a reference
       whose record does not list the release's DEF or whose parasitics check
       loaded another count of nets, and a missing reference fails.
     - the clean-checkout ``make signoff``; the three reference cases of
       ``rel202-check-spef-bad``
   * - 59
     - "At its checksum, or a moved checksum explained" would let a release of
       views alone move a layout, and release 3.0's checksum had no check.
       The GDS file carries its write date, so no checksum can show it
       unchanged.
     - serious
     - Any moved DEF checksum fails, release 3.0's checksum is in the checksum
       target (``release-checksums-3.0``), and release 2.0.1's rebuilt GDS is
       held to the GDS as released by a geometric XOR of every layer.
     - the checksum target in ``make signoff``; ``rel202-gds-xor`` and its
       failing run on release 2.0's GDS (``rel202-gds-xor-bad``)
   * - 60
     - The stand-alone SDCs of both modes are resolved on the same ECO
       parasitics (``6_final.spef``) and name reference pins chosen on them,
       and the SDC check times on the same file. Neither the re-issue of the
       views nor a check of the hand-off SPEF alone would cover them.
     - serious
     - Release 2.0.2 issues the SDCs of both modes again, and the integration
       notes name them (section "Release 2.0.2"). The parasitics check also holds the file that the
       SDCs are resolved on.
     - ``check-spef`` on the hand-off SPEF and on ``6_final.spef``;
       ``check-handoff-sdc`` on release 2.0.2
   * - 61
     - A mend in the hand-off's extraction step, which every release's views
       read, would write the views of releases 1.0.1 to 3.0 again with nothing
       to show it.
     - serious
     - The mend is in the ECO's database step (``flow/eco_database.tcl``),
       whose settings ``rel201/rel201.mk`` passes. The other releases' hand-off
       SPEF and Liberty checksums are given before and after.
     - the checksum table of the run record "Release 2.0.2"
   * - 62
     - Clock arrivals from the clock report, sign-off's clock figures and the
       views already differ by up to 4.2 ps on one layout, so a bar of 2 ps
       against release 2.0 would blame the ECO's nets for differences between
       tools.
     - serious
     - Every arrival comes from one kind of session, the view writer's
       (``flow/view_arrivals.tcl``), on each release's own hand-off SPEF in one
       build, and the counting of the ``cfg_clk`` source latency is stated.
       Each difference is explained or marked as unexplained.
     - the arrival table of the run record "Release 2.0.2" (``make
       rel202-figures``)
   * - 63
     - The own clock transition check, which stands in for the 70 ps clock
       limit, extracts from the technology LEF, whose layers carry no
       resistance. A resistance too low there would give slews too low, and
       release 3.0 sits at 70.0 ps.
     - serious
     - ``scripts/extract_session.tcl`` is in the session list with its totals
       against sign-off's extraction. Had it been mended, the check would run
       again on every release and a pin then over 70 ps would be a listed miss
       of that release. Its extraction is byte-identical to sign-off's, so it
       was not changed (row 69).
     - the session list of the run record "Release 2.0.2"
   * - 64
     - The port table had one column for outputs, though outputs carry up to
       46 ps of pessimism in setup (SS) and 19 ps in hold (FF). The integration
       notes of release 3.0 still gave release 2.0.1's arrivals as issued, and
       the README item sat in release 3.0's open list.
     - minor
     - Output setup and hold are given apart at SS and FF, superseded lines
       are marked, and the README closes the item in release 3.0's open list,
       where it stands, by release 2.0.2.
     - the port table of the run record "Release 2.0.2"; the integration
       notes, sections "Release 2.0.1" and "Release 3.0"
   * - 65
     - The views and stand-alone SDCs were checked only against their own
       parasitics. The flat side of the view comparison and the SDC check read
       the hand-off's own SPEF, so a wrong extraction passes both. Release
       2.0.1's ECO database was built from LEF and DEF without the platform's
       layer and via resistance, and its hand-off went out with 28.8% too much
       resistance on the signal nets and 35.9% on the clock nets against
       sign-off's extraction of the same layout. Its views still passed the
       comparison at +2.2 ps and -1.1 ps.
     - serious
     - The database step reads the Liberty, then the platform's resistance
       settings and the final stage's M8 and M9 values, and release 2.0.2
       issues the SPEF, views and SDCs again from the same layout (final DEF
       13b47f6a). ``make check-spef`` holds the hand-off SPEF and
       ``6_final.spef`` to sign-off's extraction.
     - ``check-spef`` in ``make signoff`` on releases 2.0.2 and 3.0; its
       failing run on the hand-off as issued (``rel202-check-spef-bad``); the
       run once on releases 1.0.1, 1.1 and 2.0 (``spef-check-earlier``)
   * - 66
     - Every hand-off SPEF, and the flow's own ``6_final.spef`` and
       ``clock_report.spef``, come from the router's extraction, which differs
       from sign-off's by -1.7% to -2.5% in resistance and +8.3% to +11.6% in
       capacitance, because sign-off keeps couplings that the router grounds.
       The views' clock arrivals therefore sit a few ps before those on
       sign-off's parasitics. On release 2.0.2 at SS the mean ``core_clk``
       register arrival is 4.1 ps and the reference register's late arrival
       6.3 ps below sign-off's. The view comparison cannot see this, because
       both of its sides read the same SPEF.
     - moderate
     - None to the extraction. ``check-spef`` bounds the offset, and the
       document "Oropendola-CVA own checks", section "Hand-off parasitics",
       gives what it leaves uncovered.
     - ``check-spef`` for the totals; the few ps of arrival are not covered
   * - 67
     - The 900 MHz failing-path classes of release 2.0.1, in the plan's section
       "Release 3.0, the 900 MHz grade" and the run record "Release 3.0" (849
       endpoints, worst -120.4 ps), were timed on release 2.0.1's hand-off
       SPEF as issued.
     - minor
     - None needed. On sign-off's extraction the same run gives 791 endpoints,
       worst -115.7 ps and total -33.2 ns, with the same classes and causes, so
       the grade's plan stands. The quoted figures are 4% to 18% pessimistic.
     - not covered by a target; the figures come from the grade's path session
       run on sign-off's extraction
   * - 68
     - The router warned in the hand-off log that it had guessed the resistance
       of layers that had none, but the hand-off rule prints only its own
       summary lines, so nothing stopped the build.
     - moderate
     - No check was added on the log. The mended database step stops when a
       layer from M1 to M9 or a cut from V1 to V8 has no resistance after the
       settings, and ``check-spef`` catches a wrong extraction whatever its
       cause. The pad via V9 is still guessed, which is harmless.
     - ``check-spef`` and ``rel202-check-spef-bad``; the warning itself is not
       covered
   * - 69
     - Other sessions that extract or time outside the flow's stages could
       carry the same fault: the clock transition check's extraction
       (``scripts/extract_session.tcl``), release 1.1's ECO stage, release
       3.0's grade stages and hold move, and release 2.0.1's routing sessions.
     - minor
     - None needed. ``scripts/extract_session.tcl`` uses sign-off's method (no
       layer resistance in the LEF, so the rules' resistance tables serve, and
       the kit's cut resistances in ohms), and its SPEF is byte-identical to
       sign-off's on all five releases. The clock transition check stands,
       release 3.0 at 70.0 ps and no release over 70 ps. The sessions that
       shaped released layouts used the right resistance or did no timing, so
       no released layout changes.
     - the session list of the run record "Release 2.0.2";
       ``check-clock-transition`` in each release's own checks
   * - 70
     - The draft's die of 318.7 x 161.5 um has a ratio of 1.973, outside the
       floorplan check's 2% outline bar: the core sizing rounded the rows up to
       a count of 4 modulo 8 after the width was fixed, which can add 2.16 um
       of height.
     - serious
     - The derivative's outline (``flow/outline.tcl``) takes the width from the
       rounded height and the row count that brings the utilization nearest
       52%.
     - own floorplan check on the derivative's placement (outline, utilization)
   * - 71
     - The draft locked a die-area band from an estimate, which the first
       32-lane floorplan fell outside. A sizing miss cannot be mended by
       further attempts.
     - serious
     - No outline goal in the derivative's limits yet. This first part records
       the outline's derivation from its own synthesis, and the goal joins the
       limits before the second part.
     - run record "Release 4.0" (outline); sign-off's outline goal in the
       second part
   * - 72
     - ``cells = 124000`` is sign-off's planned size, and its size check bars
       1.5 times that. The README's bar of 100,000 for the 16-lane part had the
       same misreading.
     - minor
     - The README states the bar as sign-off applies it.
     - sign-off size check; README size row
   * - 73
     - A scan enable check that judged only the late side at SS would pass a
       short ``scan_en`` branch that changes a flop's last shifted bit, with
       the shift budget's minimum input delay of 0 against about 200 ps of
       clock insertion at FF.
     - serious
     - The scan enable check times both sides at SS and FF: late against the
       capture edge, early against the last shift edge with the tester's least
       delay (1.0 ns) as the minimum input delay.
     - ``check-scan-enable`` on releases 2.0.2, 3.0 and 4.0; ``check-scan-
       enable-bad`` (a tied enable pin, and a minimum delay 25 ps under the
       measured hold need)
   * - 74
     - Reviewing the derivative's plan only after the outline, floorplan, pins
       and spares were built would find sizing faults after the abstract
       exists.
     - serious
     - The plan section was reviewed before the first floorplan run; only the
       synthesis for the count came first.
     - rows 78 to 88
   * - 75
     - Release 3.0's fault entries build the second copy; copied unchanged they
       would patch a copy that the derivative does not read, and catch nothing.
     - minor
     - The derivative's fault entries build its own copy (``make rel4-src``).
     - sign-off faults check on the derivative's configuration
   * - 76
     - The 32-lane branches of the RTL (``g_whole``, a score write delay of 8)
       had not been simulated since the RTL freeze, and the head-cycle goal
       leaves 14 cycles.
     - minor
     - The bench at 32 lanes ran before any layout; an RTL patch must keep the
       10-cycle bound from a key-bank read to its score write.
     - sign-off bench and goals on the derivative (20,486 head cycles, ``FIGURE
       lanes 32``)
   * - 77
     - The floorplan check held release 2.0's six channels and bank order in
       its code, and the core sizing did not see the spares.
     - minor
     - The check reads the channel count and bank order from the layout
       settings (rel4/config.mk); the spares' planned area is part of the
       sizing.
     - own floorplan check on the derivative
   * - 78
     - Placement is judged with ideal clocks, so a class placed at -62 ps loses
       the tree's derate loss and skew on top, about 55 ps plus up to 40 ps
       with an SLVT tree, and lands near -120 ps after the tree.
     - serious
     - The plan states the cost, and each class's slack is recorded at
       placement and after the tree, before the stage's repair; the threshold
       step aims at +40 ps after the tree.
     - run record "Release 4.0", failing classes at placement and after the
       tree
   * - 79
     - The 60 ps clock transition aim had no step that reaches it: the
       derivative keeps release 3.0's feed rule, with which release 3.0 reached
       70.0 ps exactly.
     - serious
     - The layout's constraints set 60 ps on clock paths from the tree stage
       on, and mouth feeds are copied beyond 40 um in place of 45 um.
     - ``check-clock-transition`` and sign-off's clock transition on the
       derivative
   * - 80
     - The ``cfg_clk`` delay chain is set at SS only, and of RVT buffers
       against an SLVT tree, so the FF offset is unbounded and eats into hold
       between the clocks and the skew over both clocks.
     - minor
     - A bound of 30 ps at FF beside 15 ps at SS. The chain stays the flow's
       RVT BUFx2, since the tree stage is shared with the 16-lane releases, and
       the offset is reported at both corners.
     - clock report of the derivative at SS and FF; sign-off skew
   * - 81
     - The planned picture put the projection 27 to 71 um west of the ``tap_*``
       pins and group A's MAC lanes off its western channel mouth, and group
       A's feature bytes cross up to 70 um west.
     - minor
     - The lanes span each group's whole width; the projection sits under the
       anchor memory and calibration table with the tap request registers at
       the pins; the feature bytes and ``tap_ready`` are watched classes.
     - failing classes of the derivative's placement; the placed picture by
       unit
   * - 82
     - The head-cycle margin might be the 16-lane figure scaled, and a best
       case.
     - minor
     - The figure is the locked bench's own at ``LANES`` = 32 (20,486). The
       bench's bridge model is the SoC's, and it is locked.
     - sign-off bench goal on the derivative
   * - 83
     - The SLVT share had no figure, no denominator and no cap in the
       derivative's section.
     - minor
     - The share is counted over the final DEF's instances as ``check-slvt``
       counts them, 6.1% at synthesis, and reported at the tree stage and
       routed.
     - ``check-slvt``; run record figures
   * - 84
     - Port hold for the new SoC was not stated: a lower insertion delay moves
       the views' minimum clock-to-output earlier.
     - minor
     - The limits keep the minimum input and output delays at 0; the views give
       each port's own hold, written in the second part.
     - sign-off port hold at FF on the derivative; the views in the second part
   * - 85
     - +20 ps after the tree may not cover the wire-heavy classes against sign-
       off's extraction, and no aim was set routed.
     - minor
     - An aim of 0 ps on sign-off's extraction routed; macro paths marked as
       estimates from a typical view.
     - sign-off slack on the derivative's first full pass
   * - 86
     - The change of ``scan_en`` from shift to capture was never timed.
     - minor
     - Capture is at the shift period; the tester window is 1.0 ns to 5.0 ns
       after the last shift edge, timed by the scan enable check.
     - ``check-scan-enable`` on the derivative
   * - 87
     - The grid was sized from the macro power alone, while the derivative
       switches its logic 1.8 times as often.
     - minor
     - Sign-off's drop analysis at the workload's power bounds it; the record
       gives the worst point.
     - sign-off IR drop on the derivative
   * - 88
     - Figures disagreed: the spare rule's wording against its count, the pin
       span, the trunk spacing of the derivative against the mission's, and
       instances against logic cells.
     - minor
     - Wording corrected in the plan; the 1 um gaps between stacked macros hold
       no rows, since the macro halo cuts them.
     - none needed
   * - 89
     - ``STATUS.IDLE`` reads 0 while the rest of a broken block is dropped with
       no tile in flight, so a calibration write is refused and the recovery
       after a stop can wait for ever on a source that stopped inside the block.
     - serious
     - The drop no longer holds ``IDLE`` at 0; the breaking beat still does
       while it is checked.
     - ``test=idle_drop``
   * - 90
     - ``CTRL.ENABLE`` reaches the block checker's registered ready one
       ``core_clk`` cycle late: an anchor block is taken the cycle after a
       write of 0 or after ``cfg_rst_n`` resets the registers, and refused the
       cycle after a write of 1.
     - serious
     - The register file gives ``ENABLE`` as it will stand after its next
       edge and marks its edges, so the ready follows ``ENABLE`` as the
       configuration copy sees it.
     - ``test=enable_clear``, ``test=enable_set``, ``test=enable_reset``,
       ``check-stop-tready``
   * - 91
     - A ``CALIB_HI`` write with some strobes low commits the bytes of the last
       ``CALIB_HI`` write to any row.
     - serious
     - A calibration write with any strobe low is refused with SLVERR and
       ``CALIB_ERR``, since the table cannot be read on this side.
     - ``test=calib_strobe``, ``test=level``
   * - 92
     - The score write assertion fires after a legal ``core_rst_n`` in a score
       pass.
     - minor
     - It checks only key reads made after the synchronized reset released,
       and still fires on a missing score write.
     - ``test=score_reset``, ``rel203-score-assertion-bad``
   * - 93
     - The raw ``cfg_rst_n`` gates the register write enable, so an assertion
       shortly before a write lands can tear a register, and the raw
       ``core_rst_n`` gates the core ports' accept terms. Synthesis also
       merged the test mode bypass of each reset synchronizer into a gate
       with a redundant term that the raw reset drives.
     - serious
     - The raw resets drive only the handshake outputs and the
       synchronizers' first stages. The logic behind each port takes
       transfers on its own registered ready and valid, and the bypass passes
       ``test_mode`` in a kept net of its own.
     - sign-off's crossing check, ``test=resets``
   * - 94
     - The derivative's 60 ps clock transition aim acts only in the tree
       stage's repair, since the stage setup sets 70 ps again after every
       load.
     - minor
     - The derivative's stage setup applies the aim again once a clock is
       propagated, in every stage from the tree on.
     - the post-route repair's slew check on the derivative
