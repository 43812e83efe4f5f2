# Before global routing

# Hold the clock trunks to the grade's layers and rule again: the stage reads the
# database, and the repairs since the tree may have added trunk nets
grade_clock_wiring
