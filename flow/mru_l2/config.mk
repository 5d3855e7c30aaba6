include $(dir $(lastword $(MAKEFILE_LIST)))../mru/config.mk

export DESIGN_NICKNAME = mru_l2

# PARTITIONS
# Four placements of the two-lane slice, and the released B0 writeback as it is.
PARTITION_VIEWS = $(PARTITION_DIR)/mru_slice_l2/final/mru_slice_l2 $(PARTITION_DIR)/mru_writeback/b0/final/mru_writeback

# RULES
# The SDC carries B0's 10 ps of hold uncertainty and 75 ps of slew from the start, so the margins
# are the 1.2 GHz grade's, which has the same rules.
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10
export CORE_INPUT_HOLD_MARGIN = 25
export FABRIC_INPUT_HOLD_MARGIN = 13
export VT_RECOVERY_SLACK = 30

# FLOORPLAN
# The 1.1 GHz top narrowed by the 14.208 um (37 slots) that the two-lane slice gives up. The west strip,
# the channels, the writeback's offset from the slices and the east strip keep their widths.
export SLICE_WIDTH = 94.464
export TOP_WIDTH = 144.768
export TOP_CORE_RIGHT = 143.64
export TOP_CORE_TOP = 225.72
export TOP_WRITEBACK_X = 107.52

# SPARE CELLS
# Gate-only modules over the ingress and the fill side in the west strip, and along the east strip,
# as in the 1.2 GHz grade's top.
export SPARE_PITCH = 15
export SPARE_FLOPS = 0
export SPARE_REGIONS = 1.08 90 9.444 176 132.252 0.54 143.64 225.72
