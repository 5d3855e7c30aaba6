.DEFAULT_GOAL := all
ROOT := $(abspath .)
BUILD := $(ROOT)/build
LEVELS := mru_slice mru_writeback mru
# The 1.2 GHz grade: the same designs, laid out in levels of their own.
GRADE := 1200
GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))
# The two-lane derivative: a slice and a top of its own, built with two resolve lanes, and the
# released B0 writeback.
DERIVATIVE := l2
DERIVATIVE_LEVELS := mru_slice_$(DERIVATIVE) mru_$(DERIVATIVE)
ALL_LEVELS := $(LEVELS) $(GRADE_LEVELS) $(DERIVATIVE_LEVELS)
TOPS := mru mru_$(GRADE) mru_$(DERIVATIVE)
THREADS ?= 4
# $(1) level: its design, and the suffix of its grade
design = $(patsubst %_$(DERIVATIVE),%,$(patsubst %_$(GRADE),%,$(1)))
grade_suffix = $(if $(filter $(GRADE_LEVELS),$(1)),_$(GRADE))
# Defines of a level's RTL
$(foreach level,$(DERIVATIVE_LEVELS),$(eval RTL_DEFINES_$(level) := MRU_RESOLVE_LANES=2))

RTL_DIR ?= rtl
RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)
SDC_mru_slice ?= constraints/mru_slice.sdc
SDC_mru_writeback ?= constraints/mru_writeback.sdc
SDC_mru ?= constraints/mru.sdc
CLOCKS_mru_slice := core_clk fabric_clk
CLOCKS_mru_writeback := core_clk
CLOCKS_mru := core_clk fabric_clk
# A grade level's flow SDC sources its own common and port files, which count as its inputs too.
$(foreach level,$(LEVELS),$(eval SDC_$(level)_$(GRADE) ?= constraints/$(level)_$(GRADE).sdc) \
  $(eval SDC_DEPS_$(level)_$(GRADE) := $(wildcard constraints/$(level)_$(GRADE)_*.sdc)) \
  $(eval CLOCKS_$(level)_$(GRADE) := $(CLOCKS_$(level))))
# The derivative's flow SDCs source the 1.1 GHz ones.
$(foreach level,mru_slice mru,$(eval SDC_$(level)_$(DERIVATIVE) ?= constraints/$(level)_$(DERIVATIVE).sdc) \
  $(eval SDC_DEPS_$(level)_$(DERIVATIVE) := $(SDC_$(level)) $(wildcard constraints/$(level)_common.sdc constraints/$(level)_ports.sdc)) \
  $(eval CLOCKS_$(level)_$(DERIVATIVE) := $(CLOCKS_$(level))))

# The platform's list, flops and clock gates held to RVT, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# RAM VIEWS
# The kit's typical view of the RAM, scaled to the slow and fast corners.
RAM_VIEWS := $(BUILD)/ram
RAM_VIEW_SS := $(RAM_VIEWS)/fakeregfile_128x64_slow.lib
RAM_VIEW_FF := $(RAM_VIEWS)/fakeregfile_128x64_fast.lib
RAM_VIEW_TT = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

include tools/tools.mk
include tools/checks.mk
include checks/checks.mk
include checks/latency.mk
include checks/flat.mk
include checks/signoff.mk
include scripts/handoff.mk
include scripts/bump_offsets.mk
include flow/floorplan.mk
export FLOW_HOME
OPENROAD ?= openroad -no_init -exit

results = $(BUILD)/$(1)/place/results/asap7/$(1)/base
logs = $(BUILD)/$(1)/place/logs/asap7/$(1)/base
final = $(BUILD)/$(1)/final

# The hooks after the clock tree read the flow SDC again, which the flow no longer names by then, so
# it comes twice.
orfs = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/place \
  RAM_VIEW_SS=$(RAM_VIEW_SS) RAM_VIEW_FF=$(RAM_VIEW_FF) \
  SDC_FILE=$(abspath $(SDC_$(1))) BLOCK_SDC=$(abspath $(SDC_$(1))) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

