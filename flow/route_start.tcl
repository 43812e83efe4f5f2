# Before global routing

# Hold the clock trunks to the grade's layers and rule again: the stage reads the
# database, and the repairs since the tree may have added trunk nets
set ::clock_trunks [grade_clock_wiring]

# The router's clock layer range leaves out the nets into the clock gates, which
# the grade counts as trunk nets. The router's own rules file names them one by one.
source_env_var_if_exists CVA_ROUTER_RULES
