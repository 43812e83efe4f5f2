Hand-off views against flat timing
==================================

The views were written with ``make handoff`` from the kept layout of commit
e166314, the one that the second full sign-off run passed, and compared with
``make check-views``. Every port with a budget (1,013 of them, without the
clocks, resets and scan ports, which have only ``set_max_delay`` bounds) was
timed twice at SS and at FF: flat, on the routed netlist with the hand-off
SPEF and the sign-off constraints, and at a top that reads the abstract and
the Liberty view of the corner, with the clocks reaching the block's pins at
once and the port budgets of the integration notes.

Clock-to-output arcs
--------------------

The first comparison put every output 30 ps to 47 ps of setup slack better at
the top than flat at SS, and 12 ps to 15 ps of hold. On ``res_tdata[5]`` the
view's clock-to-output arc was 460.3 ps where flat timing had a late arrival of
507.2 ps. A session with the derates taken out gave 459.7 ps, so the timing
model writes these arcs without the grade's derates, while its setup and hold
checks carry them. The view session now measures each output's arrival with and
without the derates and adds the difference to the output's arcs (tools/README.rst
names the step). The same comparison after the change:

======  =====================  ======================  ======================
corner  ports                  before (setup, hold)    after (setup, hold)
======  =====================  ======================  ======================
SS      ``core_clk`` outputs   +30 to +47, +12 to +15  -2 to -17, -17
SS      ``cfg_clk`` outputs    +15 to +20, +5 to +7    -4 to -11, -4 to -11
SS      inputs                 +3 to +5, +4 to +5      unchanged
FF      outputs                not run                 -5 to -14, -5 to -14
======  =====================  ======================  ======================

Differences are top minus flat, in ps of slack, so a positive figure means the
top reads the port better than the block does.

Results
-------

SS, worst ports:

=================  ======  ==========  ======  =====  ==========  ======  =====
port               dir     setup flat  top     diff   hold flat   top     diff
=================  ======  ==========  ======  =====  ==========  ======  =====
``tap_addr[111]``  output  440.9       423.6   -17.3  100.8       84.3    -16.5
``tap_addr[124]``  output  440.6       423.4   -17.2  103.7       87.2    -16.5
``tap_addr[123]``  output  451.8       434.6   -17.2  92.9        76.4    -16.5
``axil_wvalid``    input   824.4       829.0   +4.6   77.4        82.8    +5.4
=================  ======  ==========  ======  =====  ==========  ======  =====

FF, worst ports:

==================  ======  ==========  ======  =====  ==========  ======  =====
port                dir     setup flat  top     diff   hold flat   top     diff
==================  ======  ==========  ======  =====  ==========  ======  =====
``res_tdata[229]``  output  550.7       536.6   -14.2  39.2        24.9    -14.3
``res_tdata[112]``  output  555.1       540.9   -14.2  36.1        21.9    -14.3
``res_tdata[82]``   output  552.9       538.7   -14.2  38.1        23.9    -14.3
==================  ======  ==========  ======  =====  ==========  ======  =====

At SS the top gains at most 5.4 ps and loses at most 17.3 ps, and at FF 2.4 ps
and 14.3 ps, which the check allows (+6 ps, -20 ps).

The outputs lose slack at the top because the flat timing removes the
pessimism of the clock path that the output register shares with the reference
register of the budgets (20.2 ps on ``tap_addr[111]`` at SS, setup and hold),
and the top has no common path to remove. The loss is on the safe side. The
inputs gain 3 ps to 5.4 ps, the ``cfg_clk`` inputs the most. Of that, about
2 ps is the driving cell's delay into the view's pin capacitance, against the
port net of the SPEF in flat timing. The rest was not traced further.

Comparison on the closing layout
--------------------------------

