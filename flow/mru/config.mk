FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/floorplan.mk

export PLATFORM = asap7
export DESIGN_NAME = mru
export DESIGN_NICKNAME = mru

# LIBRARIES
# The partitions come in as the views of their routed layouts: the abstract LEF, the GDS for the
# merge, and a timing view per corner, the slow one for the slow corner and the fast for the fast.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
PARTITION_DIR ?= $(FLOW_DIR)/../build
PARTITION_VIEWS = $(foreach level,mru_slice mru_writeback,$(PARTITION_DIR)/$(level)/final/$(level))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(addsuffix .gds,$(PARTITION_VIEWS))
export GDS_ALLOW_EMPTY = fakeregfile.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(TOP_CORE_RIGHT) $(TOP_CORE_TOP)
export FOOTPRINT_TCL = $(FLOW_DIR)/mru/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mru/macros.tcl
export MACRO_PLACE_HALO = $(TOP_HALO) $(TOP_HALO)
export MACRO_ROWS_HALO_X = $(TOP_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FIRST = 33
export SCAN_CHAINS = 2

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.5
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mru/strips.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mru/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export SKIP_REPORT_METRICS = 1
# Slew is repaired to 75 ps against the SDC's 100 ps, B0's limit, as in the partitions.
export SLEW_MARGIN = 25

# CLOCK TREE
# One core_clk tree from the middle of the west edge to the top's registers, each slice's west pin
# and the writeback's pin at the end of the middle channel. The partitions' timing views carry their
# own insertion delay, which the tree builder balances against, so the top's registers come out as
# late as the partitions' registers. Timing is repaired in the hook.
# Trunk wires get a buffer every 80 um: the fill-data clock gate's trunk runs the height of the west
# strip, and its far buffers saw up to 91 ps, over B0's 75 ps for the nets behind clock gates. Every
# 40 um, as in the slice, the fabric_clk tree grew so late that the fill-valid input missed the
# clock gate's setup by 8.7 ps.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 -distance_between_buffers 80 $(CTS_BOUND_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/mru/post_cts.tcl
# Hold is repaired 5 ps past the SDC's 5 ps of uncertainty, to B0's 10 ps. Paths from the input
# ports are repaired further (port_hold.tcl, after the tree and after global routing): from the
# core_clk inputs 15 ps beyond the 15 ps by which flat timing takes their clock earlier, which
# covers B0's 5 ps of extra uncertainty with 10 ps to spare, and from the
# fabric_clk inputs 13 ps beyond the flow's margin, since routed estimates read these short paths
# up to 11 ps better than extraction.
export HOLD_SLACK_MARGIN = 5
export CORE_INPUT_HOLD_MARGIN = 30
export FABRIC_INPUT_HOLD_MARGIN = 18

# GLOBAL ROUTING
# The hook runs the flow's repair itself, with the router's options for hold repair, which keep it
# from padding the ends that meet hold.
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_REPAIR_ARGS ?=
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/mru/post_global_route.tcl

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mru/final_report.tcl
