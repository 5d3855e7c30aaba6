# HAND-OFF VIEWS
# Every level of a revision goes to build/handoff/REVISION/LEVEL/ under fixed names, with a manifest
# of sha256 sums.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mru_slice mru_writeback mru
HANDOFF_PARTITIONS := mru_slice mru_writeback
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Corners by their hand-off names, with the names of the layout's own views
handoff_libs_ss = $(SLOW_LIBS)
handoff_libs_tt = $(TYPICAL_LIBS)
handoff_libs_ff = $(FAST_LIBS)
handoff_view_ss := slow
handoff_view_tt := typical
handoff_view_ff := fast

# A0 INPUTS
# $(1) level, $(2) mode
handoff_database_a0 = $(BUILD)/$(1)/place/results/asap7/$(1)/base/6_final.odb
handoff_final_a0 = $(BUILD)/$(1)/final/$(1)
handoff_sdc_a0 = constraints/$(1)_$(2).sdc
handoff_flow_sdc_a0 = $(SDC_$(1))

# B0 INPUTS
# The ECO leaves each level's database and views in b0/final/. Its constraints are found through
# one variable a file, by default in B0_SDC_DIR under the A0 names.
B0_SDC_DIR ?= constraints/b0
$(foreach level,$(HANDOFF_LEVELS),$(eval B0_SDC_$(level) ?= $(B0_SDC_DIR)/$(level).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(eval B0_SDC_$(level)_$(mode) ?= $(B0_SDC_DIR)/$(level)_$(mode).sdc)))
handoff_database_b0 = $(BUILD)/$(1)/b0/final/$(1).odb
handoff_final_b0 = $(BUILD)/$(1)/b0/final/$(1)
handoff_sdc_b0 = $(B0_SDC_$(1)_$(2))
handoff_flow_sdc_b0 = $(B0_SDC_$(1))

# 1.2 GHZ INPUTS
# The grade's levels have folders and constraints of their own, under the level's name and the grade.
handoff_database_1200 = $(BUILD)/$(1)_1200/place/results/asap7/$(1)_1200/base/6_final.odb
handoff_final_1200 = $(BUILD)/$(1)_1200/final/$(1)_1200
handoff_sdc_1200 = constraints/$(1)_1200_$(2).sdc
handoff_flow_sdc_1200 = constraints/$(1)_1200.sdc

# TWO-LANE DERIVATIVE INPUTS
# Its own slice and top, in folders and constraints under the level's name and l2, and the B0
# writeback as released.
handoff_database_l2 = $(strip $(if $(filter mru_writeback,$(1)),$(call handoff_database_b0,$(1)),\
  $(BUILD)/$(1)_l2/place/results/asap7/$(1)_l2/base/6_final.odb))
handoff_final_l2 = $(if $(filter mru_writeback,$(1)),$(call handoff_final_b0,$(1)),$(BUILD)/$(1)_l2/final/$(1)_l2)
handoff_sdc_l2 = $(if $(filter mru_writeback,$(1)),$(call handoff_sdc_b0,$(1),$(2)),constraints/$(1)_l2_$(2).sdc)
handoff_flow_sdc_l2 = constraints/$(1)_l2.sdc

