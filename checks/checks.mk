# CHECK_GRADE=_1200 runs every check on the 1.2 GHz grade's levels, into a folder of its own.
CHECK_GRADE ?=
CHECKS := $(BUILD)/checks$(CHECK_GRADE)
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LEVELS := mru_slice mru_writeback mru
CHECK_WORK ?= place
CHECK_STAGE ?= 3_place
check_results = $(BUILD)/$(1)$(CHECK_GRADE)/$(CHECK_WORK)/results/asap7/$(1)$(CHECK_GRADE)/base
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_KIT)/lef/fakeregfile_128x64.lef
# The scripts leave no byte code in the work tree.
CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
CHECK_PARTITION_LEFS ?= $(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/place/$(level).lef)

.PHONY: checks check-reset-rtl check-reset-synth check-reset-bad check-scan check-scan-bad-si \
  check-scan-bad-se check-scan-bad-off check-cells check-cells-bad report-late \
  $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-cells-$(level) report-late-$(level))

checks: check-reset-rtl check-reset-synth check-scan check-cells report-late

# A file that a check needs and does not find fails it.
# $(1) check, $(2) files
check_files = for file in $(2); do [ -f $$file ] || { echo "FAIL $(1): no $$file"; exit 1; }; done

# A bench passes with a PASS line and a clean exit, and anything else fails.
# $(1) log, $(2) check
verdict = status=$$?; if [ $$status -eq 0 ] && grep -q '^PASS' $(1); then sed -n 's/^PASS [a-z]*:/PASS $(2):/p' $(1); \
  else tail -15 $(1) | sed 's/^FAIL [a-z]*:/FAIL $(2):/'; grep -q '^FAIL' $(1) || echo "FAIL $(2): the simulation ended without a verdict, see $(1)"; \
  exit 1; fi

# CELL MODELS
$(CHECKS)/cells.v: checks/cell_models.py
	mkdir -p $(@D)
	$(CHECK_PYTHON) checks/cell_models.py $(CHECK_KIT)/verilog/stdcell $@

