The first full sign-off run
===========================

The sign-off command ran every check, in both modes, on a kept copy of the
16-lane layout of commit a5c0d90 (routing run 9). It ended in SIGNOFF FAIL with
24 checks passed, and five failed::

    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  drc          3 of 6 items passed
    ERROR record       0 of 1 items passed

Setup slack was +21.8 ps at SS and hold slack +7.2 ps at FF, in both modes.
Power was 99.6 mW in the sustained workload, and the drop 0.75% (5.2 mV). LVS,
routing, the grid, gate-level simulation, equivalence and the RTL check passed.

Structure and crossings
-----------------------

The structure check found the register port's address bits 1:0 unread. The
registers are whole words and the byte lanes come from ``axil_wstrb``, so the
bits are listed under ``[[allow]]`` with that reason, and the interface document
now says that they are ignored.

The crossing check found 1,492 crossings with no entry. Most were paths between
``core_clk`` and ``cfg_clk``, which are related (one is the other divided by 2)
and are now declared so. The rest came from the reset ports: ``test_mode`` was
free in the functional mode, so the synchronizers' bypass let the raw resets
reach every reset flop. The functional mode now holds ``scan_en`` and
``test_mode`` at 0. The raw resets then reach the synchronizers, listed with the
reset scheme, and, through the handshakes that they force low, flops that the
synchronized reset clears two cycles later, listed with a reason. A run of the
crossing, constraint and exception checks on the same layout then passed::

    PASS  crossings    4 of 4 items passed

Open
----

The DRC deck found 555 markers in three rules that stock blocks never break
(M6.W.2, V6.S.1-2-3 and V7.M7.EN.1), all in the upper metal of the power grid and
the clock trunks. The electrical check found 10 clock pins of the macro mouth
buffers at up to 167 ps against 150 ps. The record check waits for a run with no
other miss. Each stands in signoff/pending.
