include $(dir $(lastword $(MAKEFILE_LIST)))../mru/config.mk

export DESIGN_NICKNAME = mru_1200

# PARTITIONS
# The grade's own routed partitions.
PARTITION_VIEWS = $(foreach level,mru_slice mru_writeback,$(PARTITION_DIR)/$(level)_1200/final/$(level)_1200)

# RULES
# The SDC now carries the 10 ps of hold uncertainty that the released grade added in margins, so
# the input ports' margins drop by the 5 ps that the SDC took over.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
export CORE_INPUT_HOLD_MARGIN = 25
export FABRIC_INPUT_HOLD_MARGIN = 13
