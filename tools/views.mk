# Timing view repair

# laypnr's write_timing_model leaves the timing derates out of the clock-to-output
# arcs, while its setup and hold checks carry them. Add each output's derate share,
# measured in the same session, to its arcs.
VIEW_ARCS = python3 tools/view_derates.py
