Release 2.0.1
=============

Release 2.0.1 adds ``CTRL.STOP_ON_ERR`` (Oropendola-CVA integration notes,
section "Release 2.0.1") as a metal-only ECO on release 2.0's final layout,
made from its spare cells. No cell is added, removed, moved or resized, and
only the nets whose pins change are routed again.

A clean checkout of commit 71fa154 with an empty build folder ran ``make
signoff`` in 46 min 43 s: it rebuilt releases 1.0.1, 1.1 and 2.0 with the
final DEF checksums of their records (b3bd092f..., aca6d325..., 68b74bda...),
made the ECO on release 2.0's final DEF, wrote its views and gave SIGNOFF PASS
on signoff/cva_rel201.toml (30 checks), with every own check, the view check
and the bench on the final netlist passing, and signoff/pending empty.
``signoff run signoff/cva_rel201.toml --release`` passed on the same build.
The ECO's final DEF has the checksum 13b47f6a0c40b848c18bf102f939be48 in the
development build and in the clean checkout. ``.ci/run`` passed from a clean
clone of commit 8867e08 with no home folder (18 min 33 s, beside the clean
checkout's run). Excerpts of both runs are in
signoff/reports/cva_rel201-release-71fa154.txt and the worst paths in
signoff/reports/worst-paths-rel201-71fa154.txt.

The change
----------

The RTL change is eco/2.0.1/rtl.patch in ``cva_cfg``: the new flop, its write
and read, the clear of ``ENABLE`` on a dropped block while it is 1, and the
``enable`` output to the block checker, which is cleared while the dropped
block's flag is up. The block checker's ready is registered, so without that
term it would take the first beat of one more anchor block in the ``core_clk``
cycle after the ``cfg_clk`` edge that clears ``ENABLE``. The model and bench
change is eco/2.0.1/tb.patch. Both are applied after release 1.1's patches to
a second copy, build/rel201/src, and the copy that releases 1.1 and 2.0 build
from keeps its own patch list.

The equivalence checker, run on release 2.0's synthesis and the second copy's,
found four changed register inputs in two rounds (a difference in the first,
a proof in the second with those four tied) and proved every other equal:

::

   eco_compare: 4 register inputs changed, every other input proved equal

``make rel201-layout`` then maps the change onto the spares (Oropendola-CVA
plan, section "Release 2.0.1's change"). Three of the four inputs take a
function of one net of their old cone and two new signals, fed to that net's
loads in the cone, and the new flop's cone is cut at nets the layout holds
(from eco_cone.txt):

::

   u_cfg.ctrl_enable$_DFFE_PP_ D: the loads of _057355_ (depth 0, 1 pins) take a function of _057355_, u_cfg.ctrl_stop_on_err$_DFFE_PP_, _025221_
   u_cfg.rdata_reg[1]$_DFFE_PP_ D: the loads of _033913_ (depth 3, 1 pins) take a function of _033913_, u_cfg.ctrl_stop_on_err$_DFFE_PP_, _019171_
   u_stream_in.tready_reg$_DFF_P_ D: the loads of _011399_ (depth 4, 1 pins) take a function of _011399_, u_cfg.ctrl_stop_on_err$_DFFE_PP_, _011758_
   _038642_: 2 nets of the cone cut where they reach the register input
   the new logic has 3 patched gates between 7 cut nets, and 3 of 4 register inputs take a substitution

The first mapping took five AOI21, and each group holds one, so the type was
barred and the cone mapped again into the two groups nearest ``CTRL``: 7 INV,
4 OAI21, 1 OAI22 and 1 NOR2. No gate of release 2.0 loses every load, so none
is left open.

Spares used
-----------

From eco_spares.txt. The distance is from the spare's centre to the centre of
the farthest cell that shares a net with it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 8 36 16

   * - Spare
     - Type
     - Group
     - Serves
     - Farthest pin
   * - ``spare_g16_sdfhx1_0``
     - SDFHx1
     - g16
     - the ``STOP_ON_ERR`` flop
     - 32.9 um
   * - ``spare_g16_oai21x1_0``
     - OAI21x1
     - g16
     - cone of block checker ready
     - 22.8 um
   * - ``spare_g05_oai21x1_1``
     - OAI21x1
     - g05
     - cone of ``STOP_ON_ERR`` D
     - 31.4 um
   * - ``spare_g16_oai22x1_0``
     - OAI22x1
     - g16
     - cone of ``STOP_ON_ERR`` D
     - 21.8 um
   * - ``spare_g04_invx1_0``
     - INVx1
     - g04
     - cone of read data bit 1
     - 44.7 um
   * - ``spare_g16_oai21x1_1``
     - OAI21x1
     - g16
     - cone of read data bit 1
     - 44.7 um
   * - ``spare_g16_invx1_2``
     - INVx1
     - g16
     - cone of read data bit 1
     - 22.8 um
   * - ``spare_g05_oai21x1_0``
     - OAI21x1
     - g05
     - cone of ``ENABLE`` D
     - 25.5 um
   * - ``spare_g05_invx1_2``
     - INVx1
     - g05
     - cone of ``ENABLE`` D
     - 21.0 um
   * - ``spare_g16_invx1_0``
     - INVx1
     - g16
     - cone of block checker ready
     - 19.3 um
   * - ``spare_g05_invx1_3``
     - INVx1
     - g05
     - cone of ``STOP_ON_ERR`` D
     - 26.8 um
   * - ``spare_g16_invx1_1``
     - INVx1
     - g16
     - cone of ``STOP_ON_ERR`` D
     - 21.7 um
   * - ``spare_g16_bufx12f_0``
     - BUFx12f
     - g16
     - drives the new flop's logic loads
     - 34.1 um
   * - ``spare_g16_bufx2_0``
     - BUFx2
     - g16
     - hold delay of the frame flag into ``ENABLE`` D
     - 19.7 um
   * - ``spare_g05_invx1_1``
     - INVx1
     - g05
     - cone of ``ENABLE`` D
     - 24.2 um
   * - ``spare_g16_nor2x1_0``
     - NOR2x1
     - g16
     - cone of ``STOP_ON_ERR`` D
     - 23.8 um
   * - ``spare_g16_bufx2_1``
     - BUFx2
     - g16
     - hold delay of the frame flag into ``ENABLE`` D
     - 22.8 um
   * - ``spare_g05_bufx2_1``
     - BUFx2
     - g05
     - hold delay of the frame flag into ``ENABLE`` D
     - 22.8 um
   * - ``spare_g05_bufx2_0``
     - BUFx2
     - g05
     - hold delay of the frame flag into ``ENABLE`` D
     - 23.8 um
   * - ``spare_g04_bufx2_1``
     - BUFx2
     - g04
     - hold delay of the frame flag into ``ENABLE`` D
     - 24.2 um

The spare flop takes its clock from ``clknet_leaf_14_cfg_clk``, the nearest
leaf buffer of ``cfg_clk`` (12.8 um), its ``scan_en`` from ``net29459``, the net
of the nearest ``cfg_clk`` flop, and is stitched into chain 15 between
``u_cfg.level_width[1][3]`` and ``u_cfg.calib_staging[35]``, which grows from
373 to 374 flops. Its QN drives the chain alone and the logic through the
group's BUFx12f. Against release 1.1's change by hand (1 flop and 41 gates),
the change takes 1 flop, 13 gates, 5 hold buffers and one drive buffer, from
groups g16, g05 and g04.

Nets and masks
--------------

The router routed the 39 changed nets (20 new, 19 with changed pins, among them
six tie nets that lost inputs and the leaf net of the new clock pin) with every
other net held as special wiring. The splice check found every other net and
both supply nets textually as in release 2.0's final DEF, and the router's
check of the whole layout found no violation. From eco_splice.txt:

::

   mask    wires removed  wires added  vias removed  vias added
   M1                  0            0            68          87
   M2                143          154           164         230
   M3                 87          178           116         276
   M4                 17          190            26         271
   M5                 13          187            12         208
   M6                  5           47             8          84
   M7                  1            7             2          14
   masks touched: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   held layers unchanged: M8 M9 V7 V8
   M1 differs only by the bottom shapes of V1 vias at the pins; no M1 wire was added or removed

A via counts on both its metal layers and its cut layer, so the V rows equal
the vias counted in the metal row below them. The 39 nets took 229.9 um of
wire before and take 684.9 um now, 198 um of it on M6 and 39 um on M7, because
the new nets run between groups up to 50 um apart over the logic.

.. image:: pictures/cva_rel201_eco.svg
   :width: 700
   :alt: release 2.0.1's used spares in red and its new wires by layer over release 2.0

M1 is touched only by the bottom shapes of the V1 vias that reach the spare
pins, each within its pin, and no M1 wire was drawn. The router's access to the
spare pins needs those vias, so M1 is not a held layer. M8, M9, V7 and V8 are
held and unchanged, and sign-off's frozen check holds them.

Two runs that failed
--------------------

The first layout mapped the cone with every spare type and no buffers.
Sign-off's run of it (25 min) failed on two checks:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst spare_g02_aoi21x1_0/A1 0.1806 ns (at most 0.15), spare_g04_aoi21x1_0/A2 0.1805 ns (at most 0.15)
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.043594 ns (at least 0), u_stream_in.frame_flag$_DFFE_PP_/QN to u_cfg.ctrl_enable$_DFFE_PP_/D

The AOI21 spares lay up to 52.8 um from the pins they served. The hold miss is
the new path from the frame flag, a ``core_clk`` flop, through two gates to
``ENABLE`` on ``cfg_clk``: hold between the clocks carries 58 ps of
uncertainty, and ``cfg_clk`` reaches its registers later. Release 2.0's own
path from that flag to ``FRAME_ERR`` carries nine hold buffers. The stage now
bars a type that the two nearest groups cannot hold and puts five spare BUFx2
in series on any new input from a ``core_clk`` register to a ``cfg_clk`` one.
The second layout then failed only on transitions, 17 pins up to 186 ps at SS,
on the spare flop's QN, an x1 output, with six loads in two groups and the
chain, and on the reset term's net, ``_054956_``, with its new far load. The
flop now drives the logic through the group's BUFx12f, and sign-off's slack,
electrical, frozen and equivalence checks passed on the third layout.

Before and after
----------------

Release 2.0's figures are those of its record; release 2.0.1's come from the
``make signoff`` run of the clean checkout of commit 71fa154 (sign-off's
report, the clock report and the own checks of that run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.0.1
   * - Setup at SS, ``func``
     - +23.3 ps
     - +25.6 ps
   * - Hold at SS and FF
     - +14.2 ps, +4.3 ps
     - +14.2 ps, +4.3 ps
   * - Worst clock-network pin at SS (own check)
     - 67.1 ps over 12,495 pins
     - 67.1 ps over 12,496 pins
   * - Core skew (sign-off)
     - 71.0 ps
     - 71.1 ps
   * - Register arrival spread over both clocks, SS and FF (own check)
     - 78.5 ps, 76.6 ps
     - 79.0 ps, 76.7 ps
   * - ``core_clk`` mean register arrival, SS and FF
     - 349.2 ps, 200.2 ps
     - 349.2 ps, 200.2 ps
   * - ``cfg_clk`` mean register arrival, SS and FF
     - 390.9 ps, 249.9 ps (375 registers)
     - 391.1 ps, 250.1 ps (376 registers)
   * - ``cfg_clk`` offset from the ``core_clk`` mean at SS
     - 41.7 ps
     - 41.9 ps
   * - Power at TT
     - 99.65 mW
     - 99.65 mW
   * - Static IR drop
     - 0.70% (4.9 mV)
     - 0.70% (4.9 mV)
   * - Placed instances
     - 76,439
     - 76,439
   * - Spares used and free
     - 0 and 1,300
     - 20 and 1,280
   * - Worst cover of a logic cell by a free spare of every type
     - 25.81 um
     - 41.96 um (BUFx2), 40.31 um (OAI21x1); 26.35 um at the ``u_cfg``
       registers

The cover figure of the free spares, type by type, from
``check-eco-spare-cells``:

::

   check_spare_cells:   type        free  worst um  beyond  u_cfg worst um  beyond
   check_spare_cells:   SDFHx1        99     23.81       0           19.33       0
   check_spare_cells:   NAND2x1      200     24.33       0           23.03       0
   check_spare_cells:   NOR2x1       199     24.98       0           23.68       0
   check_spare_cells:   INVx1        193     25.81       0           24.52       0
   check_spare_cells:   AOI22x1      100     23.73       0           21.14       0
   check_spare_cells:   OAI22x1       49     32.56      24           23.73       0
   check_spare_cells:   AOI21x1       50     24.06       0           22.22       0
   check_spare_cells:   OAI21x1       96     40.31     605           24.70       0
   check_spare_cells:   AO22x1       100     23.68       0           21.76       0
   check_spare_cells:   XOR2x2        50     23.92       0           20.57       0
   check_spare_cells:   BUFx12f       49     32.99      38           23.09       0
   check_spare_cells:   BUFx2         95     41.96     564           26.35       0
   check_spare_cells: every type still reaches every u_cfg cell within 30 um

The ``cfg_clk`` offset was not tuned, as asked. The spare flop is the latest
``cfg_clk`` sink at SS (332.0 ps of network latency, 0.4 ps after release 2.0's
latest), so the spread grows by 0.5 ps.

Checks and their failing runs
-----------------------------

``make rel201-own-checks`` passed in the clean checkout's run: the scan
trace and shift with chain 15 at 374 flops, the four-state checks, the skew
check (79.0 ps at SS, 76.7 ps at FF, limit 80 ps), the clock transition check
(12,496 pins, 11,809 register clock pins with the used flop's, 99 free spare
flops left out, worst 67.1 ps), the grade, SLVT (5.70%), floorplan (100 spare
flops, 1 used and on its chain), clock wiring (99.3% of the trunk wire on M6 and
M7), the spare check (20 used, 1,280 free, no fault), the chain trace on the
final DEF and the abstract against release 2.0's LEF. ``make
rel201-own-checks-bad`` on the development build saw every check fail on its
bad inputs, among them:

::

   check-eco-spare-cells-bad: the check failed on the DEF with a free spare input on a logic net, as it must
   check-eco-spare-cells-bad: the check failed on the DEF with a free spare output loaded, as it must
   check-eco-spare-cells-bad: the check failed on the DEF with a tie net over its load, as it must
   check-eco-spare-cover: the check passed and its figure names SDFHx1 near u_cfg
   check-eco-chains-bad: the check failed on the DEF with the used spare flop off its chain, as it must
   check-lef-match-bad: the check failed on the LEF with qry_tdata[5] moved, as it must

The bench's 28 runs passed on the patched RTL and on the ECO's final netlist.
``make rel201-bench-bad`` ran the new bench on release 2.0's RTL, where every
new run failed as it must:

::

   stop_readback: CTRL written 00000002 under strobes 1111 reads 00000000, expected 00000002
   stop_drop: behind a tile in flight: tile 2 started while ENABLE was cleared by a dropped block
   stop_off: register 0x000 reads 00000001, expected 00000003 (mask ffffffff)
   stop_early_last: anchor block taken at edge 72518, after the edge 72517 that cleared ENABLE
   stop_write: register 0x000 reads 00000001, expected 00000000 (mask ffffffff)
   stop_clear: register 0x000 reads 00000001, expected 00000002 (mask ffffffff)
   stop_reset: drop after the core reset: tile 0 started while ENABLE was cleared by a dropped block

Sign-off's coverage of the second copy is 100% of lines and 99.6% of branches,
and its mutant check caught 28 of 30 and 18 of 20 in control, with survivors
12, 30, 96 and 97 as in release 2.0, which the clock gate check and the mutant
proofs cover. Its draw held no mutant of the new logic in ``cva_cfg``; four
made by hand (the stream not gated early, the write winning over the clear, a
stop only while ``FRAME_ERR`` is 0, a clear only on a ``CTRL`` write) were each
caught by the new runs, but they are not kept as test cases.

Noticed and left
----------------

* The reset term of the new flop's D comes from ``_054956_``, the hold term of
  ``SCALE``, which equals the synchronized reset on every pattern that reaches
  the flop because the ``CTRL`` and ``SCALE`` decodes exclude each other. The
  equivalence checker proves the ECO netlist equal with ``scan_en`` and
  ``test_mode`` at 0 (sign-off's equiv and rtl checks). A net of the reset tree
  would be the sounder cut; the stage takes a buffered net first, and this cut
  has none in the polarity that the cone needs.
* The cut search rests on random patterns, and its choices are proved only by
  the equivalence check of the final netlist.
* The whole leaf net ``clknet_leaf_14_cfg_clk`` is routed again, not only the
  branch to the new clock pin.
* A write that sets ``STOP_ON_ERR`` on the edge that takes a dropped block's
  flag refuses one anchor beat without a stop; the interface says so, and no
  bench run checks ``qry_tready`` cycle by cycle there.
* Chain 15 is one flop longer, so the SoC's scan patterns must be made again
  from the ECO netlist.
* The views' reference register, the one nearest the mean clock arrival, is
  another register than in release 2.0's views, so their reference arrivals
  are 4.3 ps to 10.4 ps later at SS although the register arrivals agree
  within 0.2 ps. The views still agree with flat timing within 2.2 ps. The
  cause of the other choice, probably the order in which the database read
  from the DEF holds the registers, was not traced.
* The new runs are checked at the edge where each block is taken, not
  ``qry_tready`` cycle by cycle, and ``stop`` uses about 632,000 of the
  bench's 1,000,000-cycle watchdog at 16 lanes.
* The own placed proof with the spares taken out cannot run on release 2.0.1,
  whose used spares touch the logic; its equivalence rests on sign-off's check.
