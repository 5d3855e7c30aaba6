# DROP AT OTHER BUMP OFFSETS
# The top's drop is signed off with the chip's bump pattern at one offset against the die
# (signoff/bumps.toml). This study shifts the pattern and runs the top's sign-off drop analysis again
# on the routed layout in build/, with the partitions' own sign-off runs for their power, so it needs
# a finished 'make signoff' (or the sign-off runs of mru_slice, mru_writeback and mru). Each offset
# gets a copy of the committed files with its own bumps file, and its own output folder. It judges
# nothing: build/bump_offsets/summary.txt lists the drop at each offset. A run whose levels or power
# check does not pass would count the partitions at their Liberty power alone, so it fails the target,
# as does a run whose drop check cannot finish.
BUMP_OFFSETS ?= 0,0 0,8.4 0,10.8 0,21.6 0,30 21.6,32.4
BUMP_STUDY := $(BUILD)/bump_offsets
# The copies stand outside build/, which each of them links to.
BUMP_ROOTS ?= /tmp/mru-bump-offsets
BUMP_JOBS ?= 2

.PHONY: bump-offsets
bump-offsets: $(foreach offset,$(BUMP_OFFSETS),$(BUMP_STUDY)/$(offset)/report.json)
	for offset in $(BUMP_OFFSETS); do \
	  $(CHECK_PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    print(sys.argv[2], *[i['name'] + ' ' + i['text'] for i in d['checks']['ir']['items']], sep='  ')" \
	    $(BUMP_STUDY)/$$offset/report.json $$offset; \
	done | tee $(BUMP_STUDY)/summary.txt

# $(1) offset as DX,DY in um
define bump_offset_rule
$(BUMP_STUDY)/$(1)/report.json: scripts/bumps.py flow/floorplan.mk
	rm -rf $(BUMP_ROOTS)/$(1) && mkdir -p $(BUMP_ROOTS)/$(1) $(BUMP_STUDY)/$(1)
	git archive HEAD | tar -x -C $(BUMP_ROOTS)/$(1)
	ln -s $(BUILD) $(BUMP_ROOTS)/$(1)/build
	$(CHECK_PYTHON) scripts/bumps.py --offset $(subst $(comma), ,$(1)) > $(BUMP_ROOTS)/$(1)/signoff/bumps.toml
	cd $(BUMP_ROOTS)/$(1) && signoff run signoff/mru.toml --only levels,power,ir -j $(BUMP_JOBS) \
	  --out $(BUMP_STUDY)/$(1)/out > $(BUMP_STUDY)/$(1)/signoff.log 2>&1; \
	  grep -q '^PASS  levels' $(BUMP_STUDY)/$(1)/signoff.log && grep -q '^PASS  power' $(BUMP_STUDY)/$(1)/signoff.log \
	  && grep -q '^\(PASS\|FAIL\)  ir' $(BUMP_STUDY)/$(1)/signoff.log || { tail -20 $(BUMP_STUDY)/$(1)/signoff.log; exit 1; }
	cp $(BUMP_ROOTS)/$(1)/signoff/bumps.toml $(BUMP_STUDY)/$(1)/bumps.toml
	cp $(BUMP_STUDY)/$(1)/out/report.json $$@
endef
comma := ,
$(foreach offset,$(BUMP_OFFSETS),$(eval $(call bump_offset_rule,$(offset))))
