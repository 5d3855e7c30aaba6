# SIGN-OFF
# Every level of A0 from this checkout to GDS, the B0 ECO on each routed A0 level, the sign-off
# command on each level and revision one at a time, then the project's own checks on the routed
# layouts of both revisions. It runs outside CI and ends with what failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the recorded figures.
SIGNOFF_LEVELS := mru_slice mru_writeback mru
SIGNOFF_CONFIGS := $(SIGNOFF_LEVELS) $(addsuffix _b0,$(SIGNOFF_LEVELS)) $(addsuffix _$(GRADE),$(SIGNOFF_LEVELS)) \
  $(DERIVATIVE_LEVELS)
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
# $(1) grade suffix, empty for the 1.1 GHz levels
final_checks = CHECK_STAGE=6_final CHECK_GRADE=$(1) \
  $(foreach level,$(SIGNOFF_LEVELS),$(foreach corner,ss ff,CHECK_SPEF_$(level)_$(corner)=$(BUILD)/$(level)$(1)/final/$(level)$(1).spef)) \
  CHECK_VIEWS_ss="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)$(1)/final/$(level)$(1)_slow.lib)" \
  CHECK_VIEWS_ff="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)$(1)/final/$(level)$(1)_fast.lib)" \
  CHECK_PARTITION_LEFS="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)$(1)/final/$(level)$(1).lef)"
FINAL_CHECKS := $(call final_checks,)

# The two-lane derivative: its own slice and top, with the B0 writeback's routed views and netlist.
DERIVATIVE_WRITEBACK := $(BUILD)/mru_writeback/b0/final/mru_writeback
DERIVATIVE_SLICE := $(BUILD)/mru_slice_$(DERIVATIVE)/final/mru_slice_$(DERIVATIVE)
DERIVATIVE_CHECKS = CHECK_STAGE=6_final CHECK_GRADE=_$(DERIVATIVE) CHECK_LEVELS="mru_slice mru" \
  CHECK_WRITEBACK_NETLIST=$(DERIVATIVE_WRITEBACK).v \
  RESET_NETLISTS="$(BUILD)/mru_slice_$(DERIVATIVE)/synth/mru_slice.v $(BUILD)/mru_writeback/synth/mru_writeback.v \
    $(BUILD)/mru_$(DERIVATIVE)/synth/mru.v" \
  $(foreach level,mru_slice mru,$(foreach corner,ss ff,CHECK_SPEF_$(level)_$(corner)=$(BUILD)/$(level)_$(DERIVATIVE)/final/$(level)_$(DERIVATIVE).spef)) \
  CHECK_VIEWS_ss="$(DERIVATIVE_SLICE)_slow.lib $(DERIVATIVE_WRITEBACK)_slow.lib" \
  CHECK_VIEWS_ff="$(DERIVATIVE_SLICE)_fast.lib $(DERIVATIVE_WRITEBACK)_fast.lib" \
  CHECK_PARTITION_LEFS="$(DERIVATIVE_SLICE).lef $(DERIVATIVE_WRITEBACK).lef"
DERIVATIVE_FLAT = FLAT_STAGE=final CHECK_GRADE=_$(DERIVATIVE) FLAT_NETLIST_mru_writeback=$(DERIVATIVE_WRITEBACK).v \
  FLAT_SPEF_mru_writeback=$(DERIVATIVE_WRITEBACK).spef FLAT_DATABASE_mru_writeback=$(DERIVATIVE_WRITEBACK).odb

.PHONY: signoff signoff-build signoff-checks signoff-checks-grade signoff-checks-derivative
signoff:
	$(MAKE) --no-print-directory signoff-build
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory -k signoff-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory -k signoff-checks-grade || failed="$$failed own-checks-$(GRADE)"; \
	$(MAKE) --no-print-directory -k signoff-checks-derivative || failed="$$failed own-checks-$(DERIVATIVE)"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: every level and revision, and every own check"

# The partitions go through the flow side by side, then the top, then B0 of each level, then the
# levels of the 1.2 GHz grade in the same order.
signoff-build:
	$(MAKE) --no-print-directory -j 2 views-mru_slice views-mru_writeback
	$(MAKE) --no-print-directory gds-mru
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -j 2 views-mru_slice_$(GRADE) views-mru_writeback_$(GRADE)
	$(MAKE) --no-print-directory gds-mru_$(GRADE)
	$(MAKE) --no-print-directory views-mru_slice_$(DERIVATIVE)
	$(MAKE) --no-print-directory gds-mru_$(DERIVATIVE)

signoff-checks:
	$(MAKE) --no-print-directory check-mru_slice check-mru_writeback check-mru
	$(MAKE) --no-print-directory check-reset-rtl check-reset-synth
	$(MAKE) --no-print-directory check-scan check-cells report-late report-clocks report-ram $(FINAL_CHECKS)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final
	$(MAKE) --no-print-directory check-b0-record report-b0 equivalence-b0
	$(MAKE) --no-print-directory flat-timing-b0
	$(MAKE) --no-print-directory handoff-a0 handoff-b0

# The same checks on the grade's routed levels, which have no B0.
signoff-checks-grade:
	$(MAKE) --no-print-directory check-mru_slice_$(GRADE) check-mru_writeback_$(GRADE) check-mru_$(GRADE)
	$(MAKE) --no-print-directory check-reset-synth CHECK_GRADE=_$(GRADE)
	$(MAKE) --no-print-directory check-scan check-cells check-spares report-late report-clocks report-ram \
	  $(call final_checks,_$(GRADE))
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final CHECK_GRADE=_$(GRADE)
	$(MAKE) --no-print-directory handoff-$(GRADE)

# The same checks on the derivative's slice and top, and flat timing of the whole derivative. The
# writeback is B0's, checked with the 1.1 GHz levels.
signoff-checks-derivative:
	$(MAKE) --no-print-directory check-mru_slice_$(DERIVATIVE) check-mru_$(DERIVATIVE)
	$(MAKE) --no-print-directory check-reset-synth check-scan check-cells check-spares report-late report-clocks \
	  report-ram-mru_slice $(DERIVATIVE_CHECKS)
	$(MAKE) --no-print-directory flat-timing $(DERIVATIVE_FLAT)
	$(MAKE) --no-print-directory check-save-latency
	$(MAKE) --no-print-directory handoff-$(DERIVATIVE)
