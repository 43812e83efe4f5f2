Own checks on the routed design
===============================

The own checks first ran on the routed design of 2026-12-23 06:30 (16 lanes,
74,973 standard cells, 11,807 registers on the clock tree). The scan shift, core
skew, grade and SLVT share checks passed. The control output check failed on
the RTL and on both netlists, and the flow's clock wire check failed as the run
record "Clock tree, routing and GDS" describes.

Scan models in Verilator
------------------------

The first trial of the scan simulation used the kit's cell models. A chain of
three SDFH flops took a new bit into all three stages on one clock edge, with
the clock straight from the testbench and with an ICG between them alike::

    3000 si=1 q1=0 q2=1 q3=0
    4000 si=0 q1=0 q2=1 q3=0

The kit's flop models store the data through delayed copies of their pins,
which only the timing checks of a specify block drive. Verilator ignores those
checks, so each stage sees the new value of the stage before it. The project's
own models of the scan flops, the plain flops and the clock gates
(``tests/cells/asap7_seq_cells.v``) replace the kit's by name. The kit's
combinational models are used as they are, behind a wrapper for each LVT and
SLVT cell.

=========================  ==================  ====================
figure                     kit's flop models   own flop models
=========================  ==================  ====================
three-stage trial chain    shifts in one edge  one stage an edge
chains of the netlist      not run             16 pass, 0 wrong bits
=========================  ==================  ====================

Control outputs after reset
---------------------------

The four-state run found the AXI4-Lite response codes unknown after reset::

    xcheck: cycle 1: axil_bresp[1] is x
    xcheck: cycle 1: axil_rresp[1] is x
    xcheck: axil_bresp[1] unknown in 10 cycles
    xcheck: axil_rresp[1] unknown in 158 cycles

``bresp_reg`` and ``rresp_reg`` in the register unit are loaded only with a
response and have no reset, so both outputs stay unknown until the first write
and the first read answer. Every other control output was known in every cycle.
A copy of the RTL in ``build/checks`` with both registers reset to OKAY ran the
same 45,000 cycles with no unknown output. The change is left to the RTL, and
the check stays failing until then.

On the routed netlist ``scan_out`` is unknown too, because each chain ends on a
datapath register with no reset (``scan_out[10]`` for the whole run,
``scan_out[0]`` for 5,743 cycles). The synthesized netlist still has the scan
outputs tied low, so only the response codes fail there.

=========================  ===================  ====================
unknown cycles             RTL as committed     RTL with the resets
=========================  ===================  ====================
``axil_bresp``             10                   0
``axil_rresp``             158                  0
all control outputs        158                  0
=========================  ===================  ====================

Figures
-------

The second column is the first run, the third a run on the layout of 07:11, after
the tree and the clock report changed.

======================  =====================  =====================
check                   06:30 layout           07:11 layout
======================  =====================  =====================
scan shift              pass                   pass
control outputs, RTL    fail (response codes)  fail (response codes)
control outputs, nets   fail, and scan_out     fail, and scan_out
core skew, SS           66.0 / -52.0 ps        49.5 / -37.3 ps
core skew, FF           40.4 / +20.5 ps        47.3 / +27.9 ps
grade                   pass                   pass
SLVT share              6.38 %                 7.82 %
floorplan and scan      pass                   pass
clock wiring            fail, 6 segments       fail, 1 segment
======================  =====================  =====================

The skew figures are the spread over the registers of both clocks and the
offset of the ``cfg_clk`` registers against the ``core_clk`` registers. In
both layouts the 15 ``core_clk`` chains held 761 flops each and the ``cfg_clk``
chain 372, and 200 bits went through each chain with none wrong.

Every check also ran on its bad input (``make own-checks-bad``) and failed
there. The order of the flops inside a chain was not checked, and the macro
clock pins are not part of the skew figures.
