FLAT := $(BUILD)/flat$(CHECK_GRADE)
FLAT_STAGE ?= place
FLAT_RUN ?= $(FLAT)/$(FLAT_STAGE)
FLAT_TOP := mru
FLAT_LEVELS := mru mru_slice mru_writeback
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= $(ROOT)/constraints
FLAT_TIMEOUT ?= 900
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)

.PHONY: flat-timing flat-timing-bad-spef flat-timing-bad-period flat-timing-b0

# LEVEL FILES BY STAGE
# place: each level's placed netlist, with parasitics estimated from its placement into FLAT_RUN.
# final: the routed netlists and extracted parasitics. FLAT_NETLIST_<level>, FLAT_SPEF_<level> and
# FLAT_DATABASE_<level> replace a level's file.
flat_results = $(BUILD)/$(1)$(CHECK_GRADE)/place/results/asap7/$(1)$(CHECK_GRADE)/base
flat_netlist_place = $(call flat_results,$(1))/3_place.v
flat_database_place = $(call flat_results,$(1))/3_place.odb
flat_spef_place = $(FLAT_RUN)/$(1).spef
flat_netlist_final = $(BUILD)/$(1)$(CHECK_GRADE)/final/$(1)$(CHECK_GRADE).v
flat_database_final = $(call flat_results,$(1))/6_final.odb
flat_spef_final = $(BUILD)/$(1)$(CHECK_GRADE)/final/$(1)$(CHECK_GRADE).spef

flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(call flat_netlist_$(FLAT_STAGE),$(1)))
flat_database = $(or $(FLAT_DATABASE_$(1)),$(call flat_database_$(FLAT_STAGE),$(1)))
flat_spef = $(or $(FLAT_SPEF_$(1)),$(call flat_spef_$(FLAT_STAGE),$(1)))

# A run passes with a PASS line and a clean exit. A time-out, a crash or a missing verdict fails.
# $(1) log, $(2) name
flat_verdict = status=$$?; \
  if [ $$status -eq 124 ]; then echo "FAIL flat timing $(2): no result within $(FLAT_TIMEOUT) s, see $(1)"; false; \
  elif [ $$status -eq 0 ] && grep -q '^PASS ' $(1); then true; \
  else grep '^FAIL ' $(1) || echo "FAIL flat timing $(2): the run stopped, see $(1)"; false; fi

# PINS AND PLACEMENT PARASITICS OF EACH LEVEL
# $(1) level
flat_level = LEVEL=$(1) ODB_FILE=$(call flat_database,$(1)) PINS_FILE=$(FLAT_RUN)/$(1).pins \
  $(if $(filter place,$(FLAT_STAGE)),SPEF_FILE=$(FLAT_RUN)/$(1).spef LIB_FILES="$(SLOW_LIBS)" \
  SDC_FILE=$(ROOT)/constraints/$(1)$(CHECK_GRADE).sdc) FLOW_HOME=$(FLOW_HOME) \
  timeout $(FLAT_TIMEOUT) $(LAYOUT) checks/flat_level.tcl > $(FLAT_RUN)/$(1).log 2>&1; \
  $(call flat_verdict,$(FLAT_RUN)/$(1).log,$(1))

# TIMING, ONE MODE AND CORNER A SESSION
# $(1) mode, $(2) corner
flat_session = run=$(FLAT_RUN)/$(1)_$(2); TOP=$(FLAT_TOP) STAGE=$(FLAT_STAGE) MODE=$(1) CORNER=$(2) \
  LIB_FILES="$(FLAT_LIBS_$(2))" NETLIST_FILES="$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))" \
  $(foreach level,$(FLAT_LEVELS),SPEF_$(level)=$(call flat_spef,$(level)) PINS_$(level)=$(FLAT_RUN)/$(level).pins) \
  SDC_FILE=$(FLAT_SDC_DIR)/$(FLAT_TOP)$(CHECK_GRADE)_$(1).sdc REPORT_FILE=$$run.rpt \
  timeout $(FLAT_TIMEOUT) $(LAYOUT) checks/flat_timing.tcl > $$run.log 2>&1; \
  $(call flat_verdict,$$run.log,$(FLAT_STAGE) $(1) $(2)) > $$run.verdict; result=$$?; \
  { [ ! -f $$run.rpt ] || sed '/^$$/q' $$run.rpt; cat $$run.verdict; } | tee -a $(FLAT_RUN)/summary.txt; \
  [ $$result -eq 0 ]

