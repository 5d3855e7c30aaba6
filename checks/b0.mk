.PHONY: check-b0-record check-b0-record-bad report-b0 $(foreach level,$(B0_LEVELS),report-b0-$(level))

# B0 RECORD
# Every instance that the ECO added, resized, swapped or moved, from the A0 and B0 DEFs of each
# level. It fails when more than B0_MAX_CHANGED_PCT of the A0 instances changed or a cell moved
# more than B0_MAX_MOVE um.
# $(1) level, $(2) B0 DEF, $(3) record
b0_record = $(CHECK_PYTHON) scripts/b0_record.py --level $(1) --a0 $(A0_DEF_$(1)) --b0 $(2) --output $(3) \
  --max-changed-pct $(B0_MAX_CHANGED_PCT) --max-move-um $(B0_MAX_MOVE)

check-b0-record:
	mkdir -p $(CHECKS)/b0
	failed=0; $(foreach level,$(B0_LEVELS),$(call b0_record,$(level),$(call b0_final,$(level))/$(level).def,\
	  $(CHECKS)/b0/$(level).csv) || failed=1;) exit $$failed

# A slice DEF with one cell moved 3 um and every fifth RVT cell swapped to LVT
check-b0-record-bad:
	mkdir -p $(CHECKS)/b0/bad
	$(CHECK_PYTHON) checks/bad_inputs.py record $(call b0_final,mru_slice)/mru_slice.def $(CHECKS)/b0/bad/mru_slice.def
	$(call b0_record,mru_slice,$(CHECKS)/b0/bad/mru_slice.def,$(CHECKS)/b0/bad/mru_slice.csv)

# B0 TIMING AND CELLS
# Setup, hold, slew and cells of each B0 level in both modes at the slow and the fast corner, with
# the B0 SDCs. The late-change report gives the slowest data nets and the ends that miss hold. It
# reports and judges nothing, but fails when a run cannot finish.
b0_libs_slow = $(SLOW_LIBS) $(if $(filter mru,$(1)),$(addsuffix _slow.lib,$(B0_PARTITION_FINAL)))
b0_libs_fast = $(FAST_LIBS) $(if $(filter mru,$(1)),$(addsuffix _fast.lib,$(B0_PARTITION_FINAL)))
B0_PARTITION_FINAL = $(foreach level,$(PARTITIONS),$(call b0_final,$(level))/$(level))

# $(1) level, $(2) mode, $(3) corner
define b0_report_commands
	LIB_FILES="$(call b0_libs_$(3),$(1))" CORNER=$(2)_$(3) ODB_FILE=$(call b0_results,$(1))/6_final.odb \
	  SPEF_FILE=$(call b0_final,$(1))/$(1).spef SDC_FILE=$(abspath constraints/b0/$(1)_$(2).sdc) \
	  REPORT_FILE=$(call b0,$(1))/report/timing_$(2)_$(3).rpt $(LAYOUT) scripts/report_routed.tcl \
	  > $(call b0,$(1))/report/timing_$(2)_$(3).log 2>&1 && tail -1 $(call b0,$(1))/report/timing_$(2)_$(3).log
	LEVEL=$(1) MODE=$(2) CORNER=$(3) SLEW_PS=0 HOLD_PS=0 LIB_FILES="$(call b0_libs_$(3),$(1))" \
	  ODB_FILE=$(call b0_results,$(1))/6_final.odb SPEF_FILE=$(call b0_final,$(1))/$(1).spef \
	  SDC_FILE=$(abspath constraints/b0/$(1)_$(2).sdc) FLOW_HOME=$(FLOW_HOME) \
	  REPORT_FILE=$(call b0,$(1))/report/late_$(2)_$(3).rpt $(LAYOUT) checks/late_change.tcl \
	  > $(call b0,$(1))/report/late_$(2)_$(3).log 2>&1 && grep -E '^(PASS|FAIL) ' $(call b0,$(1))/report/late_$(2)_$(3).log

endef

report-b0: $(foreach level,$(B0_LEVELS),report-b0-$(level))
$(foreach level,$(B0_LEVELS),report-b0-$(level)): report-b0-%:
	rm -rf $(call b0,$*)/report && mkdir -p $(call b0,$*)/report
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call b0_report_commands,$*,$(mode),$(corner))))
	$(call cells_command,$*,$(call b0_final,$*)/$*.def,$(if $(filter mru,$*),$(addsuffix .lef,$(B0_PARTITION_FINAL))))
