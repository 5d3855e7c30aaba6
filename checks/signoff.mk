# SIGN-OFF
# Every level of A0 from this checkout to GDS, the B0 ECO on each routed A0 level, the sign-off
# command on each level and revision one at a time, then the project's own checks on the routed
# layouts of both revisions. It runs outside CI and ends with what failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the recorded figures.
SIGNOFF_LEVELS := mru_slice mru_writeback mru
SIGNOFF_CONFIGS := $(SIGNOFF_LEVELS) $(addsuffix _b0,$(SIGNOFF_LEVELS))
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
FINAL_CHECKS := CHECK_STAGE=6_final \
  $(foreach level,$(SIGNOFF_LEVELS),$(foreach corner,ss ff,CHECK_SPEF_$(level)_$(corner)=$(BUILD)/$(level)/final/$(level).spef)) \
  CHECK_VIEWS_ss="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level)_slow.lib)" \
  CHECK_VIEWS_ff="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level)_fast.lib)" \
  CHECK_PARTITION_LEFS="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level).lef)"

.PHONY: signoff signoff-build signoff-checks
signoff:
	$(MAKE) --no-print-directory signoff-build
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory -k signoff-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: every level and revision, and every own check"

# The partitions go through the flow side by side, then the top, then B0 of each level.
signoff-build:
	$(MAKE) --no-print-directory -j 2 views-mru_slice views-mru_writeback
	$(MAKE) --no-print-directory gds-mru
	$(MAKE) --no-print-directory eco

signoff-checks:
	$(MAKE) --no-print-directory check-mru_slice check-mru_writeback check-mru
	$(MAKE) --no-print-directory check-reset-rtl check-reset-synth
	$(MAKE) --no-print-directory check-scan check-cells report-late report-clocks report-ram $(FINAL_CHECKS)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final
	$(MAKE) --no-print-directory check-b0-record report-b0 equivalence-b0
	$(MAKE) --no-print-directory flat-timing-b0
	$(MAKE) --no-print-directory handoff
