# METAL-ONLY ECO: SYNTHESIS
# The patched copy of the RTL is synthesized whole for each partition, as the reference of its
# equivalence at sign-off, and the patch alone is synthesized from the spare cells' functions.
# $(1) level
define meco_synthesis_rule
$(MECO_SYNTH)/$(1)/$(call design,$(1)).v: $(MECO_STAMP) $$(SDC_$(1)) $$(SDC_DEPS_$(1)) tools/synth.tcl
	mkdir -p $$(@D)
	cd $$(@D) && FLOW_HOME=$(FLOW_HOME) $(GATESYN) --run-record run.json $(ROOT)/tools/synth.tcl \
	  $(call design,$(1)) $(MECO_SRC)/rtl $$(abspath $$(SDC_$(1))) $$(abspath $$(@D)) $(THREADS) \
	  > synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E "FLOW-040" $$(@D)/synth.log

$(call meco,$(1))/patch/patch.v: $(call meco,$(1))/patch/wrapper.sv $(MECO_STAMP) tools/patch_synth.tcl
	cd $$(@D) && FLOW_HOME=$(FLOW_HOME) $(GATESYN) $(ROOT)/tools/patch_synth.tcl $(MECO_SRC)/rtl \
	  $(MECO_DRILL_$(1)) wrapper.sv patch.v > patch.log 2>&1 || (tail -20 $$(@D)/patch.log; exit 1)
	@grep -E "FLOW-040" $$(@D)/patch.log
endef
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_synthesis_rule,$(level))))

# The ECO runs in the flow's own setting, as a variant of the level's work folder.
meco_flow = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call meco,$(1)) FLOW_VARIANT=meco \
  RAM_VIEW_SS=$(RAM_VIEW_SS) RAM_VIEW_FF=$(RAM_VIEW_FF) $(if $(filter mru_1200,$(1)),PARTITION_DIR=$(MECO_VIEWS))