The layout that a clean checkout of commit 78b9a5c built (the closing sign-off
run) was compared again with ``make check-views`` after commit d8912d3. Against
the signed-off flat timing the outputs now lost 29 ps (``core_clk``) and 46 ps
(``cfg_clk``) of slack at SS, beyond the 20 ps that the comparison allowed, and
``res_tvalid`` gained 41 ps of setup slack.

Both came from the flat side. The loss is the credit that flat timing gives for
the clock path that the output register shares with the budgets' reference
register. The top holds the two clock paths in separate arcs and cannot give it,
and the credit grew with the six-buffer delay at the ``cfg_clk`` root and the
larger feeders of the gate and mouth buffers. The gain was the bound from
``core_rst_n`` to ``res_tvalid``, the worst path to that port on the block, which
the top does not time.

The comparison now leaves the paths from the reset ports out on both sides, and
judges the views against a second flat timing without the common path credit,
within 6 ps both ways. The signed-off flat timing is still listed.

======  ================================  ====================  ==================
corner  flat timing                       top gains at most     top loses at most
======  ================================  ====================  ==================
SS      as signed off                     5.2 ps                46.3 ps
SS      without the common path credit    5.2 ps                none (gains 2.3)
FF      as signed off                     2.3 ps                18.9 ps
FF      without the common path credit    2.3 ps                1.1 ps
======  ================================  ====================  ==================

Against the raw flat timing every port gains 2.3 ps to 5.2 ps at SS, inputs and
outputs alike, so the offset is not the data inputs' driving cell alone. It
was traced later to the driving cell on the clock ports (next section). ``make check-views-bad`` still fails on the view with no late
``core_clk`` arrival (907 ports gain more than 6 ps). A top that reads the
views is therefore up to 46 ps pessimistic on the outputs at SS against the
block's own timing, which the integration notes state.

The clock ports' driving cell (release 2.0)
--------------------------------------------

On release 2.0's layout (commit c0ddd9a, development build) ``qry_tlast``
gained 6.0 ps of hold slack at the top at SS, past the check's 6 ps, and the
check failed. One path, ``qry_tlast`` to ``u_stream_in.beat_tlast``, was timed
in full on both sides. Flat timing started the clock at ``core_clk`` 5.3 ps
late for the launch at the reference register and 7.0 ps late for the capture:
the sign-off constraints put the data inputs' driving cell (BUFx4) on
``[all_inputs]``, which holds the clock ports too, and its delay is derated
early on one side and late on the other, with a 20 ps slew at the root of the
tree. The top, whose clocks reach the block's pins ideally, has neither. That
was the offset of 2.3 ps to 5.2 ps on every port that earlier comparisons left
untraced.

The raw flat timing now keeps the driving cell off ``core_clk`` and
``cfg_clk`` (``flow/compare_views.tcl``), so that both sides drive the clock
pins alike; the signed-off flat timing, listed for the record, keeps it. On the
same layout the top then gains at most 2.1 ps and loses at most 1.1 ps at SS,
and 1.5 ps and 0.9 ps at FF (``make rel2-check-views``, commit ff7944d).

Parasitics
----------

The hand-off SPEF comes from the platform's rules, which hold one model, so
SS, TT and FF are the same extraction. Against the sign-off run's extraction
(``make spef-totals``) it has the same 81,530 nets, 8.5% more capacitance
(78.27 pF against 72.17 pF) and 1.7% less resistance (21.2 against 21.6 Mohm
in total). Flat timing at SS on the hand-off SPEF gave a worst setup slack of
22.2 ps against 26.3 ps on the sign-off SPEF, and port slacks differed by up to
59 ps, because the sign-off SPEF keeps far more coupling capacitors. The views
therefore lean to the pessimistic side of sign-off's own parasitics.

Unchecked
---------

The top was timed only in functional mode. The clock, reset and scan ports
were not compared, and neither were the paths from the reset ports. The
abstract was checked against the DEF, but not read by a router at a top. The
first comparison ran on the kept layout of commit e166314, the second on the
build of a clean checkout of commit 78b9a5c.