.PHONY: FORCE all synth place picture picture-final ci-flow $(foreach level,$(ALL_LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) report-$(level)) \
  $(foreach level,$(ALL_PARTITIONS),cts-$(level) groute-$(level) route-$(level) gds-$(level) views-$(level) report-final-$(level)) \
  $(foreach top,$(TOPS),cts-$(top) groute-$(top) route-$(top) gds-$(top) report-final-$(top) picture-final-$(top))
all: place $(foreach level,mru_slice mru_writeback,views-$(level))

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# SYNTHESIS
$(foreach level,$(ALL_LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/$(call design,$(level)).v))

# LAYOUT THROUGH PLACEMENT
# The synthesized netlist and the flow SDC stand in for the flow's own synthesis step. Each saved
# database also gets a DEF and a netlist, because the open tools cannot read the database.
# $(1) level
define netlist_rule
$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(call design,$(1)).v $(SDC_$(1)) $(SDC_DEPS_$(1)) $(RAM_VIEW_SS) \
    $(RAM_VIEW_FF)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth/$(call design,$(1)).v $$@
	cp $(SDC_$(1)) $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.odb
endef

$(RAM_VIEW_SS) $(RAM_VIEW_FF) &: scripts/ram_views.py
	python3 scripts/ram_views.py write $(RAM_VIEWS)
.PHONY: ram-views
ram-views: $(RAM_VIEW_SS) $(RAM_VIEW_FF)

# The flow's own Makefile knows which stages are out of date, but not the hooks: FROM=STAGE (such as
# 3_3_place_gp) starts again at that stage. Each stage is asked for in turn, since the flow cannot
# go from the netlist to a routed database in one call.
stage_before = $(or $(word 1,$(subst :, ,$(filter %:$(1),2_floorplan:3_3_place_gp 3_3_place_gp:3_place \
  3_place:4_cts 4_cts:5_1_grt 5_1_grt:5_route))),1_2_yosys)
stage_input = $(call results,$(1))/$(if $(filter 1_2_yosys,$(call stage_before,$(2))),1_2_yosys.v,$(call stage_before,$(2)).odb)
# The stage whose call of the flow makes the step FROM.
from_stage = $(strip $(if $(filter 2_%,$(FROM)),2_floorplan,$(if $(filter 3_1% 3_2% 3_3%,$(FROM)),3_3_place_gp,\
  $(if $(filter 3_%,$(FROM)),3_place,$(if $(filter 4_%,$(FROM)),4_cts,$(if $(filter 5_1%,$(FROM)),5_1_grt,\
  $(if $(filter 5_%,$(FROM)),5_route)))))))

