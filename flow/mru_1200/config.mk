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
# Setup is repaired 10 ps past the limit. With the spare modules in, routing took 4.5 ps from the
# fill clock gate's enable after repair had left it 0.3 ps at global routing.
export SETUP_SLACK_MARGIN = 10
export CORE_INPUT_HOLD_MARGIN = 25
export FABRIC_INPUT_HOLD_MARGIN = 13

# GLOBAL ROUTING
# The placement's repair gives the 2,586 output buffers SLVT while the estimates still miss the
# 455 ps output budget, and 1,417 stayed SLVT after routing with 70 ps to spare, 23% of the top's
# cells. After its repairs the hook takes SLVT cells with over 30 ps of slack back to higher Vt.
export VT_RECOVERY_SLACK = 30

# SPARE CELLS
# Gate-only modules where the top's own logic sits: over the ingress and the fill side in the west
# strip, and along the east strip with the stream outputs and credit inputs. Each strip is narrower
# than 15 um and takes one column, spaced so that every point of it is within 15 um of a module.
export SPARE_PITCH = 15
export SPARE_FLOPS = 0
export SPARE_REGIONS = 1.08 90 9.444 176 146.46 0.54 157.842 225.72
