include $(dir $(lastword $(MAKEFILE_LIST)))../mru_writeback/config.mk

export DESIGN_NICKNAME = mru_writeback_1200

# RULES
# As in the slice of this grade.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
