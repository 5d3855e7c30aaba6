# METAL-ONLY ECO REHEARSAL
# The drill is a patch in eco/drill of a copy of the RTL and the model. Each partition of the 1.2 GHz
# grade takes it on its signed-off routed database by rewiring spare cells, in build/LEVEL/meco, and
# the top is signed off again, unchanged, with the changed partitions' views.
MECO_PARTITIONS := mru_slice_1200 mru_writeback_1200
MECO_LEVELS := $(MECO_PARTITIONS) mru_1200
MECO_SRC := $(BUILD)/meco/src
MECO_STAMP := $(MECO_SRC)/patched
MECO_SYNTH := $(BUILD)/meco/synth
MECO_DRILL_mru_slice_1200 := mru_slice_drill
MECO_DRILL_mru_writeback_1200 := mru_writeback_drill
meco = $(BUILD)/$(1)/meco
meco_results = $(BUILD)/$(1)/meco/results/asap7/$(1)/meco
meco_final = $(BUILD)/$(1)/meco/final
# A spare's output net with loads farther than this (um) takes a spare buffer, since a spare's
# drive is fixed: in the first run a NOR2x1 driving four OR2 gates 40 um apart read 154 ps of slew.
# A buffer on a shorter net costs more delay than the wire.
MECO_BUFFER_DISTANCE ?= 20
# The top reads the changed partitions through a folder of links laid out as build/ is.
MECO_VIEWS := $(call meco,mru_1200)/partitions

include tools/meco.mk

.PHONY: meco meco-build $(foreach level,$(MECO_LEVELS),meco-$(level))

# PATCHED COPY
$(MECO_STAMP): $(RTL_FILES) model/mru_model.sv eco/drill/drill.patch
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl model $(MECO_SRC)/
	patch -s -d $(MECO_SRC) -p1 < eco/drill/drill.patch
	touch $@

# PATCH
# The cut names the nets of the signed-off netlist that the drill's ports stand for.
# $(1) level
define meco_patch_rule
$(call meco,$(1))/patch/wrapper.sv: eco/drill/$(1).cut scripts/meco_patch.py
	mkdir -p $$(@D)
	python3 scripts/meco_patch.py wrapper $$< $$@

$(call meco,$(1))/patch/patch.tcl: $(call meco,$(1))/patch/patch.v eco/drill/$(1).cut scripts/meco_patch.py
	python3 scripts/meco_patch.py tcl eco/drill/$(1).cut $$< $$@
endef
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_patch_rule,$(level))))

# ECO
# The script writes the flow's 6_1_fill database, and the flow's own final stage extracts the
# parasitics and merges the GDS.
# $(1) level
define meco_rule
$(call meco_final,$(1))/$(1).def: $(call results,$(1))/6_final.odb $(call final,$(1))/$(1).spef \
    $(call meco,$(1))/patch/patch.tcl $(MECO_SYNTH)/$(1)/$(call design,$(1)).v eco/meco.tcl
	rm -rf $(addprefix $(call meco,$(1))/,start results logs reports objects final)
	mkdir -p $(call meco,$(1))/start $(call meco_results,$(1))
	cp $(call results,$(1))/6_final.odb $(call meco,$(1))/start/$(1).odb
	cp $(call final,$(1))/$(1).spef $(call meco,$(1))/start/$(1).spef
	$(call meco_flow,$(1)) run RUN_SCRIPT=$(ROOT)/eco/meco.tcl RUN_LOG_NAME_STEM=5_meco \
	  MECO_DATABASE=$(call meco,$(1))/start/$(1).odb MECO_SPEF=$(call meco,$(1))/start/$(1).spef \
	  MECO_SDC=$(abspath $(SDC_$(1))) PATCH_TCL=$(call meco,$(1))/patch/patch.tcl \
	  MECO_BUFFER_DISTANCE=$(MECO_BUFFER_DISTANCE) \
	  > $(call meco,$(1))/meco.log 2>&1 || { tail -20 $(call meco,$(1))/meco.log; exit 1; }
	$(call meco_flow,$(1)) do-6_report do-gds \
	  > $(call meco,$(1))/final.log 2>&1 || { tail -20 $(call meco,$(1))/final.log; exit 1; }
	grep -E "FLW-097[36]" $(call meco,$(1))/meco.log
	mkdir -p $$(@D)
	$(foreach kind,odb v spef gds def,cp $(call meco_results,$(1))/6_final.$(kind) $$(@D)/$(1).$(kind);)
endef
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_rule,$(level))))

# VIEWS OF THE CHANGED PARTITIONS
# The same scripts as the grade's views, from the grade's flow SDC.
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_final,$(level))/$(level).lef: $(call meco_final,$(level))/$(level).def ; \
  ODB_FILE=$(call meco_final,$(level))/$(level).odb LEF_FILE=$$@ $(LAYOUT) scripts/write_lef.tcl))

