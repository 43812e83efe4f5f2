Release 1.0
===========

Release 1.0 of ``cva`` is commit 1b67ae1. A clean checkout of that commit, with
an empty build folder, ran ``make signoff`` at 8 threads, then
``signoff run signoff/cva.toml --release`` and ``make check-views`` on the same
build. Every step passed.

.. code-block:: text

   make signoff:       SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                       own-checks: PASS
   --release:          SIGNOFF PASS cva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make check-views:   compare_views: PASS

The report's release flag was set, and nothing stood in signoff/pending.
signoff/reports/cva-release-1b67ae1.txt holds the verdict lines of the three
runs.

Figures
-------

The layout is the one of the closing run (commit 78b9a5c): the final DEF of both
builds has the same checksum, because no input of a layout stage changed
between the two commits. The figures are therefore those of the README.

=========================  ===============  ===============
figure                     README           release run
=========================  ===============  ===============
setup at SS                +54.4 ps         +54.4 ps
hold at FF                 +7.0 ps          +7.0 ps
hold at SS                 +26.0 ps         +26.0 ps
power, TT workload         99.7 mW          99.7 mW
cell area                  10,422 um2       10,422 um2
die area                   48,776.5 um2     48,776.5 um2
head cycles at 32 lanes    20,486           20,486
trunk wire on M6 and M7    99.0%            99.0%
views against raw flat     within 5.2 ps    within 5.2 ps
=========================  ===============  ===============

Steps
-----

=========================================  ===========
step                                       time
=========================================  ===========
synthesis                                  22 s
floorplan to GDS, with the ECO stage       1 min 49 s
hand-off views and the LEF pin check       2 min
sign-off command                           16 min
own checks                                 4 min
``make signoff`` in all                    24 min 23 s
sign-off command with ``--release``        19 min 13 s
``make check-views``                       13 s
=========================================  ===========

The run with ``--release`` shared the machine with a CI run of the same commit
(a clean clone, an empty HOME, ``.ci/run``), which passed in 15 min 15 s. The
ECO stage found two clock pins over a limit in the flow's own timing, ran its
repair rounds, and changed nothing (``eco: 0 cells added, 0 resized, 0
removed``).

Not checked or not met
----------------------

* Sign-off's mutant check lists survivors 12, 96 and 97. The project's clock
  gate check catches 12, and ``make proof-mutants`` proves 96 and 97 harmless
  on ``cva_project`` alone, with its memories as free inputs. Sign-off reads
  neither.
* The clock wiring check counts any segment with an end within 1 um of a cell
  as pin access, whatever its length. The longest such segment is 1.48 um.
* Hold at FF is +7.0 ps. No hold margin was set in the ECO stage.
* The timing views read outputs up to 46 ps worse at SS than the block's own
  timing, because a top cannot credit the common clock path. They were held to
  the block's timing without that credit.
* Macro timing, power and drop rest on typical-only views and the limits'
  macro power, so they are estimates. The DRC deck ran on 103 of the 512
  windows, and ASAP7 has no LVS deck for devices, as the sign-off notes say.

After the release
-----------------

Commit 9720985 lets the trunk pin keep-outs and the M7 columns of global
routing share one walk of the supply grid's stripes. Rebuilt from the clock
tree, its final DEF has the same checksum as the release's, and every own check
passed on it. The sign-off command was not run again.

Found after the release
-----------------------

Release 1.0 misses the specification's clock transition limit of 70 ps at SS at
three pins, by up to 1.8 ps: ``clkbuf_macro_13/A`` at 71.8 ps,
``clkbuf_macro_12/A`` at 71.7 ps and ``clkbuf_macro_11/A`` at 70.5 ps, the
inputs of the mouth buffers of the score banks. Nothing measured it at the time.
Sign-off's electrical check holds the pins of a propagated clock to the 150 ps
data limit, and its clock check reads register and macro clock pins at TT only.
The own check ``check-clock-transition``, added afterwards, names the three
pins on this layout. The ECO stage had listed two of them as over a limit and
still wrote its database as finished.

The clock wiring check's pin access rule was bounded by length afterwards, and
this layout fails the bounded rule on the nets out of three clock gates, the
longest 1.476 um of M3 on ``_013264_``. Release 1.0.1 mends both
(run record "Release 1.0.1").
