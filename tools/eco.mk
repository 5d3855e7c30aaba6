# B0 REPAIR
# Setup repair, should the hold and slew repairs cost setup anywhere, moves no cell of its own accord.
B0_VARIABLES := SETUP_REPAIR_ARGS="-skip_cell_moves"

# B0 EQUIVALENCE
# Each level's B0 netlist against its A0 netlist, register by register from the first cycle, with
# the scan ports compared as well. The top takes the partitions as boxes, compared at their pins.
# $(1) level, $(2) libraries
define b0_equivalence_rule
$(call b0,$(1))/equivalence/pass: $(call b0_final,$(1))/$(1).def $(A0_NETLIST_$(1)) $(2)
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	cp $(A0_NETLIST_$(1)) $$(@D)/in/a0.v
	cp $(call b0_final,$(1))/$(1).v $$(@D)/in/b0.v
	printf '%s\n' \
	  "input_paths: ['in/a0.v', 'in/b0.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]" \
	  "registers: paired" \
	  "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -20 eqcheck.log; exit 1)
	tail -1 $$(@D)/eqcheck.log
	touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call b0_equivalence_rule,$(level),$(SLOW_LIBS))))
$(eval $(call b0_equivalence_rule,mru,$(SLOW_LIBS) $(foreach level,$(PARTITIONS),$(call b0_final,$(level))/$(level)_slow.lib)))