# $(1) level, $(2) stage
define stage_rule
$(call results,$(1))/$(2).odb: $(call stage_input,$(1),$(2)) FORCE
	$(if $(filter $(2),$(from_stage)),rm -f $(call results,$(1))/$(FROM).odb)
	$(call orfs,$(1)) $$@
	if [ $$@ -nt $$(@:.odb=.def) ]; then \
	  ODB_FILE=$$@ DEF_FILE=$$(@:.odb=.def) VERILOG_FILE=$$(@:.odb=.v) $(LAYOUT) scripts/write_views.tcl; fi
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call netlist_rule,$(level))))
$(foreach level,$(ALL_LEVELS),$(foreach stage,2_floorplan 3_3_place_gp 3_place,$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(ALL_LEVELS),$(eval floorplan-$(level): $(call results,$(level))/2_floorplan.odb))

# PARTITION VIEWS
# LEF and Liberty views of the placed partitions, for a first placement of the top. The top itself
# is laid out against the routed partitions' views in final/ (flow/mru/config.mk), which the
# partitions' own rules write. No top rule depends on them, because each partition stage rule runs
# that partition's flow.
PARTITIONS := mru_slice mru_writeback
GRADE_PARTITIONS := $(addsuffix _$(GRADE),$(PARTITIONS))
ALL_PARTITIONS := $(PARTITIONS) $(GRADE_PARTITIONS) mru_slice_$(DERIVATIVE)
$(foreach level,$(ALL_PARTITIONS),$(eval $(BUILD)/$(level)/place/$(level).lef: $(call results,$(level))/3_place.odb ; \
  LEVEL=$(level) LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$$< SDC_FILE=$(abspath $(SDC_$(level))) \
  LEF_FILE=$$@ LIB_FILE=$$(@:.lef=.lib) $(LAYOUT) scripts/write_abstract.tcl))
PARTITION_FINAL := $(foreach level,$(PARTITIONS),$(call final,$(level))/$(level))
# $(1) level: the routed views of the partitions of its grade. The derivative's top takes its own
# slice and the B0 writeback.
partition_final = $(if $(filter mru_$(DERIVATIVE),$(1)),$(call final,mru_slice_$(DERIVATIVE))/mru_slice_$(DERIVATIVE) \
  $(BUILD)/mru_writeback/b0/final/mru_writeback,\
  $(foreach level,$(addsuffix $(call grade_suffix,$(1)),$(PARTITIONS)),$(call final,$(level))/$(level)))

$(foreach level,$(ALL_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place/$(level).def))
$(foreach level,$(ALL_LEVELS),$(eval $(BUILD)/$(level)/place/$(level).def: $(call results,$(level))/3_place.odb ; \
  cp $(call results,$(level))/3_place.def $$@))

# CLOCK TREE, ROUTING AND FINISHING
# The partitions go on from their placement, one stage a step, and FROM works as above. The final
# stage leaves the DEF, the netlist, the parasitics and the GDS in final/.
$(foreach level,$(ALL_PARTITIONS),$(foreach stage,4_cts 5_1_grt 5_route,$(eval $(call stage_rule,$(level),$(stage)))))

# $(1) level
define final_rule
$(call final,$(1))/$(1).def: $(call results,$(1))/5_route.odb
	$(call orfs,$(1)) $(call logs,$(1))/6_report.log $(call results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.gds $$(@D)/$(1).gds
	cp $(call results,$(1))/6_final.v $$(@D)/$(1).v
	cp $(call results,$(1))/6_final.spef $$(@D)/$(1).spef
	cp $(call results,$(1))/6_final.def $$@
endef
$(foreach level,$(ALL_PARTITIONS),$(eval $(call final_rule,$(level))))

$(foreach level,$(ALL_PARTITIONS),$(eval cts-$(level): $(call results,$(level))/4_cts.odb))
$(foreach level,$(ALL_PARTITIONS),$(eval groute-$(level): $(call results,$(level))/5_1_grt.odb))
$(foreach level,$(ALL_PARTITIONS),$(eval route-$(level): $(call results,$(level))/5_route.odb))
$(foreach level,$(ALL_PARTITIONS),$(eval gds-$(level): $(call final,$(level))/$(level).def))

# TOP FROM THE CLOCK TREE
# FROM=4_1_cts builds the tree again. 4_cts.odb is only the flow's copy of it, so FROM=4_cts starts
# at global routing.
$(foreach top,$(TOPS),$(foreach stage,4_cts 5_1_grt 5_route,$(eval $(call stage_rule,$(top),$(stage)))))
$(foreach top,$(TOPS),$(eval $(call final_rule,$(top))))
$(foreach top,$(TOPS),$(eval cts-$(top): $(call results,$(top))/4_cts.odb))
$(foreach top,$(TOPS),$(eval groute-$(top): $(call results,$(top))/5_1_grt.odb))
$(foreach top,$(TOPS),$(eval route-$(top): $(call results,$(top))/5_route.odb))
$(foreach top,$(TOPS),$(eval gds-$(top): $(call final,$(top))/$(top).def $(call final,$(top))/$(top).gds))

# A partition rerun with the same pins and outline leaves the top's layout as it is, and its GDS is
# merged again.
# $(1) top
define top_gds_rule
$(call final,$(1))/$(1).gds: $(call final,$(1))/$(1).def $(addsuffix .gds,$(call partition_final,$(1)))
	$(call orfs,$(1)) do-gds
	cp $(call results,$(1))/6_final.gds $$@
endef
$(foreach top,$(TOPS),$(eval $(call top_gds_rule,$(top))))

# VIEWS FOR THE TOP
# An abstract LEF, and a Liberty model for each of the sign-off's corners, each written in a session of
# its own: with several corners loaded, every model gets the slow clock-to-output. The flow SDC has no
# driving cell, which the model would count into every arc.
$(foreach level,$(ALL_PARTITIONS),$(eval $(call final,$(level))/$(level).lef: $(call final,$(level))/$(level).def ; \
  ODB_FILE=$(call results,$(level))/6_final.odb LEF_FILE=$$@ $(LAYOUT) scripts/write_lef.tcl))

# $(1) level, $(2) corner, $(3) its libraries
define timing_view_rule
$(call final,$(1))/$(1)_$(2).lib: $(call final,$(1))/$(1).def
	LEVEL=$(1) LIB_FILES="$(3)" ODB_FILE=$(call results,$(1))/6_final.odb SPEF_FILE=$(call final,$(1))/$(1).spef \
	  SDC_FILE=$(abspath $(SDC_$(1))) LIB_FILE=$$@ $(LAYOUT) scripts/write_timing_view.tcl
endef
$(foreach level,$(ALL_PARTITIONS),$(eval $(call timing_view_rule,$(level),slow,$(SLOW_LIBS))))
$(foreach level,$(ALL_PARTITIONS),$(eval $(call timing_view_rule,$(level),typical,$(TYPICAL_LIBS))))
$(foreach level,$(ALL_PARTITIONS),$(eval $(call timing_view_rule,$(level),fast,$(FAST_LIBS))))
$(foreach level,$(ALL_PARTITIONS),$(eval views-$(level): $(call final,$(level))/$(level).lef \
  $(foreach corner,slow typical fast,$(call final,$(level))/$(level)_$(corner).lib)))

# TIMING AND CELLS AFTER ROUTING
# At both corners, each in a session of its own, from the extracted parasitics.
$(foreach level,$(ALL_PARTITIONS),$(eval report-final-$(level): $(call final,$(level))/$(level).def ; \
  $(foreach corner,slow fast,LIB_FILES="$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS))" CORNER=$(corner) \
    ODB_FILE=$(call results,$(level))/6_final.odb SPEF_FILE=$(call final,$(level))/$(level).spef \
    SDC_FILE=$(abspath $(SDC_$(level))) REPORT_FILE=$(call final,$(level))/timing_$(corner).rpt \
    $(LAYOUT) scripts/report_routed.tcl | tail -1 ;)))

# SETUP PATH CLASSES AFTER ROUTING
# The worst setup path of each class (scripts/path_classes.tcl) at the slow corner with the flow SDC.
$(foreach level,$(ALL_LEVELS),$(eval report-classes-$(level): $(call final,$(level))/$(level).def ; \
  LEVEL=$(call design,$(level)) LIB_FILES="$(SLOW_LIBS) $(if $(filter $(TOPS),$(level)),$(addsuffix _slow.lib,$(call partition_final,$(level))))" \
  ODB_FILE=$(call results,$(level))/6_final.odb SPEF_FILE=$(call final,$(level))/$(level).spef \
  SDC_FILE=$(abspath $(SDC_$(level))) REPORT_FILE=$(call final,$(level))/classes.rpt FLOW_HOME=$(FLOW_HOME) \
  $(LAYOUT) scripts/path_classes.tcl > $(call final,$(level))/classes.log 2>&1 \
  || { tail -5 $(call final,$(level))/classes.log; exit 1; }; cat $(call final,$(level))/classes.rpt))

# CHECKS
# Floorplan and scan targets on the placed DEF, then the constraints, macros and supplies on the
# placed database.
# $(1) level. The released levels read the partitions' LEFs as before, and the grade's partitions
# none, since theirs do not exist at placement.
partition_lefs = $(if $(filter $(GRADE_PARTITIONS) mru_slice_$(DERIVATIVE),$(1)),,$(addsuffix .lef,$(call partition_final,$(1))))
PARTITION_LEFS := $(call partition_lefs,mru)
$(foreach level,$(ALL_LEVELS),$(eval check-$(level): $(BUILD)/$(level)/place/$(level).def ; \
  LEVEL=$(level) DEF_FILE=$$< CONFIG_FILE=flow/$(call design,$(level))/config.mk EXTRA_LEFS="$(call partition_lefs,$(level))" \
  $(OPENROAD) scripts/check_layout.tcl))

# TIMING AND CELLS AFTER PLACEMENT
# At the slow corner with the flow SDC, read afresh so that the scan ports find their chains' clocks.
$(foreach level,$(ALL_LEVELS),$(eval report-$(level): $(BUILD)/$(level)/place/$(level).def ; \
  LIB_FILES="$(SLOW_LIBS) $(if $(filter $(TOPS),$(level)),$(addsuffix _slow.lib,$(call partition_final,$(level))))" \
  ODB_FILE=$(call results,$(level))/3_place.odb SDC_FILE=$(abspath $(SDC_$(level))) \
  REPORT_FILE=$(BUILD)/$(level)/place/timing.rpt $(LAYOUT) scripts/report_placed.tcl | tail -1))

# The top at both corners, with the partitions' timing view of each corner.
# $(1) top
define top_report_rule
report-final-$(1): $(call final,$(1))/$(1).def
	$(foreach corner,slow fast,LIB_FILES="$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS)) \
	  $(addsuffix _$(corner).lib,$(call partition_final,$(1)))" CORNER=$(corner) \
	  ODB_FILE=$(call results,$(1))/6_final.odb SPEF_FILE=$(call final,$(1))/$(1).spef \
	  SDC_FILE=$(abspath $(SDC_$(1))) REPORT_FILE=$(call final,$(1))/timing_$(corner).rpt \
	  $(LAYOUT) scripts/report_routed.tcl | tail -1 ;)
endef
$(foreach top,$(TOPS),$(eval $(call top_report_rule,$(top))))

# PICTURES
picture: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/$(level).png)
picture-final: $(foreach level,$(PARTITIONS),$(call final,$(level))/$(level).png)
$(foreach level,$(ALL_LEVELS),$(eval $(BUILD)/$(level)/place/$(level).png: $(BUILD)/$(level)/place/$(level).def ; \
  QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ EXTRA_LEFS="$(call partition_lefs,$(level))" \
  $(OPENROAD) -gui scripts/picture.tcl))
$(foreach level,$(ALL_PARTITIONS),$(eval $(call final,$(level))/$(level).png: $(call final,$(level))/$(level).def ; \
  QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ $(OPENROAD) -gui scripts/picture.tcl))
$(foreach top,$(TOPS),$(eval picture-final-$(top): $(call final,$(top))/$(top).png))
$(foreach top,$(TOPS),$(eval $(call final,$(top))/$(top).png: $(call final,$(top))/$(top).def ; \
  QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ EXTRA_LEFS="$(call partition_lefs,$(top))" LAYERS="M5 M6 M7" \
  $(OPENROAD) -gui scripts/picture.tcl))

# CI
# Synthesis and the slice through placement, its checks, then the netlist against the RTL. Placement
# goes on to legal rows, which the keep-out check needs, for half a minute more.
$(eval $(call equivalence_rule,mru_slice,$(call results,mru_slice)/3_place.odb))

ci-flow: $(call results,mru_slice)/3_place.odb
	LEVEL=mru_slice DEF_FILE=$(<:.odb=.def) CONFIG_FILE=flow/mru_slice/config.mk $(OPENROAD) scripts/check_layout.tcl
	LIB_FILES="$(SLOW_LIBS)" ODB_FILE=$< SDC_FILE=$(abspath $(SDC_mru_slice)) $(LAYOUT) scripts/check_constraints.tcl
	$(MAKE) --no-print-directory $(BUILD)/mru_slice/equivalence/pass

# CI
.PHONY: ci
ci:
	scripts/ci.sh

include eco/eco.mk
include eco/meco.mk