# $(1) level, $(2) corner, $(3) its libraries
define meco_view_rule
$(call meco_final,$(1))/$(1)_$(2).lib: $(call meco_final,$(1))/$(1).def
	LEVEL=$(1) LIB_FILES="$(3)" ODB_FILE=$(call meco_final,$(1))/$(1).odb SPEF_FILE=$(call meco_final,$(1))/$(1).spef \
	  SDC_FILE=$(abspath $(SDC_$(1))) LIB_FILE=$$@ $(LAYOUT) scripts/write_timing_view.tcl
endef
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_view_rule,$(level),slow,$(SLOW_LIBS))))
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_view_rule,$(level),typical,$(TYPICAL_LIBS))))
$(foreach level,$(MECO_PARTITIONS),$(eval $(call meco_view_rule,$(level),fast,$(FAST_LIBS))))
$(foreach level,$(MECO_PARTITIONS),$(eval meco-$(level): $(call meco_final,$(level))/$(level).lef \
  $(foreach corner,slow typical fast,$(call meco_final,$(level))/$(level)_$(corner).lib)))

# TOP
# Its database stays the grade's. Only its GDS is merged again, with the changed partitions.
$(call meco_final,mru_1200)/mru_1200.gds: $(call final,mru_1200)/mru_1200.def \
    $(foreach level,$(MECO_PARTITIONS),$(call meco_final,$(level))/$(level).gds)
	rm -rf $(addprefix $(call meco,mru_1200)/,results logs reports objects final partitions)
	mkdir -p $(call meco_results,mru_1200) $(call meco,mru_1200)/logs/asap7/mru_1200/meco $(MECO_VIEWS)
	$(foreach level,$(MECO_PARTITIONS),ln -sfn $(call meco,$(level)) $(MECO_VIEWS)/$(level);)
	$(foreach kind,odb v spef def,cp $(call results,mru_1200)/6_final.$(kind) $(call meco_results,mru_1200)/;)
	$(call meco_flow,mru_1200) do-gds > $(call meco,mru_1200)/final.log 2>&1 \
	  || { tail -20 $(call meco,mru_1200)/final.log; exit 1; }
	mkdir -p $(@D)
	$(foreach kind,odb v spef def gds,cp $(call meco_results,mru_1200)/6_final.$(kind) $(@D)/mru_1200.$(kind);)
meco-mru_1200: $(call meco_final,mru_1200)/mru_1200.gds

# THE TOP UNCHANGED
# The rehearsal leaves the top's layout as the grade's, so its configuration carries no [frozen] table.
# Its sameness is this comparison: the rehearsal's top DEF and netlist equal the grade's byte for byte.
# $(1) DEF and netlist without suffix, to compare with the grade's
meco_top_compare = for kind in def v; do cmp -s $(call final,mru_1200)/mru_1200.$$kind $(1).$$kind \
  || { echo "FAIL meco top: $(1).$$kind differs from the grade's"; exit 1; }; done; \
  echo "PASS meco top: the rehearsal's top DEF and netlist are the grade's, byte for byte"

.PHONY: check-meco-top check-meco-top-bad
check-meco-top: $(call meco_final,mru_1200)/mru_1200.gds
	@$(call meco_top_compare,$(call meco_final,mru_1200)/mru_1200)

# A copy with one component moved by one site
check-meco-top-bad: $(call meco_final,mru_1200)/mru_1200.gds
	mkdir -p $(BUILD)/meco/bad
	cp $(call meco_final,mru_1200)/mru_1200.v $(BUILD)/meco/bad/mru_1200.v
	sed '0,/+ PLACED ( \([0-9]*\)/s//+ PLACED ( 1\1/' $(call meco_final,mru_1200)/mru_1200.def > $(BUILD)/meco/bad/mru_1200.def
	@$(call meco_top_compare,$(BUILD)/meco/bad/mru_1200)

# SIGN-OFF OF THE REHEARSAL
# The partitions first, since the top's run needs theirs.
meco-build:
	$(MAKE) --no-print-directory $(foreach level,$(MECO_PARTITIONS),$(call final,$(level))/$(level).def)
	$(MAKE) --no-print-directory gds-mru_1200
	$(MAKE) --no-print-directory $(foreach level,$(MECO_LEVELS),meco-$(level))

meco:
	$(MAKE) --no-print-directory meco-build
	failed=""; \
	for level in $(MECO_LEVELS); do \
	  signoff run signoff/$${level}_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory check-meco-top || failed="$$failed top-unchanged"; \
	if [ -n "$$failed" ]; then echo "FAIL meco:$$failed"; exit 1; fi; \
	echo "DONE meco: no configuration failed; each run's last line gives its verdict"
