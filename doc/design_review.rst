Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each row gives a failing case
that they worked through, the fix that went into the plan, and the testbench
run or flow run that covers it. Runs named ``test=...`` are runs of the
top-level testbench, which the document "Testbench" describes. A second
review of the plan later added the cases numbered 19 to 23.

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
     - The AXI4-Lite master shares ``cfg_rst_n``, and a write without its
       response has no effect.
     - ``test=cfg_reset``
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
