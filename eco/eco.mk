# B0 ECO
# B0 is a scripted change of a copy of each level's routed A0 database, so the A0 rules above still
# build A0 as it was. Each level's ECO works in build/LEVEL/b0 as the flow's variant b0 and leaves
# the B0 layout and its views in build/LEVEL/b0/final.
B0_LEVELS := mru_slice mru_writeback mru
b0 = $(BUILD)/$(1)/b0
b0_results = $(BUILD)/$(1)/b0/results/asap7/$(1)/b0
b0_final = $(BUILD)/$(1)/b0/final

# A0 INPUTS
# The routed database, its DEF, its extracted parasitics and its netlist. The ECO works on copies.
$(foreach level,$(B0_LEVELS),$(eval A0_DATABASE_$(level) ?= $(call results,$(level))/6_final.odb))
$(foreach level,$(B0_LEVELS),$(eval A0_DEF_$(level) ?= $(call results,$(level))/6_final.def))
$(foreach level,$(B0_LEVELS),$(eval A0_SPEF_$(level) ?= $(call final,$(level))/$(level).spef))
$(foreach level,$(B0_LEVELS),$(eval A0_NETLIST_$(level) ?= $(call final,$(level))/$(level).v))

# SETTINGS
# Hold is repaired 5 ps past the B0 uncertainty, since flat timing reads hold inside a partition up
# to 6 ps worse than the partition alone. Slew is repaired to 70.5 ps (6% under 75 ps), because the
# sign-off extraction reads the slowest nets up to 2 ps slower than the flow's.
B0_HOLD_MARGIN ?= 5
B0_SLEW_MARGIN ?= 6
B0_MAX_MOVE ?= 2
B0_MAX_CHANGED_PCT ?= 3
B0_ROUNDS ?= 3

# The top repeats A0's hold pass on its input paths. Those from the core_clk inputs keep A0's wider
# margin, now over B0's uncertainty, because flat timing takes their clock earlier than the top
# alone. Those from the fabric_clk inputs get the common margin only, because flat timing takes their
# clock later, and the ECO works from extracted parasitics where A0's margin allowed for estimates.
B0_HOLD_TCL_mru := $(ROOT)/flow/mru/port_hold.tcl
B0_HOLD_VARIABLES_mru := FABRIC_INPUT_HOLD_MARGIN=$(B0_HOLD_MARGIN)

# The top reads the B0 partitions through a folder of links laid out as build/ is.
B0_VIEWS := $(call b0,mru)/partitions
b0_flow = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call b0,$(1)) FLOW_VARIANT=b0 \
  $(if $(filter mru,$(1)),PARTITION_DIR=$(B0_VIEWS))

include tools/eco.mk

.PHONY: eco $(foreach level,$(B0_LEVELS),eco-$(level)) equivalence-b0
eco: $(foreach level,$(B0_LEVELS),eco-$(level))

# ECO
# The script writes the flow's 6_1_fill database, and the flow's own final stage extracts the
# parasitics and merges the GDS. The record of changed instances is written last, and a level
# that breaks its bounds keeps no B0 DEF.
# $(1) level, $(2) further inputs
define b0_rule
$(call b0_final,$(1))/$(1).def: $(A0_DATABASE_$(1)) $(A0_DEF_$(1)) $(A0_SPEF_$(1)) constraints/b0/$(1).sdc \
  eco/eco.tcl $(2)
	rm -rf $(addprefix $(call b0,$(1))/,a0 results logs reports final)
	mkdir -p $(call b0,$(1))/a0 $(call b0_results,$(1))
	cp $(A0_DATABASE_$(1)) $(call b0,$(1))/a0/$(1).odb
	cp $(A0_DEF_$(1)) $(call b0,$(1))/a0/$(1).def
	cp $(A0_SPEF_$(1)) $(call b0,$(1))/a0/$(1).spef
	$(if $(filter mru,$(1)),mkdir -p $(B0_VIEWS) $(foreach level,$(PARTITIONS),&& ln -sfn $(call b0,$(level)) $(B0_VIEWS)/$(level)))
	$(call b0_flow,$(1)) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  A0_DATABASE=$(call b0,$(1))/a0/$(1).odb A0_SPEF=$(call b0,$(1))/a0/$(1).spef \
	  B0_SDC=$(abspath constraints/b0/$(1).sdc) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	  B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_MAX_MOVE=$(B0_MAX_MOVE) B0_ROUNDS=$(B0_ROUNDS) \
	  B0_HOLD_TCL=$(B0_HOLD_TCL_$(1)) $(B0_HOLD_VARIABLES_$(1)) $(B0_VARIABLES) \
	  > $(call b0,$(1))/eco.log 2>&1 || { tail -20 $(call b0,$(1))/eco.log; exit 1; }
	$(call b0_flow,$(1)) do-6_report do-gds \
	  > $(call b0,$(1))/final.log 2>&1 || { tail -20 $(call b0,$(1))/final.log; exit 1; }
	grep FLW-095 $(call b0,$(1))/eco.log
	mkdir -p $$(@D)
	$(foreach kind,odb v spef gds def,cp $(call b0_results,$(1))/6_final.$(kind) $$(@D)/$(1).$(kind);)
	$$(call b0_record,$(1),$$@,runs/b0/$(1).csv) || { rm $$@; exit 1; }
endef

$(foreach level,$(PARTITIONS),$(eval $(call b0_rule,$(level))))
$(eval $(call b0_rule,mru,$(foreach level,$(PARTITIONS),$(call b0_final,$(level))/$(level).lef \
  $(foreach corner,slow fast,$(call b0_final,$(level))/$(level)_$(corner).lib))))

# VIEWS OF THE B0 PARTITIONS
# The same scripts as A0's views, from the B0 flow SDC.
$(foreach level,$(PARTITIONS),$(eval $(call b0_final,$(level))/$(level).lef: $(call b0_final,$(level))/$(level).def ; \
  ODB_FILE=$(call b0_final,$(level))/$(level).odb LEF_FILE=$$@ $(LAYOUT) scripts/write_lef.tcl))

# $(1) level, $(2) corner, $(3) its libraries
define b0_view_rule
$(call b0_final,$(1))/$(1)_$(2).lib: $(call b0_final,$(1))/$(1).def
	LEVEL=$(1) LIB_FILES="$(3)" ODB_FILE=$(call b0_final,$(1))/$(1).odb SPEF_FILE=$(call b0_final,$(1))/$(1).spef \
	  SDC_FILE=$(abspath constraints/b0/$(1).sdc) LIB_FILE=$$@ $(LAYOUT) scripts/write_timing_view.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call b0_view_rule,$(level),slow,$(SLOW_LIBS))))
$(foreach level,$(PARTITIONS),$(eval $(call b0_view_rule,$(level),typical,$(TYPICAL_LIBS))))
$(foreach level,$(PARTITIONS),$(eval $(call b0_view_rule,$(level),fast,$(FAST_LIBS))))

$(foreach level,$(PARTITIONS),$(eval eco-$(level): $(call b0_final,$(level))/$(level).lef \
  $(foreach corner,slow typical fast,$(call b0_final,$(level))/$(level)_$(corner).lib)))
eco-mru: $(call b0_final,mru)/mru.def

# EQUIVALENCE
# Each level's B0 netlist against its A0 netlist, by the rule in tools/eco.mk.
equivalence-b0: $(foreach level,$(B0_LEVELS),$(call b0,$(level))/equivalence/pass)

include checks/b0.mk
