FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/floorplan.mk

export PLATFORM = asap7
export DESIGN_NAME = mru
export DESIGN_NICKNAME = mru

# LIBRARIES
# The partitions come in as the placement-stage views of their own runs.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
PARTITION_DIR ?= $(FLOW_DIR)/../build
export ADDITIONAL_LEFS = $(PARTITION_DIR)/mru_slice/place/mru_slice.lef \
  $(PARTITION_DIR)/mru_writeback/place/mru_writeback.lef
export ADDITIONAL_LIBS = $(PARTITION_DIR)/mru_slice/place/mru_slice.lib \
  $(PARTITION_DIR)/mru_writeback/place/mru_writeback.lib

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