# RESET
# On the RTL, and on every level's synthesized netlist.
RESET_RTL = $(abspath $(1)/mru_pkg.sv $(addprefix $(1)/,$(filter-out mru_pkg.sv,$(notdir $(wildcard rtl/*.sv)))))
RESET_NETLISTS ?= $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)$(CHECK_GRADE)/synth/$(level).v)
RESET_MODELS = $(abspath model/fakeregfile_128x64.v) $(CHECKS)/cells.v $(abspath checks/reset_tb.sv)

# $(1) name, $(2) design files, $(3) simulation
define reset_commands
	mkdir -p $(CHECKS)/reset
	$(call check_files,reset $(1),$(2))
	printf '%s\n' $(2) $(RESET_MODELS) > $(CHECKS)/reset/$(1).f
	$(call $(3),reset_tb,$(CHECKS)/reset/$(1).f,$(CHECKS)/reset) > $(CHECKS)/reset/$(1).log 2>&1; \
	  $(call verdict,$(CHECKS)/reset/$(1).log,reset $(1))
endef

check-reset-rtl: $(CHECKS)/cells.v
	$(call reset_commands,rtl,$(call RESET_RTL,rtl),simulate_rtl)

check-reset-synth: $(CHECKS)/cells.v
	$(call reset_commands,synth,$(abspath rtl/mru_pkg.sv) $(RESET_NETLISTS),simulate_netlist)

check-reset-bad: $(CHECKS)/cells.v
	$(CHECK_PYTHON) checks/bad_inputs.py reset rtl $(CHECKS)/reset/bad_rtl
	$(call reset_commands,bad,$(call RESET_RTL,$(CHECKS)/reset/bad_rtl),simulate_rtl)

# SCAN
# Chains are traced from the stitched netlist, and every chain is shifted through from scan_in[i]
# to scan_out[i]. The top's chains run through the partitions' netlists.
scan_netlists_mru_slice = $(call check_results,mru_slice)/$(CHECK_STAGE).v
scan_netlists_mru_writeback = $(call check_results,mru_writeback)/$(CHECK_STAGE).v
# The derivative's top takes the B0 writeback's netlist (CHECK_WRITEBACK_NETLIST).
CHECK_WRITEBACK_NETLIST ?= $(call check_results,mru_writeback)/$(CHECK_STAGE).v
scan_netlists_mru = $(foreach level,mru mru_slice,$(call check_results,$(level))/$(CHECK_STAGE).v) $(CHECK_WRITEBACK_NETLIST)

# $(1) name, $(2) top, $(3) netlists
define scan_commands
	rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	$(call check_files,scan $(1),$(3))
	$(CHECK_PYTHON) checks/scan_chains.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --clock core_clk --clock fabric_clk \
	  --bench $(CHECKS)/scan/$(1)/scan_design.svh --list $(CHECKS)/scan/$(1)/chains.json
	printf '%s\n' $(3) $(abspath model/fakeregfile_128x64.v) $(CHECKS)/cells.v $(abspath checks/scan_tb.sv) \
	  > $(CHECKS)/scan/$(1)/files.f
	$(call simulate_netlist,scan_tb,$(CHECKS)/scan/$(1)/files.f,$(CHECKS)/scan/$(1)) \
	  > $(CHECKS)/scan/$(1)/scan.log 2>&1; $(call verdict,$(CHECKS)/scan/$(1)/scan.log,scan $(1))
endef

check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))
$(foreach level,$(CHECK_LEVELS),check-scan-$(level)): check-scan-%: $(CHECKS)/cells.v
	$(call scan_commands,$*,$*,$(scan_netlists_$*))

# A slice netlist with one flop's scan input cut, one with a flop's scan enable tied low, and one with
# a plain flop on no chain
check-scan-bad-si check-scan-bad-se check-scan-bad-off: check-scan-bad-%: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/scan/bad
	$(CHECK_PYTHON) checks/bad_inputs.py scan --pin $* $(scan_netlists_mru_slice) $(CHECKS)/scan/bad/mru_slice_$*.v
	$(call scan_commands,bad_$*,mru_slice,$(CHECKS)/scan/bad/mru_slice_$*.v)

# SLVT AND HOLD BUFFERS
# The routed DEF is kept in final/, the placed one beside the flow's work folder
check_def = $(if $(filter 6_final,$(CHECK_STAGE)),$(BUILD)/$(1)$(CHECK_GRADE)/final/$(1)$(CHECK_GRADE).def,\
  $(BUILD)/$(1)$(CHECK_GRADE)/$(CHECK_WORK)/$(1)$(CHECK_GRADE).def)

# $(1) level, $(2) DEF, $(3) LEF views of the partitions
cells_command = $(CHECK_PYTHON) checks/cell_mix.py --level $(1) --def $(2) $(foreach lef,$(CHECK_LEFS) $(3),--lef $(lef))

check-cells: $(foreach level,$(CHECK_LEVELS),check-cells-$(level))
check-cells-mru_slice check-cells-mru_writeback: check-cells-%:
	$(call cells_command,$*,$(call check_def,$*))
check-cells-mru:
	$(call cells_command,mru,$(call check_def,mru),$(CHECK_PARTITION_LEFS))

# SPARE CELLS
# The grade's spare modules: their share of cell area and how far the rows lie from them, over the
# core of a partition and over the top's strips, with a map of every spare cell.
SPARE_LEVELS := mru_slice mru_writeback mru
SPARE_REGIONS_mru := $(shell sed -n 's/^export SPARE_REGIONS = //p' flow/mru$(or $(CHECK_GRADE),_1200)/config.mk)
# $(1) level, $(2) DEF, $(3) LEF views of the partitions, $(4) map
spares_command = $(CHECK_PYTHON) checks/spares.py --level $(1)$(CHECK_GRADE) --def $(2) $(foreach lef,$(CHECK_LEFS) $(3),--lef $(lef)) \
  $(if $(SPARE_REGIONS_$(1)),--regions "$(SPARE_REGIONS_$(1))") --map $(4)

.PHONY: check-spares check-spares-bad $(foreach level,$(SPARE_LEVELS),check-spares-$(level))
check-spares: $(foreach level,$(filter $(CHECK_LEVELS),$(SPARE_LEVELS)),check-spares-$(level))
check-spares-mru_slice check-spares-mru_writeback: check-spares-%:
	mkdir -p $(CHECKS)/spares
	$(call spares_command,$*,$(call check_def,$*),,$(CHECKS)/spares/$*.csv)
check-spares-mru:
	mkdir -p $(CHECKS)/spares
	$(call spares_command,mru,$(call check_def,mru),$(CHECK_PARTITION_LEFS),$(CHECKS)/spares/mru.csv)

# The slice with every other spare module taken out
check-spares-bad:
	mkdir -p $(CHECKS)/spares
	$(CHECK_PYTHON) checks/bad_inputs.py spares $(call check_def,mru_slice) $(CHECKS)/spares/mru_slice_bad.def
	$(call spares_command,mru_slice,$(CHECKS)/spares/mru_slice_bad.def,,$(CHECKS)/spares/mru_slice_bad.csv)

check-cells-bad:
	mkdir -p $(CHECKS)/cells
	$(CHECK_PYTHON) checks/bad_inputs.py cells $(call check_def,mru_slice) $(CHECKS)/cells/mru_slice_bad.def
	$(call cells_command,mru_slice,$(CHECKS)/cells/mru_slice_bad.def)

# LATE CHANGE REPORT
# Slew on data nets and hold endpoints, in each mode at the slow and the fast corner. It reports
# and judges nothing, but fails when a run cannot finish.
CHECK_FAST_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) \
  $(RAM_VIEW_FF)
CHECK_LIBS_ss = $(SLOW_LIBS)
CHECK_LIBS_ff = $(CHECK_FAST_LIBS)

# Timing views of the placed partitions, for the top
CHECK_VIEWS_ss ?= $(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/place/$(level).lib)
CHECK_VIEWS_ff ?= $(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level)_fast.lib)

# $(1) level, $(2) mode, $(3) corner
late_run = ( run=$(CHECKS)/late/$(1)_$(2)_$(3); LEVEL=$(1) MODE=$(2) CORNER=$(3) \
  ODB_FILE=$(call check_results,$(1))/$(CHECK_STAGE).odb SDC_FILE=$(abspath constraints/$(1)$(CHECK_GRADE)_$(2).sdc) \
  SPEF_FILE=$(CHECK_SPEF_$(1)_$(3)) LIB_FILES="$(CHECK_LIBS_$(3)) $(if $(filter mru,$(1)),$(CHECK_VIEWS_$(3)))" \
  FLOW_HOME=$(FLOW_HOME) REPORT_FILE=$$run.rpt $(LAYOUT) checks/late_change.tcl > $$run.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $$run.log; [ $$status -eq 0 ] && grep -q '^PASS ' $$run.log \
  || { grep -q '^FAIL ' $$run.log || echo "FAIL late change $(1) $(2) $(3): the run stopped, see $$run.log"; false; } )

late_runs = $(foreach mode,func shift,$(foreach corner,ss ff,$(1)_$(mode)_$(corner)))

report-late: $(foreach level,$(CHECK_LEVELS),report-late-$(level))
$(foreach level,$(CHECK_LEVELS),report-late-$(level)): report-late-%:
	mkdir -p $(CHECKS)/late && rm -f $(foreach run,$(call late_runs,$*),$(CHECKS)/late/$(run).*)
	failed=0; $(foreach mode,func shift,$(foreach corner,ss ff,$(call late_run,$*,$(mode),$(corner)) || failed=1;)) \
	  for run in $(call late_runs,$*); do [ ! -f $(CHECKS)/late/$$run.rpt ] || cat $(CHECKS)/late/$$run.rpt; done \
	  > $(CHECKS)/late/$*.rpt; exit $$failed

# RAM PATHS
# The worst setup and hold path into and out of each RAM, by its clock pin, in each mode at the slow
# and the fast corner. It reports and judges nothing, but fails when a run cannot finish.
RAM_LEVELS := mru_slice mru_writeback

# $(1) level, $(2) mode, $(3) corner
ram_run = ( run=$(CHECKS)/ram/$(1)_$(2)_$(3); LEVEL=$(1) MODE=$(2) CORNER=$(3) \
  ODB_FILE=$(call check_results,$(1))/$(CHECK_STAGE).odb SDC_FILE=$(abspath constraints/$(1)$(CHECK_GRADE)_$(2).sdc) \
  SPEF_FILE=$(CHECK_SPEF_$(1)_$(3)) LIB_FILES="$(CHECK_LIBS_$(3))" \
  FLOW_HOME=$(FLOW_HOME) REPORT_FILE=$$run.rpt $(LAYOUT) checks/ram_paths.tcl > $$run.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $$run.log; [ $$status -eq 0 ] && grep -q '^PASS ' $$run.log \
  || { grep -q '^FAIL ' $$run.log || echo "FAIL RAM paths $(1) $(2) $(3): the run stopped, see $$run.log"; false; } )

.PHONY: report-ram $(foreach level,$(RAM_LEVELS),report-ram-$(level))
report-ram: $(foreach level,$(RAM_LEVELS),report-ram-$(level))
$(foreach level,$(RAM_LEVELS),report-ram-$(level)): report-ram-%:
	mkdir -p $(CHECKS)/ram && rm -f $(CHECKS)/ram/$*_*
	failed=0; $(foreach mode,func shift,$(foreach corner,ss ff,$(call ram_run,$*,$(mode),$(corner)) || failed=1;)) \
	  cat $(foreach mode,func shift,$(foreach corner,ss ff,$(CHECKS)/ram/$*_$(mode)_$(corner).rpt)) 2>/dev/null \
	  > $(CHECKS)/ram/$*.rpt; exit $$failed

# CLOCK TREES
# Insertion delay and skew of each clock at each level, flops and macros apart, at the slow and the
# fast corner. It reports and judges nothing, but fails when a run cannot finish.
# $(1) level, $(2) corner
clock_run = ( run=$(CHECKS)/clocks/$(1)_$(2); LEVEL=$(1) CORNER=$(2) \
  ODB_FILE=$(call check_results,$(1))/$(CHECK_STAGE).odb SDC_FILE=$(abspath constraints/$(1)$(CHECK_GRADE)_func.sdc) \
  SPEF_FILE=$(CHECK_SPEF_$(1)_$(2)) LIB_FILES="$(CHECK_LIBS_$(2)) $(if $(filter mru,$(1)),$(CHECK_VIEWS_$(2)))" \
  FLOW_HOME=$(FLOW_HOME) REPORT_FILE=$$run.rpt $(LAYOUT) checks/clock_tree.tcl > $$run.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $$run.log; [ $$status -eq 0 ] && grep -q '^PASS ' $$run.log \
  || { grep -q '^FAIL ' $$run.log || echo "FAIL clock tree $(1) $(2): the run stopped, see $$run.log"; false; } )

.PHONY: report-clocks $(foreach level,$(CHECK_LEVELS),report-clocks-$(level))
report-clocks: $(foreach level,$(CHECK_LEVELS),report-clocks-$(level))
$(foreach level,$(CHECK_LEVELS),report-clocks-$(level)): report-clocks-%:
	mkdir -p $(CHECKS)/clocks
	failed=0; $(foreach corner,ss ff,$(call clock_run,$*,$(corner)) || failed=1;) \
	  cat $(CHECKS)/clocks/$*_ss.rpt $(CHECKS)/clocks/$*_ff.rpt 2>/dev/null > $(CHECKS)/clocks/$*.rpt; exit $$failed