# A sign-off SDC is rewritten whenever a file that it may source changes.
handoff_sdc_sources_a0 = $(wildcard constraints/*.sdc)
handoff_sdc_sources_b0 = $(wildcard constraints/*.sdc $(B0_SDC_DIR)/*.sdc)
handoff_sdc_sources_1200 = $(wildcard constraints/*.sdc)
handoff_sdc_sources_l2 = $(handoff_sdc_sources_b0)

# $(1) revision
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_database_$(1),$(level)) \
    $(addprefix $(call handoff_final_$(1),$(level)),.gds .v .spef) \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_$(1),$(level),$(mode)))) \
  $(foreach level,$(HANDOFF_PARTITIONS),$(addprefix $(call handoff_final_$(1),$(level)),.lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(handoff_view_$(corner)).lib))) \
  $(call handoff_flow_sdc_$(1),mru)

# $(1) revision, $(2) level. The grade's levels and the derivative's own carry spare cells, and a map
# of them.
handoff_spares = $(or $(filter 1200,$(1)),$(and $(filter l2,$(1)),$(filter-out mru_writeback,$(2))))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(if $(call handoff_spares,$(1),$(2)),_spares.csv))

# The libraries of a corner at a level: the top also reads its partitions' hand-off views.
# $(1) revision, $(2) level, $(3) corner
handoff_corner_libs = $(handoff_libs_$(3)) $(if $(filter mru,$(2)),\
  $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(1)/$(level)/$(level)_$(3).lib))

# $(1) revision, $(2) level
handoff_log = $(HANDOFF)/$(1)/logs/$(2)

# The files of a revision are made by a make of their own, which reads this file alone. The
# layout's rules are then out of reach, so an input that is stale or missing is never rebuilt.
ifndef HANDOFF_REVISION
.PHONY: handoff handoff-a0 handoff-b0 handoff-1200 handoff-l2
handoff: handoff-a0 handoff-b0 handoff-1200 handoff-l2

handoff-a0 handoff-b0 handoff-1200 handoff-l2: handoff-%:
	@missing=0; for file in $(call handoff_inputs,$*); do \
	  [ -f $$file ] || { echo "FAIL handoff-$*: missing input $$file"; missing=1; }; done; \
	  [ $$missing = 0 ]
	$(MAKE) --no-print-directory -f scripts/handoff.mk HANDOFF_REVISION=$* BUILD=$(BUILD) THREADS=$(THREADS) \
	  SDC_mru=$(SDC_mru) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$*/$(level)/manifest.sha256)
	@echo "PASS handoff-$*: $(HANDOFF)/$*"
else
include tools/tools.mk

# COPIES
# $(1) hand-off file, $(2) its source
define handoff_copy_rule
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef

# The kit's extraction rules hold one set of RC values, so the layout's single extraction stands for
# the SS, TT and FF parasitics alike, and is written once under each corner's name.
# $(1) revision, $(2) level
define handoff_copies
$(call handoff_copy_rule,$(HANDOFF)/$(1)/$(2)/$(2).gds,$(call handoff_final_$(1),$(2)).gds)
$(call handoff_copy_rule,$(HANDOFF)/$(1)/$(2)/$(2).v,$(call handoff_final_$(1),$(2)).v)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy_rule,$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef,$(call handoff_final_$(1),$(2)).spef))
endef

# $(1) revision, $(2) partition
define handoff_partition_views
$(call handoff_copy_rule,$(HANDOFF)/$(1)/$(2)/$(2).lef,$(call handoff_final_$(1),$(2)).lef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy_rule,$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib,\
  $(call handoff_final_$(1),$(2))_$(handoff_view_$(corner)).lib))
endef

# VIEWS OF THE TOP
# The layout writes none for the top, so the abstract and one timing view a corner are written here
# with the partitions' scripts, each corner in a session of its own.
# $(1) revision
define handoff_top_lef
$(HANDOFF)/$(1)/mru/mru.lef: $(call handoff_database_$(1),mru) scripts/write_lef.tcl
	mkdir -p $$(@D) $$(dir $(call handoff_log,$(1),mru))
	ODB_FILE=$(call handoff_database_$(1),mru) LEF_FILE=$$@.part $(LAYOUT) scripts/write_lef.tcl \
	  > $(call handoff_log,$(1),mru)_lef.log 2>&1 || (tail -20 $(call handoff_log,$(1),mru)_lef.log; exit 1)
	mv $$@.part $$@
endef

