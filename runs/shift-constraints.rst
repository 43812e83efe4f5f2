Scan port constraints in shift mode
===================================

Until this change the scan ports were bounded to one ``core_clk`` period from
the pin in every mode, and the hold checks from ``scan_in`` were dropped. The
tester interface was therefore untimed for hold. In shift mode ``scan_in`` and
``scan_out`` now take the tester budget of the Oropendola-CVA integration notes,
section "Port timing", which is 250 ps at most and 0 ps at least from the mean
clock arrival. Chain 15 counts from ``cfg_clk`` and chains 0 to 14 from
``core_clk``. The layout
constraints carry the same budgets at the functional periods, so that the
flow repairs hold on these paths. Functional mode keeps its bounds, because no
tester drives the scan ports there.

The runs below used the kept layout of commit a85bb73, which was built before
the change, so its hold misses on ``scan_in`` are expected. The layout must be
rebuilt with the new layout constraints before the figures can pass.

Sign-off on the kept layout
---------------------------

``signoff run --only sdc,constrained,exceptions,slack`` ran on the committed
constraints before and after the change::

    fail hold/shift/SS: -0.064795 ns (at least 0), scan_in[14] to u_stream_in.beat_data[8]$_DFFE_PP_/SI; 13 of 24962 endpoints miss, by 0.5672 ns in all
    fail hold/shift/FF: -0.031953 ns (at least 0), scan_in[14] to u_stream_in.beat_data[8]$_DFFE_PP_/SI; 13 of 24962 endpoints miss, by 0.2986 ns in all
    fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.25] ns against the mean clock arrival at SS)

The 13 misses are the first flops of 12 ``core_clk`` chains and of the
``cfg_clk`` chain. Each is fed from its pin through the port buffer alone, about
8 ps, while the flop is clocked later than the mean arrival that the input
delay counts from. The ``sdc`` check fails because the limits give no budget for the
scan ports in shift mode. The limits need an entry of 0 to 0.25 ns for
``scan_*`` in that mode, input and output.

The scan port figures below come from OpenSTA on the routed netlist with the
flow's parasitics, in ps. The hold figure of the sign-off run is in the last
row.

=====================================  ==============  ===============  ===============
figure                                 before          after, SS        after, FF
=====================================  ==============  ===============  ===============
setup, ``scan_in`` to first flop       bound only      9,562.9          9,626.7
setup, last flop to ``scan_out``       bound only      9,454.0          9,585.2
hold, ``scan_in`` to first flop        not checked     -67.6            -33.7
hold, last flop to ``scan_out``        not checked     150.1            67.0
worst hold of the run, sign-off        8.8             -64.8            -32.0
checks passed (sdc, constrained,       4 of 4          2 of 4           2 of 4
exceptions, slack)
=====================================  ==============  ===============  ===============

The layout constraints show the same misses at the functional periods (-63.5 ps
at ``scan_in[14]``), with 557 ps of setup slack left on the scan ports, so a
rebuild will add hold buffers behind these 13 pins and cost no setup.

Stand-alone constraints
-----------------------

``make check-handoff-sdc`` timed the kept layout at SS under each project SDC
and under its stand-alone copy, read from an empty folder. Every endpoint had
the same slack in both modes (26,576 setup and 25,632 hold endpoints in
functional mode, 9,152 and 7,429 in shift mode). ``make check-handoff-sdc-bad``
changed the setup budget of ``qry_tvalid`` by 100 ps and the hold budget of
``scan_in[14]`` by 20 ps, and the comparison failed on both::

    < min u_stream_in.beat_data[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  376.20  308.60  -67.60 (VIOLATED)
    > min u_stream_in.beat_data[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  376.20  328.60  -47.60 (VIOLATED)

Not checked
-----------

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
so in shift mode the comparison covers only the registers on ungated clocks
(9,152 setup endpoints, where sign-off times 24,962). A first trial changed
``scan_in[3]``, whose first flop is behind a gate, and the comparison did not
see it. The stand-alone SDC was compared at SS only, because its derates are the
slow corner's. The layout has not been rebuilt, so the repaired hold figures are
still open.
