Release 2.0.2
=============

Release 2.0.2 re-issues release 2.0.1's hand-off parasitics (SPEF at SS, TT
and FF), its SS and FF timing views and its stand-alone constraints of both
modes, written from the same layout with the layer and via resistance that
release 2.0.1's were missing. The RTL, constraint sources, netlist, abstract
and layout are release 2.0.1's. SoC notes: Oropendola-CVA integration notes,
section "Release 2.0.2".

A clean checkout of commit 591e749 with an empty build folder ran ``make
signoff`` in 60 min 49 s, exit 0:

* it rebuilt releases 1.0.1, 1.1, 2.0, 2.0.1 and 3.0 to their recorded final
  DEF checksums (b3bd092f..., aca6d325..., 68b74bda..., 13b47f6a...,
  0db5a4078103f025485a3d1e0c3ed25d), release 3.0's now checked as well
  (``make release-checksums-3.0``);
* it ran release 2.0.1's sign-off into build/rel201/signoff: SIGNOFF PASS, 30
  checks, the record check holding the figures of runs/signoff.csv;
* it wrote release 2.0.2's hand-off, and the parasitics check passed on it
  against that run and failed as it must on its four bad inputs, the hand-off
  as issued among them; the views agreed with raw flat timing within +2.0 and
  -1.0 ps at SS and +1.5 and -0.9 ps at FF at all 1,013 ports; both stand-alone
  constraints gave the project's timing at every endpoint;
* it signed off release 3.0 as before: SIGNOFF PASS on signoff/cva_rel3.toml
  (31 checks), every own check passing with the parasitics check among them,
  the views within 6 ps, the bench on the final netlist passing, and
  signoff/pending empty.

On the same build, ``make rel202-gds-xor`` found no difference between the
clean checkout's GDS of release 2.0.1 and the development build's from before
the mend (23 s), ``make handoff eco-handoff`` wrote releases 1.0.1 and 1.1's
views for the checksum table, and ``signoff run signoff/cva_rel3.toml
--release`` passed (12 min 45 s). Excerpts: signoff/reports/cva_rel202-591e749.txt.
The development build ran the same targets, ``make spef-check-earlier`` and
``make rel202-figures``; its figures below are those of commit 591e749, and the
clean checkout's hand-off files have the same checksums.

The cause
---------

Release 2.0.1 is a metal-only ECO, so its layout stage ends on a routed DEF,
and flow/eco_database.tcl read that DEF with the technology and cell LEFs into
the database from which the hand-off SPEF was extracted (flow/write_spef.tcl,
the same script as every release's). The technology LEF gives no layer and no
cut a resistance. The flow's own stages read the Liberty first and then the
platform's resistance settings, so their databases carry 1.268 ohm a square
on M1 down to 0.401 on M7 and 17.2 ohm a cut on V1 to V3; the ECO's database
carried none. With no resistance in the database the router guesses it from
the shapes, and its log said so, but the hand-off rule prints only its own
summary lines and nothing stopped the build. The result held 28.8% too much
resistance on the signal nets and 35.9% on the clock nets against sign-off's
extraction of the same layout. The timing views and the stand-alone
constraints were written on those parasitics. The view comparison passed
(+2.2/-1.1 ps) only because its flat side read the same SPEF, and the
constraints check times on the same file too. Release 2.0.1's sign-off
extracts its own parasitics and was not affected.

The mend
--------

flow/eco_database.tcl now reads the Liberty of the stage (which sets the
units), the platform's setRC.tcl and flow/final_start.tcl (the final stage's
M8 and M9 values) before it writes the database, when CVA_ECO_RC names them.
rel201/rel201.mk passes them and lists both files among the ECO stage's digest
inputs, so the stage ran again. The session prints each layer's resistance and
fails if a layer from M1 to M9 or a cut from V1 to V8 has none. No script that
other releases' views or layouts read was changed.

The final DEF cannot change with this: the database is written after routing,
from the routed DEF, and nothing downstream writes the DEF again. It did not
change: the rebuilt stage wrote final DEF 13b47f6a0c40b848c18bf102f939be48 and
the same netlist (5a5c8456...), the abstract is byte for byte release 2.0.1's
(1ac7d001...), and ``strmxor -u`` found no difference on any layer between the
rebuilt GDS and the GDS the development build held before the mend (``make
rel202-gds-xor``; the hand-off copies compare the same). The GDS file carries
its write date, so its checksum differs. ``make rel202-gds-xor-bad`` holds
release 2.0's GDS to release 2.0.1's and fails, with differences on twelve
layers.

