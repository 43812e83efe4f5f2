# After design repair

# Repair setup at the slow corner before detailed placement, so that the clock tree
# starts from a placement that meets the period with the grade in force
estimate_parasitics -placement
repair_timing_helper -setup
