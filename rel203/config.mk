# Layout settings for release 2.0.3, release 2.0.1's function repaired at 800 MHz

REL203_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(REL203_CONFIG_DIR)../rel2/config.mk

# Release 3.0's settings of the clock tree and later stages, with the mission's
# constraints. Release 2.0's tree left three gate buffer inputs at 73.9 ps against
# the 70 ps limit on this function, where release 3.0's SLVT tree and feed copies
# closed the same outline at 900 MHz with no pin over.
include $(REL203_CONFIG_DIR)../rel3/tree.mk

# Trunk spacing
# At release 3.0's 9 um the router joined trunk pins of two gate branches and of a
# leaf trunk below M6 (three segments of 1.6 um to 3.0 um away from pins), as it did
# on the derivative, whose trunk pins stand 12 um apart.
export CVA_CLOCK_TRUNK_SPACING = 12
