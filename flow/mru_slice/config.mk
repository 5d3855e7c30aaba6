FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/floorplan.mk

export PLATFORM = asap7
export DESIGN_NAME = mru_slice
export DESIGN_NICKNAME = mru_slice

# LIBRARIES
# RVT first, so flops, clock buffers, ties and fill stay RVT. Repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(RAM_VIEW_SS)
export GDS_ALLOW_EMPTY = fakeregfile.*
# The RAM's views are the kit's typical one scaled to each corner, which the make call names.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_VIEW_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_VIEW_FF)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(SLICE_CORE_RIGHT) $(SLICE_CORE_TOP)
export FOOTPRINT_TCL = $(FLOW_DIR)/mru_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mru_slice/macros.tcl
export MACRO_PLACE_HALO = $(RAM_HALO) $(RAM_HALO)
export MACRO_ROWS_HALO_X = $(RAM_HALO)
export MACRO_ROWS_HALO_Y = $(RAM_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
# M5 straps at half the platform's pitch, so that three pairs cross the pointer RAM and feed its M4
# supply stripes. At 5.4 um one pair crossed it, and the static drop there was 0.94% against 0.8%.
export M5_STRAP_PITCH = 2.7
export M5_STRAP_OFFSET = 0.3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FIRST = 0
export SCAN_CHAINS = 7

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.6
export DONT_BUFFER_PORTS = 1
# Repair keeps slew under 75 ps against the SDC's 100 ps, B0's limit, so that B0 costs an ECO only
# a few cells. The same margin holds in the repairs after global routing.
export SLEW_MARGIN = 25
export RAM_WHITESPACE = 3
# Buffers from the placer's early repair passes, made while cells are still spread, are dropped.
# Kept, they added 16% of cell area (slew repair on nets that were long only then).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/whitespace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# A BUFx12 tree, with the RAM clock pins kept out of it and hung back on it ahead of their registers.
# Timing is repaired in the hook, once the port delays count from the tree. Hold is repaired 5 ps past
# the SDC's 5 ps of uncertainty, to B0's 10 ps.
# Trunk wires get a buffer every 40 um. Without it the trunk behind one clock gate fanned straight out
# to 21 leaf buffers across the slice, and its far leaves saw 76 ps, over B0's 75 ps, which sign-off
# applies to the nets behind clock gates as to data nets.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 -distance_between_buffers 40 $(CTS_BOUND_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export RAM_CLOCK_LEAD = 40
export HOLD_SLACK_MARGIN = 5
