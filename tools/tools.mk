GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(1) SS, TT or FF. The RAM's slow and fast views are the typical one scaled (RAM_VIEW_SS, _FF).
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(RAM_VIEW_$(1))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# SYNTHESIS
# $(1) level
define synthesis_rule
$(BUILD)/$(1)/synth/$(call design,$(1)).v: $(RTL_FILES) $$(SDC_$(1)) $$(SDC_DEPS_$(1)) tools/synth.tcl
	mkdir -p $$(@D)
	cd $$(@D) && FLOW_HOME=$(FLOW_HOME) RTL_DEFINES="$(RTL_DEFINES_$(1))" $(GATESYN) --run-record run.json $(ROOT)/tools/synth.tcl \
	  $(call design,$(1)) $(abspath $(RTL_DIR)) $$(abspath $$(SDC_$(1))) $$(abspath $$(@D)) $(THREADS) \
	  > synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E "FLOW-040" $$(@D)/synth.log
	@if grep "Warning: \[SDC-" $$(@D)/synth.log; then rm $$@; exit 1; fi
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call synthesis_rule,$(level))))

# LAYOUT
# The flow's own Makefile drives the router, one stage a step; LAYOUT runs a script of ours on its
# databases, which only the router reads.
# The router's tree builder spends skew on slack unless -max_skew bounds it. 30 ps is the sign-off's
# limit on port registers against the mean arrival.
# Hold repair on routed estimates also pads ends that already meet hold, against crosstalk that no
# limit asks for; -hold_missed_only keeps the top's passes to the ends that miss.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  OR_SEED=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" CTS_BOUND_ARGS="-max_skew 30" \
  HOLD_REPAIR_ARGS="-hold_missed_only"
LAYOUT = $(LAYPNR) -no_init -threads $(THREADS) -exit

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are taken off both sides and scan_en is held.
# $(1) level, $(2) database, whose netlist is written beside it
define equivalence_rule
$(BUILD)/$(1)/equivalence/pass: $(2) $(BUILD)/$(1)/synth/$(1).v
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $$(@D)/in/ref.v $(RTL_DIR)/mru_pkg.sv $(RTL_DIR)/$(1).sv -y $(RTL_DIR) > $$(@D)/ref.log 2>&1
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r',\s*scan_out\b', '', text, count=1); \
	  text = re.sub(r'\boutput (\[\d+:0\] )?scan_out;', r'wire \1scan_out;', text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(2:.odb=.v) $$(@D)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $$(@D)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 600" > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -3 $$(@D)/eqcheck.log
	touch $$@
endef

space := $(subst ,, )
comma := ,
