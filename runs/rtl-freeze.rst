RTL freeze
==========

The RTL is frozen at commit 1c8543e. From then on an RTL change needs a reason
from a report, a review or a failing test, and the change names it.

The last changes before the freeze each answered a report:

=========================================  ==================================================
change                                     report that asked for it
=========================================  ==================================================
``LANES`` = 16                             first synthesis: 54,093 logic cells at 16 lanes, 61,839 at 32
constant-index query register writes       the design read by Yosys gave other scores than in Verilator
masked value byte of an invalid key        unknown result bits in four-state simulation
normalizer channel index inside its range  equivalence proof of the RTL against synthesis undecided at 16 lanes
copies of the lane operand select          placed path of 49 cells, -82.5 ps, from one select register
=========================================  ==================================================

At the freeze the sign-off command's function checks gave, on commit 648e35d
and again in the full run of commit a5c0d90:

===========  ===========================================
check        result
===========  ===========================================
bench        16 of 16 items passed (12 runs)
coverage     100% of lines, 99.8% of branches
mutants      93% caught, 90% in control logic, 4 survivors
gatesim      24 of 24 items passed
equiv, rtl   passed
===========  ===========================================

Coverage joins the checks of every landing from the freeze on.

Changes after the freeze
------------------------

=========  ===============================================  ===========================================
commit     change                                           report that asked for it
=========  ===============================================  ===========================================
1b9682c    reset of the AXI4-Lite write and read responses  four-state check of the control outputs,
                                                            which found ``axil_bresp`` and ``axil_rresp``
                                                            unknown after reset until the first response
=========  ===============================================  ===========================================