define flat_commands
	@case "$(FLAT_STAGE)" in place|final) ;; *) echo "FAIL flat timing: FLAT_STAGE is place or final"; exit 1;; esac
	rm -rf $(FLAT_RUN) && mkdir -p $(FLAT_RUN)
	@$(foreach level,$(FLAT_LEVELS),( $(call flat_level,$(level)) ) &&) true
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),( $(call flat_session,$(mode),$(corner)) ) || failed=1;)) \
	  if [ $$failed -eq 0 ]; then echo "PASS flat timing $(FLAT_STAGE): every mode and corner, in $(FLAT_RUN)/summary.txt"; \
	  else echo "FAIL flat timing $(FLAT_STAGE): see $(FLAT_RUN)/summary.txt"; fi; exit $$failed
endef

flat-timing:
	$(flat_commands)

# BAD INPUTS
# Each must fail. The first takes every tenth net out of the slice's placement parasitics, so that
# unannotated nets appear, and the second times the functional mode with core_clk at 700 ps.
flat-timing-bad-spef: FLAT_RUN = $(FLAT)/bad-spef
flat-timing-bad-spef: FLAT_MODES = func
flat-timing-bad-spef: FLAT_CORNERS = slow
flat-timing-bad-spef: FLAT_SPEF_mru_slice = $(FLAT)/bad-input/mru_slice.spef
flat-timing-bad-spef:
	@[ -f $(FLAT)/place/mru_slice.spef ] || { echo "FAIL flat timing: no $(FLAT)/place/mru_slice.spef, run flat-timing first"; exit 1; }
	mkdir -p $(FLAT)/bad-input
	awk '/^\*D_NET /{ count++; skip = count % 10 == 0 } !skip { print } /^\*END/{ skip = 0 }' \
	  $(FLAT)/place/mru_slice.spef > $(FLAT_SPEF_mru_slice)
	$(flat_commands)

flat-timing-bad-period: FLAT_RUN = $(FLAT)/bad-period
flat-timing-bad-period: FLAT_MODES = func
flat-timing-bad-period: FLAT_CORNERS = slow
flat-timing-bad-period: FLAT_SDC_DIR = $(FLAT)/bad-input/constraints
flat-timing-bad-period:
	mkdir -p $(FLAT_SDC_DIR)
	cp constraints/*.sdc $(FLAT_SDC_DIR)/
	sed -i 's/-period 909 /-period 700 /' $(FLAT_SDC_DIR)/$(FLAT_TOP)_func.sdc
	grep -q -- '-period 700 ' $(FLAT_SDC_DIR)/$(FLAT_TOP)_func.sdc
	$(flat_commands)

# B0
# Every level's B0 netlist, parasitics and database, timed with the B0 constraints.
flat-timing-b0: FLAT_STAGE = final
flat-timing-b0: FLAT_RUN = $(FLAT)/b0
flat-timing-b0: FLAT_SDC_DIR = $(ROOT)/constraints/b0
$(foreach level,$(FLAT_LEVELS),$(eval flat-timing-b0: FLAT_NETLIST_$(level) = $$(call b0_final,$(level))/$(level).v))
$(foreach level,$(FLAT_LEVELS),$(eval flat-timing-b0: FLAT_SPEF_$(level) = $$(call b0_final,$(level))/$(level).spef))
$(foreach level,$(FLAT_LEVELS),$(eval flat-timing-b0: FLAT_DATABASE_$(level) = $$(call b0_final,$(level))/$(level).odb))
flat-timing-b0:
	$(flat_commands)
