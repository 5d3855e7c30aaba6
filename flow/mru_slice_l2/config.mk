include $(dir $(lastword $(MAKEFILE_LIST)))../mru_slice/config.mk

export DESIGN_NICKNAME = mru_slice_l2

# RULES
# The SDC carries B0's 10 ps of hold uncertainty and 75 ps of slew from the start. Repair aims 15%
# under the slew limit and 5 ps past the hold uncertainty, as in the 1.2 GHz grade.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5

# SPARE CELLS
export SPARE_PITCH = 15
export SPARE_FLOPS = 2

# SLICE
# 188 rows by 1709 sites, which places the first two-lane netlist at 52%, with the 1.1 GHz slice's
# height and pins. The width is 246 slots of 0.384 um, so that the top's partition origins stay on
# slots.
export SLICE_WIDTH = 94.464
export SLICE_CORE_RIGHT = 93.366
