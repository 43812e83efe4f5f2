# Oropendola-CVA release 3.0, the 900 MHz grade: its clock periods in ps
#
# core_clk at 1.111 ns and cfg_clk, divided by 2 from it, at 2.222 ns. The mission's
# constraints read these in place of 1.25 ns and 2.5 ns; every other bar of them
# (uncertainty, derates, transitions, port budgets) stays in absolute time.
set ::cva_core_period 1111
set ::cva_cfg_period 2222
