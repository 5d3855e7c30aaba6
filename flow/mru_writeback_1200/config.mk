include $(dir $(lastword $(MAKEFILE_LIST)))../mru_writeback/config.mk

export DESIGN_NICKNAME = mru_writeback_1200

# RULES
# As in the slice of this grade.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5

# SPARE CELLS
# Modules of gates, ties and two scan flops on a staggered grid 15 um apart, so that no point of the
# core is more than 15 um from a module once legalization has moved it.
export SPARE_PITCH = 15
export SPARE_FLOPS = 2