With CVA_ECO_RC empty the same step writes the database as release 2.0.1 had
it; ``make rel202-issued-spef`` uses that to write the parasitics as issued
(byte for byte build/rel201/handoff/cva_SS.spef) for the check's failing run.
``make rel202-issued-handoff`` runs the hand-off's own rules on that database
and writes release 2.0.1's SPEF, views and stand-alone constraints as issued,
each byte for byte the file of build/rel201/handoff, for the port table.

Sessions outside the flow's stages
----------------------------------

Every session that builds a database from LEF and DEF, or extracts, times or
repairs outside the flow's own stages, with what it reads. "Router" is the
flow's layout tool; sign-off's extraction and the clock transition check's
run in OpenROAD, whose extractor takes wire resistance from the rules' tables
and the cut resistance from the database.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Session
     - Releases
     - Reads
     - Extraction, finding
   * - flow/eco_database.tcl (ECO database), then flow/write_spef.tcl
     - 2.0.1
     - LEFs and the routed DEF; now the Liberty, setRC.tcl and final_start.tcl
       too
     - router; as issued +28.8% R signal, +35.9% clock: the fault. Mended.
   * - flow/eco_connect.tcl, flow/eco_route.tcl, flow/eco_placed_def.tcl
     - 2.0.1
     - LEFs and DEFs, or the database
     - none; they route and write DEFs, and never time, so the missing
       resistance did not shape the layout
   * - flow/eco_layout.tcl (functional ECO)
     - 1.1
     - the flow's load step: every Liberty, release 1.0.1's routed database,
       setRC.tcl
     - router, right resistance; shaped release 1.1 (finding only, none)
   * - flow/eco.tcl with tools/eco_repair.tcl (post-route repair)
     - 1.0.1, 2.0, 3.0
     - the flow's load step
     - router, right resistance; found nothing to repair on each, so changed
       no layout
   * - flow/grade_cts_done.tcl, flow/grade_route_done.tcl,
       flow/hold_branches.tcl
     - 3.0
     - the tree and global route stages' sessions
     - placement and global route estimates with setRC.tcl after the
       Liberty; shaped release 3.0 (finding only, none)
   * - flow/clock_report.tcl, and check-skew on its report
     - all five
     - the flow's load step on the routed database, setRC.tcl
     - router, right resistance, 2.0.1 included (the load step sources
       setRC.tcl after its database); clock R -2.3% to -2.5%, clock C +9.6% to
       +11.6% against sign-off
   * - flow/clock_estimate.tcl
     - 3.0
     - the flow's load step on the tree stage's database
     - placement estimate only
   * - flow/write_views.tcl, flow/compare_views.tcl
     - all five
     - the final database, the corner's Liberty, the hand-off SPEF
     - read the hand-off SPEF; wrong for 2.0.1 as issued. The comparison's two
       sides read one SPEF, so it cannot see a parasitics error
   * - flow/handoff_sdc.tcl, flow/handoff_timing.tcl (stand-alone constraints
       and their check)
     - all five
     - netlist, SS Liberty, the results folder's 6_final.spef
     - read 6_final.spef; wrong for 2.0.1 as issued, which was the ECO's own
       extraction
   * - flow/grade_paths.tcl (grade's failing-path classes)
     - 2.0.1, 3.0 attempts
     - netlist, SS Liberty, a SPEF named by hand
     - read release 2.0.1's SPEF as issued; see the findings
   * - scripts/extract_session.tcl (own clock transition check)
     - all five
     - OpenROAD: the LEFs, the final DEF, the kit's cut resistances in ohms
     - byte for byte sign-off's extraction on all five releases; not changed
   * - flow/picture.tcl, flow/ci_checks.tcl, scripts/grade_session.tcl,
       flow/write_abstract.tcl
     - all
     - LEF and DEF, or the database and Liberty
     - no parasitics; ci_checks.tcl reads the Liberty before setRC.tcl

The final report stage of the flow writes 6_final.spef, which the
stand-alone constraints and the parasitics check read; it is a flow stage,
with the right resistance, and is in the totals below.

Extractions against sign-off's
------------------------------

Totals over the clock nets (USE CLOCK in the routed DEF) and over the other
nets, each against sign-off's extraction of the same layout
(scripts/check_spef.py's readers; the SS, TT and FF files of each extraction
are the same; the clock report's, 6_final.spef and the hand-off SPEF of a
main-flow release are the same too). Release 2.0.1 holds 81,955 signal and 345 clock nets in its
SPEF.

=======  ==============================================  =====================  ===============  ====================  ================
release  extraction                                      signal R               signal C         clock R               clock C
=======  ==============================================  =====================  ===============  ====================  ================
2.0.1    sign-off (build/rel201/signoff), the reference  20,874.5 kohm          71.10 pF         1,008.1 kohm          2.269 pF
2.0.1    hand-off as issued (ECO database, no R)         26,890.0 kohm, +28.8%  77.01 pF, +8.3%  1,369.7 kohm, +35.9%  2.510 pF, +10.6%
2.0.2    hand-off re-issued (mended database)            20,519.4 kohm, -1.7%   77.01 pF, +8.3%  984.3 kohm, -2.4%     2.510 pF, +10.6%
2.0.1    clock report (router, flow's load step)         -1.7%                  +8.3%            -2.4%                 +10.6%
1.0.1    hand-off, 6_final.spef, clock report            -1.7%                  +8.4%            -2.3%                 +11.6%
1.1      hand-off, 6_final.spef, clock report            -1.7%                  +8.4%            -2.3%                 +11.6%
2.0      hand-off, 6_final.spef, clock report            -1.7%                  +8.3%            -2.4%                 +10.6%
3.0      hand-off, 6_final.spef, clock report            -1.7%                  +8.3%            -2.5%                 +9.6%
all      scripts/extract_session.tcl                     0                      0                0                     0
=======  ==============================================  =====================  ===============  ====================  ================

The re-issued parasitics come out as every other release's do. What is left is
the router's extractor itself: it grounds much of what sign-off keeps as
coupling (about 54 pF ground and 23 pF coupling on the signal nets, against
36 pF and 35 pF), so its capacitance is 8% to 12% higher, and its resistance
about 2% lower. The clock transition check's extraction is byte for byte
sign-off's, so it was not changed and its verdicts stand: no release has a
clock-network pin over 70 ps at SS (release 3.0's worst is 70.0 ps).

The parasitics check
--------------------

``make check-spef`` (scripts/check_spef.py, rules in handoff.mk) holds the
hand-off SPEF of each corner and the SPEF that the stand-alone constraints are
resolved on (the results folder's 6_final.spef) to sign-off's extraction of the
same routed layout: total resistance and capacitance, clock and signal nets
apart, within 5% and 18%. Correct extractions differ by up to 2.5% and 11.6%
(the table above), and the tolerances are twice and half again those spreads.
The reference is a sign-off run's folder: its record must list the release's
DEF by checksum, its parasitics check must have loaded as many nets as the
checked SPEF holds, and its SPEF must hold the same nets. ``make signoff`` runs
release 2.0.1's sign-off into build/rel201/signoff before the check, and
release 3.0's own checks hold release 3.0's hand-off to build/signoff/cva_rel3.

The check on each release's hand-off in the development build (signal nets,
then clock nets: resistance and capacitance against the reference; each line
holds the SS, TT and FF hand-off SPEF and 6_final.spef, which are the same
extraction):

=======  ====================================  ===========  =============  ==============  ======
release  reference (sign-off run)              nets loaded  signal R, C    clock R, C      result
=======  ====================================  ===========  =============  ==============  ======
1.0.1    build/flow/signoff-spef (``--only``)  82,170       -1.7%, +8.4%   -2.3%, +11.6%   pass
1.1      build/eco/signoff-spef (``--only``)   82,383       -1.7%, +8.4%   -2.3%, +11.6%   pass
2.0      build/rel2/signoff-spef (``--only``)  82,280       -1.7%, +8.3%   -2.4%, +10.6%   pass
2.0.1    build/rel201/signoff, as issued       82,300       +28.8%, +8.3%  +35.9%, +10.6%  fail
2.0.2    build/rel201/signoff                  82,300       -1.7%, +8.3%   -2.4%, +10.6%   pass
3.0      build/rel3/signoff-rec                82,949       -1.7%, +8.3%   -2.5%, +9.6%    pass
=======  ====================================  ===========  =============  ==============  ======

The first three ran once, for the record (``make spef-check-earlier``, 9 min 44 s
with the three sign-off extractions). ``make rel202-check-spef-bad`` failed as it
must on each of its four inputs:

::

   check_spef: SS issued/cva_SS.spef   signal   81955    26890.0    20874.5   +28.8    77.01    71.10    +8.3  FAIL
   check_spef: SS issued/cva_SS.spef    clock     345     1369.7     1008.1   +35.9     2.51     2.27   +10.6  FAIL
   (the same for TT and FF)
   rel202-check-spef-bad: the check failed on the parasitics as issued, as it must
   check_spef: FAIL: build/rel202/wrong_reference/def/report.json: the sign-off run read
     build/rel2/flow/results/asap7/cva/base/6_final.def e3b0c44298fc,
     build/rel201/flow/results/asap7/cva/base/6_final.def e3b0c44298fc, not ... (63285cf593d7)
   rel202-check-spef-bad: the check failed on a reference whose record names another DEF, as it must
   check_spef: FAIL: build/rel202/handoff/cva_SS.spef holds 82300 nets and the reference run loaded 82949:
     the reference is of another layout
   rel202-check-spef-bad: the check failed on a reference whose parasitics check loaded another count of nets, as it must
   check_spef: FAIL: build/rel202/wrong_reference/none/report.json: no sign-off record, so there is no reference
   rel202-check-spef-bad: the check failed on an empty reference folder, as it must

Release 2.0.1's record lists release 2.0's DEF too, as the release its frozen
check holds the layout to; the check needs the release's own DEF among them and
the loaded net count to match, so a run of another layout held to this one is
refused by its count.

Clock arrivals
--------------

Every arrival comes from one kind of session, flow/view_arrivals.tcl, built
like the view writer's (the final database, the corner's Liberty, the
release's own hand-off SPEF of that corner, the view constraints without
driving cells), one corner a session, in the development build (``make
rel202-figures``). It gives the view writer's figures exactly. The reference is
the register nearest the mean arrival, with its early and late arrival behind
the clock pin as the views' library comments give it; the mean, least and most
are over the registers and macro clock pins, midway between early and late.

``cfg_clk`` has a 100 ps source latency (``set_clock_latency -source`` in the
functional constraints), which the port's arrival equals. The view writer's
early and late figures subtract the port's arrival and so leave it out; the
register mean, least and most include it; the stand-alone constraints' header
figure includes it and the clock port's driving cell too, which the project's
constraints put on the clock ports and the view constraints do not. That cell
is the whole of the header's 14 ps (``core_clk``) and 28.5 ps (``cfg_clk``)
above the register mean; the parasitics play no part in it.

============  =======  ======  ===========================================  ============  ==========  =====  =====  =====
clock         release  corner  reference register                           early, late   SDC header  mean   least  most
============  =======  ======  ===========================================  ============  ==========  =====  =====  =====
``core_clk``  2.0      SS      ``u_stream_out.fill[5][6]$_DFFE_PP_/CLK``    296.0, 374.3  349.3       335.1  303.8  377.8
``core_clk``  2.0.1    SS      ``u_softmax.next_valid[138]$_DFFE_PP_/CLK``  300.3, 384.7  356.5       342.5  311.6  386.6
``core_clk``  2.0.2    SS      ``u_feat_rx.data_reg[93]$_DFF_P_/CLK``       295.7, 374.5  349.3       335.1  303.8  377.8
``core_clk``  2.0      FF      ``u_feat_rx.data_reg[84]$_DFF_P_/CLK``       172.4, 209.6  -           191.0  169.9  220.4
``core_clk``  2.0.1    FF      ``u_feat_rx.data_reg[174]$_DFF_P_/CLK``      179.4, 217.9  -           198.7  176.0  230.7
``core_clk``  2.0.2    FF      ``u_feat_rx.data_reg[84]$_DFF_P_/CLK``       172.4, 209.6  -           191.0  169.9  220.7
``cfg_clk``   2.0      SS      ``u_cfg.calib_data_reg[36]$_DFFE_PP_/CLK``   230.1, 294.7  390.9       362.4  354.5  367.8
``cfg_clk``   2.0.1    SS      ``u_cfg.calib_data_reg[42]$_DFFE_PP_/CLK``   232.6, 297.7  393.6       365.3  356.8  371.4
``cfg_clk``   2.0.2    SS      ``u_cfg.calib_staging[33]$_DFFE_PP_/CLK``    230.2, 294.8  391.1       362.6  354.5  368.4
``cfg_clk``   2.0      FF      ``u_cfg.calib_staging[39]$_DFFE_PP_/CLK``    122.9, 150.3  -           236.6  229.0  242.3
``cfg_clk``   2.0.1    FF      ``u_cfg.calib_data_reg[36]$_DFFE_PP_/CLK``   125.6, 153.8  -           239.6  231.3  245.5
``cfg_clk``   2.0.2    FF      ``u_cfg.calib_staging[5]$_DFFE_PP_/CLK``     123.0, 150.5  -           236.7  229.0  242.4
============  =======  ======  ===========================================  ============  ==========  =====  =====  =====

The least ``core_clk`` arrival at SS is the clock pin of ``g_kv_bank[0]``'s
value macro, the least at FF ``u_score_tree.current_query[333]``; the most is
``u_project.partial_exponent[0]`` at SS and ``u_project.back_anchor[2]`` at
FF. The least ``cfg_clk`` arrival is ``u_cfg.wready_reg``, the most
``u_cfg.level_width[2][9]``, or the new spare flop ``spare_g16_sdfhx1_0`` at
SS in releases 2.0.1 and 2.0.2.

Release 2.0.1 as issued is late everywhere: every ``core_clk`` register by
5.6 ps to 10.9 ps at SS, the far leaves and the macro feeds most, and every
``cfg_clk`` register by 2.3 ps to 5.3 ps. That is the resistance, not the ECO,
and it moved the reference registers too. Release 2.0.2 against release 2.0,
difference by difference (each traced to the ECO's nets in the development
build; none is left unexplained):

* ``clknet_leaf_14_cfg_clk`` was rerouted whole and took the spare flop as a
  new sink. Its 24 registers arrive 1.7 ps later at SS and 0.9 ps later at FF,
  and the new flop, at the far end, is the latest ``cfg_clk`` register at SS
  (368.4 ps in place of 367.8 ps).
* That leaf now runs on M6 64 nm from the ``cfg_clk`` trunk, so every other
  ``cfg_clk`` register arrives 0.05 ps to 0.15 ps later. With leaf 14 and the
  new sink, the mean rises 0.20 ps at SS and 0.12 ps at FF, the header 0.2 ps.
  The five registers nearest the mean lie within 0.17 ps of each other, so the
  nearest changes at both corners, and the references' figures rise 0.1 ps to
  0.2 ps.
* No ``core_clk`` net was rerouted, but new wires run one track from several:
  the trunk ``clknet_4_1__f_core_clk`` (64 nm from ``eco_net_5`` on M6) and
  leaves 10, 11, 13 and 14 move 0.15 ps to 0.29 ps, and the gated branch
  ``clknet_leaf_16__013265_`` 0.40 ps at SS, which carries
  ``u_project.back_anchor[2]``, the latest flop at FF (+0.3 ps).
* These raise the ``core_clk`` mean at SS by 0.012 ps, enough to change the
  reference between two registers 0.01 ps apart, neither of which moved; the
  new one's early and late arrivals differ by -0.3 and +0.2 ps. At FF the
  reference stays.

Sign-off's own extraction of both layouts, timed in the same session, gave the
same leaves and the same changes within 0.2 ps.

Port table
----------

Worst slack of each budgeted port group at a top of the abstract and the
timing view under the port budgets (the view comparison's top timing), and from
the views themselves the group's worst input setup and hold requirement and its
largest late and smallest early clock-to-output (read at 0 ps of clock
transition, 10 ps of data transition and 4 fF of load). ps; the query group is
the query stream's inputs, and ``qry_tready`` its one output.

==============  ======  ============  ========  =======  =========  ========  =========  ========  ============  =============
group           corner  release       in setup  in hold  out setup  out hold  setup req  hold req  clk-out most  clk-out least
==============  ======  ============  ========  =======  =========  ========  =========  ========  ============  =============
query           SS      2.0.1 issued  21.9      52.7     -          -         239.6      250.7     -             -
query           SS      2.0.2         26.6      56.4     -          -         245.1      242.6     -             -
query           FF      2.0.1 issued  335.8     18.5     -          -         95.9       156.6     -             -
query           FF      2.0.2         338.9     20.0     -          -         101.2      148.1     -             -
``qry_tready``  SS      2.0.1 issued  -         -        343.9      81.2      -          -         601.8         470.3
``qry_tready``  SS      2.0.2         -         -        348.1      84.5      -          -         593.0         463.4
``qry_tready``  FF      2.0.1 issued  -         -        510.2      35.4      -          -         317.3         259.2
``qry_tready``  FF      2.0.2         -         -        512.3      36.4      -          -         308.2         252.0
tap             SS      2.0.1 issued  387.3     59.5     338.0      77.3      -77.1      246.6     670.6         467.9
tap             SS      2.0.2         391.6     62.8     343.1      80.1      -71.2      238.7     660.9         460.5
tap             FF      2.0.1 issued  550.0     26.9     537.9      38.7      -62.5      148.9     350.7         263.5
tap             FF      2.0.2         552.2     27.6     540.9      39.2      -56.3      141.1     340.7         255.7
feature         SS      2.0.1 issued  371.5     61.7     467.5      36.6      -52.7      235.4     530.9         419.6
feature         SS      2.0.2         372.7     66.3     472.1      39.5      -45.0      226.6     521.7         412.4
feature         FF      2.0.1 issued  556.1     21.4     600.4      12.8      -64.6      151.1     284.1         233.2
feature         FF      2.0.2         557.0     23.5     602.6      13.8      -57.4      141.1     274.9         225.9
result          SS      2.0.1 issued  66.5      59.7     265.2      56.4      193.6      236.9     684.4         448.6
result          SS      2.0.2         69.9      63.8     269.9      59.5      200.4      228.2     675.1         441.5
result          FF      2.0.1 issued  380.2     30.3     474.8      23.2      51.0       142.1     354.2         248.9
result          FF      2.0.2         381.7     32.3     477.6      23.9      57.9       133.1     344.5         241.2
AXI4-Lite       SS      2.0.1 issued  703.5     31.0     832.0      55.8      169.1      197.8     575.0         359.8
AXI4-Lite       SS      2.0.2         704.6     31.1     833.3      56.3      171.0      195.2     571.3         357.4
AXI4-Lite       FF      2.0.1 issued  945.2     14.5     1019.8     21.8      75.9       103.7     280.6         182.7
AXI4-Lite       FF      2.0.2         946.8     15.5     1020.9     22.7      77.6       100.2     276.8         180.4
==============  ======  ============  ========  =======  =========  ========  =========  ========  ============  =============

``axil_araddr[1:0]`` and ``axil_awaddr[1:0]`` reach no register and have no
arc in any view.

Checksums before and after
--------------------------

MD5 of the hand-off files, before this work (the development build, written by
the commits before it) and after it (the clean checkout of commit 591e749). The
SPEF files carry no date, so equal content gives equal sums.

=======  ============  ================================  ================================
release  file          before                            after
=======  ============  ================================  ================================
1.0.1    cva_*.spef    7651b27b6d71370b04abea01a7571c87  7651b27b6d71370b04abea01a7571c87
1.0.1    cva_SS.lib    d0bbc0658434b2539244b54944341def  d0bbc0658434b2539244b54944341def
1.0.1    cva_FF.lib    e275a858b7831ae2a64ffaab56f7373d  e275a858b7831ae2a64ffaab56f7373d
1.1      cva_*.spef    123253aaf46bdc9d91c4f35b53c57a3e  123253aaf46bdc9d91c4f35b53c57a3e
1.1      cva_SS.lib    b6dab42515328d6a0d9171a54a6f6812  b6dab42515328d6a0d9171a54a6f6812
1.1      cva_FF.lib    9d53f146512ed08f4a77073e399ca722  9d53f146512ed08f4a77073e399ca722
2.0      cva_*.spef    ef950bf8ee76a661af77dc85933718f9  ef950bf8ee76a661af77dc85933718f9
2.0      cva_SS.lib    b0d0a64d9b50fdd80e468c2af7851331  b0d0a64d9b50fdd80e468c2af7851331
2.0      cva_FF.lib    f0354f0e11dd141fcc9189d373d4a02b  f0354f0e11dd141fcc9189d373d4a02b
3.0      cva_*.spef    9e1ca342bc9344e4a7a4ffc634111299  9e1ca342bc9344e4a7a4ffc634111299
3.0      cva_SS.lib    50f057eba346fb206db552df6143b550  50f057eba346fb206db552df6143b550
3.0      cva_FF.lib    fda21cb8f560ac88f36f527409397260  fda21cb8f560ac88f36f527409397260
=======  ============  ================================  ================================

Release 2.0.1 as issued against release 2.0.2 (the same in the development
build and the clean checkout):

=============  ================================  ================================
file           2.0.1 as issued                   2.0.2
=============  ================================  ================================
cva_*.spef     95d3ab251a832b6d75a84767c455e0ca  804a624ae1a403912d81bbe5fbfd5c6b
cva_SS.lib     07a952864b61596e534399f31e4afc0e  5c8f3f57aa8bad259dcb4bb6b704b612
cva_FF.lib     7c40ec1bd31fd1eba8ca35bea0719c03  6db76be977124164f53c76e28b818916
cva_func.sdc   c9723d3a02e7e8bf3ef07b9d25b0d9df  f8d15c3d43a84ad03095a9b7c435f2c9
cva_shift.sdc  14c2de59ee2eb195ab71639b378aa9f3  ca097b8cb9e73e1dde4ba09569184097
cva.lef        1ac7d0017422133e714898fdf651c41b  1ac7d0017422133e714898fdf651c41b
cva.v          5a5c8456eafbc2ec8a17a02f33d9c639  5a5c8456eafbc2ec8a17a02f33d9c639
=============  ================================  ================================

The GDS: ``strmxor -u -n 4`` found no difference on any layer between release
2.0.1's GDS in the development build before the mend and the rebuilt one (22 s),
and between that kept copy and the clean checkout's (23 s). Its failing run,
release 2.0's GDS against release 2.0.1's, listed differences on twelve layers, 20/0 to
70/0, and exited 1.

Findings
--------

* The hand-off of release 2.0.1 as issued: parasitics, views and stand-alone
  constraints (the fault; design review row 65). Closed by release 2.0.2.
* The grade's failing-path classes of release 2.0.1 at 1.111 ns (plan, section
  "Release 3.0, the 900 MHz grade"; run record "Release 3.0") were timed on
  release 2.0.1's parasitics as issued: 849 endpoints, worst -120.4 ps, total
  -39.3 ns. On sign-off's extraction the same run gives 791 endpoints, worst
  -115.7 ps, total -33.2 ns, with the same classes (port-in 405, gated 376,
  early leaf 7, macro 2, hold buffer 1). The plan's classes and the fixes built
  on them stand; its figures are 4% to 18% pessimistic. Release 3.0's layout
  was judged on its own parasitics and sign-off, and does not change.
* Every hand-off SPEF, 6_final.spef and clock report comes from the router's
  extractor: resistance about 2% below sign-off's and capacitance 8% to 12%
  above. On release 2.0.2 the mean ``core_clk`` arrival at SS is 4.1 ps and the
  reference's late arrival 6.3 ps below what sign-off's parasitics give. The
  view comparison cannot see this, since both its sides read the hand-off
  SPEF; the parasitics check bounds it. Open, for every release.
* The router's warning that it guessed a layer's resistance was in the
  hand-off log and was not read. No guard was added to the log; the parasitics
  check catches the result.
* The sessions that shaped released layouts (release 1.1's ECO stage, release
  3.0's grade stages and hold move, release 2.0.1's routing) used the right
  resistance or did not time: no released layout is affected, and no release
  gets a pending item.

Not run
-------

* No top was timed with release 2.0.2's views; the port table is the block's
  view comparison at a top of its own pins.
* ``signoff run signoff/cva_rel201.toml --release`` was not run again; the full
  run passed, with the record check holding release 2.0.1's figures in
  runs/signoff.csv, which are unchanged.
* Release 2.0.1's own checks and its bench on the final netlist
  (``rel201-own-checks``, ``rel201-bench-final``) were not run again: the final
  DEF, netlist and abstract are byte for byte release 2.0.1's, so their inputs
  did not change. The clock report of release 2.0.1 was right already (its
  session sources the resistance settings) and was not run again.
* The arrival and port tables and the session survey come from the
  development build, not from the clean checkout; the clean checkout gave the
  same final DEFs and the checksums above.
* The own skew check's figures were not recomputed on sign-off's parasitics;
  its report reads the router's extraction like every release's.
* Release 1.1's functional ECO stage (flow/eco_layout.tcl) extracts for timing
  without writing a SPEF, so its totals were not measured; it reads the same
  database and settings as the flow's stages.
* No guard was put on the router's warning about a layer without resistance.
