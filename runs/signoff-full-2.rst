The second full sign-off run
============================

A clean checkout of commit e166314 built the layout with ``make gds``, and the
sign-off command ran every check on it, in both modes, with ``--record``. It
ended in SIGNOFF PASS with 28 checks passed and wrote its main figures to
runs/signoff.csv::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS cva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Between the two runs the configuration took the crossing entries and the
unread address bits, the functional mode held ``scan_en`` and ``test_mode``,
the grid's via stacks were mended (runs record "Grid vias and the DRC deck"),
the tree cells that feed the macro mouth buffers were sized up, and the RTL
reset the AXI4-Lite responses.

===========================  ==============  ==============
figure                       run 1           run 2
===========================  ==============  ==============
verdict                      FAIL, 24 pass   PASS, 28 pass
setup slack at SS            +21.8 ps        +29.3 ps
hold slack at FF             +7.2 ps         +8.8 ps
DRC markers judged           555             0
clock pins over 150 ps       10              0
core skew                    72.7 ps         50.5 ps
static drop                  0.75%           0.70%
power                        99.6 mW         99.6 mW
===========================  ==============  ==============

The deck ran on 103 of the die's 512 windows, as it does by default. The
project's own checks on the same layout passed except two, which keep the block
from being signed off: one clock trunk segment of 0.02 um on M5, and unknown
scan outputs in the four-state check of the routed netlist. Both stand in
signoff/pending. Four mutants survive, as in run 1.
