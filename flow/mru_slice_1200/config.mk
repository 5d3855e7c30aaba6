include $(dir $(lastword $(MAKEFILE_LIST)))../mru_slice/config.mk

export DESIGN_NICKNAME = mru_slice_1200

# RULES
# The grade's SDC carries 75 ps and 10 ps of hold uncertainty. Repair aims 15% under the slew limit,
# since routing raised the worst data net 11 ps over its placement target in the released layouts,
# and hold 5 ps past the uncertainty, which flat timing takes back inside a block.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5

# SPARE CELLS
# Modules of gates, ties and two scan flops on a staggered grid 15 um apart, so that no point of the
# core is more than 15 um from a module once legalization has moved it.
export SPARE_PITCH = 15
export SPARE_FLOPS = 2
