# Layout settings for release 2.0.3, release 2.0.1's function repaired at 800 MHz

REL203_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(REL203_CONFIG_DIR)../rel2/config.mk

# Release 3.0's settings of the clock tree and later stages, with the mission's
# constraints. Release 2.0's tree left three gate buffer inputs at 73.9 ps against
# the 70 ps limit on this function, where release 3.0's SLVT tree and feed copies
# closed the same outline at 900 MHz with no pin over.
include $(REL203_CONFIG_DIR)../rel3/tree.mk
