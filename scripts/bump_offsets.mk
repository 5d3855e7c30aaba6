# DROP AT OTHER BUMP OFFSETS
# The top's drop is signed off with the chip's bump pattern at one offset against the die
# (signoff/bumps.toml). This check shifts the pattern and runs the top's sign-off drop analysis again
# on the routed layout in build/, with the partitions' own sign-off runs for their power, so it needs
# a finished 'make signoff' (or the sign-off runs of mru_slice, mru_writeback and mru). Each offset
# gets a copy of the committed files with its own bumps file, and its own output folder.
# build/bump_offsets/summary.txt lists the verdict and drop at each offset, and the check fails unless
# the drop analysis passes at every offset. A run whose levels or power check does not pass would count
# the partitions at their Liberty power alone, so it fails, as does a run whose drop check cannot finish.
#
# BUMP_OFFSETS holds the signed-off offset and the worst offsets that the sweep of bump-offsets-2 found
# (runs/bump-offsets-2.rst): the north end of each rail's four-row band, VSS at dy = 8.9 um and VDD at
# dy = 30.5 um, with the pattern east-west where the plan predicted (dx = 0) and where the sweep found the
# worst drop (dx = 36 um, which leaves three pads in the row nearest slice 3 instead of four). BUMP_SWEEP
# is that sweep: north-south over the pattern's 43.2 um period in 2.4 um steps and four points in each
# rail's four-row band, then east-west in strap-pair steps of 7.2 um over the 43.2 um period at the worst
# north-south offset of each rail. 'make bump-sweep' runs it into build/bump_sweep/.
BUMP_OFFSETS ?= 0,0 0,8.9 0,30.5 36,8.9 36,30.5
BUMP_SWEEP := $(foreach dy,0 2.4 4.8 6.2 7.2 8.0 8.9 9.6 12 14.4 16.8 19.2 21.6 24 26.4 27.8 28.8 29.6 30.5 \
  31.2 33.6 36 38.4 40.8,0,$(dy)) $(foreach dx,7.2 14.4 21.6 28.8 36,$(dx),8.9 $(dx),30.5)
#
# The two-lane derivative's top keeps the height and rows of the others on a die 14.208 um narrower, so
# its north-south offsets are the same worst ones, and every east-west position of the pattern is run
# at each: BUMP_OFFSETS_mru_l2, 13 offsets. Its bumps file is signoff/bumps_l2.toml, written from its
# own floorplan.
BUMP_OFFSETS_mru_l2 ?= 0,0 $(foreach dx,0 7.2 14.4 21.6 28.8 36,$(dx),8.9 $(dx),30.5)
# Each top has its own study: build/bump_offsets/ for mru, build/bump_offsets_1200/ for mru_1200 and
# build/bump_offsets_l2/ for mru_l2.
BUMP_TOPS := mru mru_1200 mru_l2
bump_offsets = $(or $(BUMP_OFFSETS_$(1)),$(BUMP_OFFSETS))
bump_file = signoff/bumps$(if $(filter mru_l2,$(1)),_l2).toml
bump_floorplan = $(if $(filter mru_l2,$(1)),flow/mru_l2/config.mk,flow/floorplan.mk)
bump_study = $(or $(BUMP_STUDY_$(1)),$(BUILD)/bump_offsets$(patsubst mru%,%,$(1)))
# The copies stand outside build/, which each of them links to.
BUMP_ROOTS ?= /tmp/mru-bump-offsets
BUMP_JOBS ?= 2

.PHONY: bump-offsets bump-sweep $(addprefix bump-offsets-,$(BUMP_TOPS)) $(addprefix bump-sweep-,$(BUMP_TOPS))
bump-offsets: $(addprefix bump-offsets-,$(BUMP_TOPS))
bump-sweep: $(addprefix bump-sweep-,$(BUMP_TOPS))

# $(1) top
define bump_top_rules
bump-offsets-$(1): $(foreach offset,$(call bump_offsets,$(1)),$(call bump_study,$(1))/$(offset)/report.json)
	rm -f $(call bump_study,$(1))/summary.txt
	for offset in $(call bump_offsets,$(1)); do \
	  verdict=$$$$(sed -n 's/^\(PASS\|FAIL\)  ir.*/\1/p' $(call bump_study,$(1))/$$$$offset/signoff.log); \
	  $(CHECK_PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    print(sys.argv[2], sys.argv[3], *[i['name'] + ' ' + i['text'] for i in d['checks']['ir']['items']], sep='  ')" \
	    $(call bump_study,$(1))/$$$$offset/report.json $$$$offset "$$$${verdict:-NONE}" >> $(call bump_study,$(1))/summary.txt || exit 1; \
	done
	cat $(call bump_study,$(1))/summary.txt
	awk -F '  ' '$$$$2 != "PASS" { bad = bad " " $$$$1 } END { if (bad != "") { print "FAIL bump-offsets $(1):" bad; exit 1 } }' \
	  $(call bump_study,$(1))/summary.txt
	@echo "PASS bump-offsets $(1): $(words $(call bump_offsets,$(1))) offsets"

bump-sweep-$(1):
	$(MAKE) --no-print-directory -k bump-offsets-$(1) BUMP_OFFSETS_$(1)="$(BUMP_SWEEP)" BUMP_STUDY_$(1)=$(BUILD)/bump_sweep$(patsubst mru%,%,$(1))
endef

# $(1) top, $(2) offset as DX,DY in um
define bump_offset_rule
$(call bump_study,$(1))/$(2)/report.json: scripts/bumps.py $(call bump_floorplan,$(1)) flow/pdn_top.tcl $(BUILD)/$(1)/final/$(1).def
	rm -rf $(BUMP_ROOTS)/$(1)/$(2) && mkdir -p $(BUMP_ROOTS)/$(1)/$(2) $(call bump_study,$(1))/$(2)
	git archive HEAD | tar -x -C $(BUMP_ROOTS)/$(1)/$(2)
	ln -s $(BUILD) $(BUMP_ROOTS)/$(1)/$(2)/build
	$(CHECK_PYTHON) scripts/bumps.py $(call bump_floorplan,$(1)) --offset $(subst $(comma), ,$(2)) \
	  > $(BUMP_ROOTS)/$(1)/$(2)/$(call bump_file,$(1))
	cd $(BUMP_ROOTS)/$(1)/$(2) && signoff run signoff/$(1).toml --only levels,power,ir -j $(BUMP_JOBS) \
	  --out $(call bump_study,$(1))/$(2)/out > $(call bump_study,$(1))/$(2)/signoff.log 2>&1; \
	  grep -q '^PASS  levels' $(call bump_study,$(1))/$(2)/signoff.log && grep -q '^PASS  power' $(call bump_study,$(1))/$(2)/signoff.log \
	  && grep -q '^\(PASS\|FAIL\)  ir' $(call bump_study,$(1))/$(2)/signoff.log || { tail -20 $(call bump_study,$(1))/$(2)/signoff.log; exit 1; }
	cp $(BUMP_ROOTS)/$(1)/$(2)/$(call bump_file,$(1)) $(call bump_study,$(1))/$(2)/bumps.toml
	cp $(call bump_study,$(1))/$(2)/out/report.json $$@
endef
comma := ,
$(foreach top,$(BUMP_TOPS),$(eval $(call bump_top_rules,$(top))) \
  $(foreach offset,$(call bump_offsets,$(top)),$(eval $(call bump_offset_rule,$(top),$(offset)))))