# $(1) revision, $(2) corner
define handoff_top_lib
$(HANDOFF)/$(1)/mru/mru_$(2).lib: scripts/write_timing_view.tcl $(call handoff_database_$(1),mru) \
    $(call handoff_final_$(1),mru).spef \
    $(call handoff_flow_sdc_$(1),mru) $(handoff_sdc_sources_$(1)) $(call handoff_corner_libs,$(1),mru,$(2))
	mkdir -p $$(@D) $$(dir $(call handoff_log,$(1),mru))
	LEVEL=mru LIB_FILES="$(call handoff_corner_libs,$(1),mru,$(2))" ODB_FILE=$(call handoff_database_$(1),mru) \
	  SPEF_FILE=$(call handoff_final_$(1),mru).spef SDC_FILE=$(abspath $(call handoff_flow_sdc_$(1),mru)) \
	  LIB_FILE=$$@.part $(LAYOUT) scripts/write_timing_view.tcl \
	  > $(call handoff_log,$(1),mru)_$(2).log 2>&1 || (tail -20 $(call handoff_log,$(1),mru)_$(2).log; exit 1)
	mv $$@.part $$@
endef

# SIGN-OFF CONSTRAINTS
# Each mode's sign-off SDC is read on the routed layout and written out again as one file, in which
# nothing is sourced and every port delay counts from a reference register of the built tree.
# $(1) revision, $(2) level, $(3) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc: scripts/handoff_sdc.tcl $(call handoff_database_$(1),$(2)) \
    $(call handoff_final_$(1),$(2)).spef \
    $(call handoff_sdc_$(1),$(2),$(3)) $(handoff_sdc_sources_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_libs,$(1),$(2),$(corner)))
	mkdir -p $$(@D) $$(dir $(call handoff_log,$(1),$(2)))
	$(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(call handoff_corner_libs,$(1),$(2),$(corner))") \
	  ODB_FILE=$(call handoff_database_$(1),$(2)) SPEF_FILE=$(call handoff_final_$(1),$(2)).spef \
	  SDC_FILE=$(abspath $(call handoff_sdc_$(1),$(2),$(3))) OUT_FILE=$$@.part \
	  $(LAYOUT) scripts/handoff_sdc.tcl \
	  > $(call handoff_log,$(1),$(2))_$(3).log 2>&1 || (tail -20 $(call handoff_log,$(1),$(2))_$(3).log; exit 1)
	mv $$@.part $$@
endef

# SPARE-CELL MAPS
# Instance, master and place of every spare cell, written by the spare check from the routed DEF.
HANDOFF_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
handoff_spare_regions = $(shell sed -n 's/^export SPARE_REGIONS = //p' flow/mru_$(1)/config.mk)

# $(1) revision, $(2) level
define handoff_spare_map
$(HANDOFF)/$(1)/$(2)/$(2)_spares.csv: $(call handoff_final_$(1),$(2)).def checks/spares.py
	mkdir -p $$(@D) $$(dir $(call handoff_log,$(1),$(2)))
	PYTHONDONTWRITEBYTECODE=1 python3 checks/spares.py --level $(2)_$(1) --def $$< \
	  $(foreach lef,$(HANDOFF_LEFS) $(if $(filter mru,$(2)),$(addsuffix .lef,$(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_final_$(1),$(level))))),--lef $(lef)) \
	  $(if $(filter mru,$(2)),--regions "$(call handoff_spare_regions,$(1))") --map $$@.part \
	  > $(call handoff_log,$(1),$(2))_spares.log 2>&1 || (tail -5 $(call handoff_log,$(1),$(2))_spares.log; exit 1)
	mv $$@.part $$@
endef

# MANIFEST
# $(1) revision, $(2) level
define handoff_manifest
$(HANDOFF)/$(1)/$(2)/manifest.sha256: $(call handoff_files,$(1),$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > manifest.sha256.part
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(HANDOFF_REVISION),$(level))) \
  $(eval $(call handoff_manifest,$(HANDOFF_REVISION),$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(HANDOFF_REVISION),$(level),$(mode)))))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_views,$(HANDOFF_REVISION),$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(if $(call handoff_spares,$(HANDOFF_REVISION),$(level)),\
  $(eval $(call handoff_spare_map,$(HANDOFF_REVISION),$(level)))))
$(eval $(call handoff_top_lef,$(HANDOFF_REVISION)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(HANDOFF_REVISION),$(corner))))
endif
