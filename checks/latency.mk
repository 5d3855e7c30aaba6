# SAVE LATENCY
# The two-lane top with save lines alone. The sign-off testbench's first-beat figure is the longest over
# both modes, which resolve lines set, so it cannot show the save limit.
SAVE_LATENCY := $(BUILD)/checks_l2/save_latency
SAVE_LATENCY_LIMIT := 13
SAVE_LATENCY_RTL := $(abspath rtl/mru_pkg.sv $(filter-out rtl/mru_pkg.sv,$(wildcard rtl/*.sv)))
SAVE_LATENCY_MODELS := $(abspath model/fakeregfile_128x64.v) $(SAVE_LATENCY)/cells.v $(abspath checks/save_latency_tb.sv)

.PHONY: check-save-latency check-save-latency-bad

$(SAVE_LATENCY)/cells.v: checks/cell_models.py
	mkdir -p $(@D)
	$(CHECK_PYTHON) checks/cell_models.py $(CHECK_KIT)/verilog/stdcell $@

# $(1) run, $(2) limit in cycles
define save_latency_commands
	$(call check_files,save-latency $(1),$(SAVE_LATENCY_RTL) $(SAVE_LATENCY_MODELS))
	printf '%s\n' $(SAVE_LATENCY_RTL) $(SAVE_LATENCY_MODELS) > $(SAVE_LATENCY)/$(1).f
	$(call simulate_rtl_defined,save_latency_tb,$(SAVE_LATENCY)/$(1).f,$(SAVE_LATENCY),MRU_RESOLVE_LANES=2 SAVE_LATENCY_LIMIT=$(2)) \
	  > $(SAVE_LATENCY)/$(1).log 2>&1; $(call verdict,$(SAVE_LATENCY)/$(1).log,save-latency)
endef

check-save-latency: $(SAVE_LATENCY)/cells.v
	$(call save_latency_commands,rtl,$(SAVE_LATENCY_LIMIT))

# The same RTL against a limit of 5 cycles, one below its save figure, as a save path one cycle over
# its limit would be judged. A copy with one more register stage would not fail, because the figure
# sits well below 13 (such a copy measured 8 cycles).
check-save-latency-bad: $(SAVE_LATENCY)/cells.v
	$(call save_latency_commands,bad,5)
