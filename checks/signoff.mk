# SIGN-OFF
# Every level from this checkout to GDS, the sign-off command on each level one at a time, then the
# project's own checks on the routed levels. It runs outside CI and ends with the levels that failed.
SIGNOFF_LEVELS := mru_slice mru_writeback mru
SIGNOFF_JOBS ?= 6
FINAL_CHECKS := CHECK_STAGE=6_final \
  $(foreach level,$(SIGNOFF_LEVELS),$(foreach corner,ss ff,CHECK_SPEF_$(level)_$(corner)=$(BUILD)/$(level)/final/$(level).spef)) \
  CHECK_VIEWS_ss="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level)_slow.lib)" \
  CHECK_VIEWS_ff="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level)_fast.lib)" \
  CHECK_PARTITION_LEFS="$(foreach level,mru_slice mru_writeback,$(BUILD)/$(level)/final/$(level).lef)"

.PHONY: signoff signoff-checks
signoff:
	$(MAKE) --no-print-directory views-mru_slice views-mru_writeback
	$(MAKE) --no-print-directory gds-mru
	failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -k signoff-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: every level and every own check"

signoff-checks:
	$(MAKE) --no-print-directory check-reset-rtl check-reset-synth
	$(MAKE) --no-print-directory check-scan check-cells report-late report-clocks $(FINAL_CHECKS)
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final
