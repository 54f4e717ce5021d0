# Place and route

PNR_FLOORPLAN ?= flow/floorplan.py
# Shell logic regions of the floorplan script, off unless set to 1
LOGIC_REGIONS ?= 0
export LOGIC_REGIONS
# nextpnr runs the scripts of each kind in the order given: the lock loader
# after the floorplan, and the lock restore before the far-cell pull and the
# local constant drivers take free slots.
PNR_FLAGS ?= --placer static --detailed-timing-report \
	$(if $(PNR_FLOORPLAN),--pre-place $(PNR_FLOORPLAN) --pre-place flow/crossing_sites.py) \
	$(if $(wildcard $(SHELL_LOCK)),--pre-place flow/shell_lock_place.py --pre-route flow/shell_lock_restore.py) \
	$(if $(PNR_FLOORPLAN),--pre-route flow/pull_far_cells.py) --pre-route flow/local_constants.py
PNR_TIMEOUT ?= 7200

$(PNR_DIR)/seed$(SEED)/report.json: $(BUILD)/stamps/pnr-$(VARIANT)-$(SEED).sha $(SYNTH_DIR)/otf_top.json
	@mkdir -p $(dir $@)
	@echo "pnr: $(VARIANT) seed $(SEED) $(PNR_FLAGS) $(PNR_EXTRA)"
	timeout $(PNR_TIMEOUT) $(NEXTPNR) $(DEVICE_FLAGS) --json $(SYNTH_DIR)/otf_top.json --lpf $(LPF) \
		--seed $(SEED) $(PNR_FLAGS) $(PNR_EXTRA) \
		--textcfg $(dir $@)/otf_top.config --write $(dir $@)/routed.json \
		--report $(dir $@)/report.json.new --log $(dir $@)/nextpnr.log \
		|| { echo "pnr: nextpnr failed, see $(dir $@)nextpnr.log"; exit 1; }
	mv $(dir $@)/report.json.new $@

# Rerun when the floorplan changes
$(PNR_DIR)/seed$(SEED)/report.json: $(BUILD)/stamps/floorplan.sha
$(BUILD)/stamps/floorplan.sha: FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo $(PNR_FLOORPLAN) logic regions $(LOGIC_REGIONS); sha256sum $(PNR_FLOORPLAN) flow/crossing_sites.py flow/pull_far_cells.py $(wildcard $(SHELL_LOCK)) \
		flow/shell_lock_place.py flow/shell_lock_restore.py flow/place_util.py flow/local_constants.py; } > $$new; \
		cmp -s $$new $@ && rm $$new || mv $$new $@

.PHONY: pnr pnr-report pnr-seeds
pnr: $(PNR_DIR)/seed$(SEED)/report.json
	$(PYTHON) scripts/pnr_endpoints.py --report $< > $(PNR_DIR)/seed$(SEED)/endpoints.md; \
		status=$$?; cat $(PNR_DIR)/seed$(SEED)/endpoints.md; exit $$status
	$(PYTHON) scripts/pnr_hold.py --sdf $(PNR_DIR)/seed$(SEED)/otf_top.sdf --netlist $(PNR_DIR)/seed$(SEED)/routed.json \
		--report $< --log $(PNR_DIR)/seed$(SEED)/nextpnr.log --check-arrivals \
		--json $(PNR_DIR)/seed$(SEED)/hold.json --markdown $(PNR_DIR)/seed$(SEED)/hold.md
	$(PYTHON) scripts/pnr_summary.py --report $< --log $(PNR_DIR)/seed$(SEED)/nextpnr.log \
		--stat $(SYNTH_DIR)/stat.json --hold $(PNR_DIR)/seed$(SEED)/hold.json $(PNR_SUMMARY_FLAGS)
	$(PYTHON) scripts/pnr_crossings.py --log $(PNR_DIR)/seed$(SEED)/nextpnr.log --report $< \
		--netlist $(PNR_DIR)/seed$(SEED)/routed.json --sdf $(PNR_DIR)/seed$(SEED)/otf_top.sdf \
		--markdown $(PNR_DIR)/seed$(SEED)/crossings.md --route-delays "$(NEXTPNR) $(DEVICE_FLAGS)"
	$(if $(PNR_FLOORPLAN),$(PYTHON) scripts/check_crossing_sites.py --netlist $(PNR_DIR)/seed$(SEED)/routed.json \
		--log $(PNR_DIR)/seed$(SEED)/nextpnr.log, \
		@echo "pnr: no floorplan, so the phase reference was placed freely")
	$(PYTHON) scripts/check_copies.py $(PNR_DIR)/seed$(SEED)/routed.json --image $(IMAGE)
	$(PYTHON) scripts/far_cells.py $(PNR_DIR)/seed$(SEED)/routed.json > $(PNR_DIR)/seed$(SEED)/far.log; \
		status=$$?; tail -n 1 $(PNR_DIR)/seed$(SEED)/far.log; exit $$status
	$(PYTHON) scripts/check_local_constants.py $(PNR_DIR)/seed$(SEED)/routed.json
	$(if $(wildcard $(SHELL_LOCK)),$(PYTHON) scripts/shell_lock.py check --lock $(SHELL_LOCK) \
		--netlist $(PNR_DIR)/seed$(SEED)/routed.json --markdown $(PNR_DIR)/seed$(SEED)/lock.md, \
		@echo "pnr: no shell lock at $(SHELL_LOCK), so the shell was placed freely")
	$(PYTHON) flow/clocktest/check_clocktest.py --log $(PNR_DIR)/seed$(SEED)/nextpnr.log --report $< \
		--config $(PNR_DIR)/seed$(SEED)/otf_top.config --clocks 6

# Delays of the routed design for the hold check. nextpnr reloads its own
# routed netlist here, because its log gives no hold figure when hold is met.
$(PNR_DIR)/seed$(SEED)/otf_top.sdf: $(PNR_DIR)/seed$(SEED)/report.json
	@echo "pnr: SDF of $(VARIANT) seed $(SEED)"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(dir $@)routed.json --no-pack --no-place --no-route --threads 1 \
		--sdf $@.new --log $(dir $@)sdf.log > /dev/null \
		|| { echo "pnr: nextpnr could not write the SDF, see $(dir $@)sdf.log"; exit 1; }
	mv $@.new $@

pnr: $(PNR_DIR)/seed$(SEED)/otf_top.sdf

# Shell placement lock. nextpnr runs every --pre-place script in the order
# given, so the lock loader and a floorplan script go side by side. A lock
# taken from a run of the same floorplan puts no cell outside its region.
SHELL_LOCK ?= constraints/shell_lock.txt
export SHELL_LOCK

.PHONY: shell-lock shell-lock-compare
shell-lock:
	$(PYTHON) scripts/shell_lock.py write --netlist $(PNR_DIR)/seed$(SEED)/routed.json --out $(SHELL_LOCK)

shell-lock-compare:
	$(PYTHON) scripts/shell_lock.py compare $(BUILD)/pnr/prompt$(TRIPLETS)/seed$(SEED)/routed.json \
		$(BUILD)/pnr/displaced$(TRIPLETS)/seed$(SEED)/routed.json

# The synthesized shell must be the same in both images, and a copy with one
# shell cell renamed must fail the comparison
SHELL_SAME := $(BUILD)/synth/same$(TRIPLETS)
rename_cell := import json, sys; design = json.load(open(sys.argv[1])); \
	cells = design["modules"]["otf_top"]["cells"]; shell = [name for name in sorted(cells) if not name.startswith(("$$", "engine_shell.engine."))]; \
	cells["bridge.renamed"] = cells.pop(shell[0]); \
	json.dump(design, open(sys.argv[2], "w"))

.PHONY: shell-same
shell-same:
	$(MAKE) --no-print-directory synth IMAGE=prompt
	$(MAKE) --no-print-directory synth IMAGE=displaced
	@mkdir -p $(SHELL_SAME)
	@echo "shell-same: every shell cell and net of the two images must match"
	$(PYTHON) scripts/shell_lock.py compare --exact $(BUILD)/synth/prompt$(TRIPLETS)/otf_top.json \
		$(BUILD)/synth/displaced$(TRIPLETS)/otf_top.json --markdown $(SHELL_SAME)/compare.md
	@echo "shell-same: a renamed shell cell must fail the comparison"
	$(PYTHON) -c '$(rename_cell)' $(BUILD)/synth/displaced$(TRIPLETS)/otf_top.json $(SHELL_SAME)/renamed.json
	@if $(PYTHON) scripts/shell_lock.py compare --exact $(BUILD)/synth/prompt$(TRIPLETS)/otf_top.json \
		$(SHELL_SAME)/renamed.json > $(SHELL_SAME)/renamed.log; then \
		cat $(SHELL_SAME)/renamed.log; echo "shell-same: FAIL, a renamed cell passed"; exit 1; fi
	@grep "FAIL 2 shell cells differ" $(SHELL_SAME)/renamed.log \
		|| { cat $(SHELL_SAME)/renamed.log; echo "shell-same: FAIL, the renamed cell failed for another reason"; exit 1; }
	@echo "shell-same: 2 passed, 0 failed"

pnr-seeds:
	$(MAKE) $(foreach s,$(SEEDS),pnr-seed-$(s)) -j $(words $(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# Placement picture
.PHONY: placement-png
placement-png: $(PNR_DIR)/seed$(SEED)/report.json
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/placement.png

# Bitstream
$(PNR_DIR)/seed$(SEED)/otf_top.bit: $(PNR_DIR)/seed$(SEED)/report.json
	$(ECPPACK) --compress $(PNR_DIR)/seed$(SEED)/otf_top.config $@

.PHONY: bitstream
bitstream: $(PNR_DIR)/seed$(SEED)/otf_top.bit

# Release: seeds 1 to 4 of both ten-triplet images side by side, without
# --timing-allow-fail, each with the strict summary, hold, crossing, copy and
# lock checks. A seed that fails is still reported from its log. The
# committed seed of each image is in flow/release.mk, which no stage hashes,
# so that naming it does not rebuild anything.
include flow/release.mk

RELEASE_DIR  := $(BUILD)/release
RELEASE_RUNS := $(foreach image,prompt displaced,$(foreach seed,$(RELEASE_SEEDS),$(image)-$(seed)))

.PHONY: release release-synth release-runs
release: release-synth
	$(MAKE) -j $(words $(RELEASE_RUNS)) release-runs
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --seeds "$(RELEASE_SEEDS)" \
		--committed prompt=$(RELEASE_SEED_prompt) --committed displaced=$(RELEASE_SEED_displaced) \
		--markdown $(RELEASE_DIR)/summary.md
	$(MAKE) bitstream placement-png IMAGE=prompt SEED=$(RELEASE_SEED_prompt)
	$(MAKE) bitstream placement-png IMAGE=displaced SEED=$(RELEASE_SEED_displaced)

release-synth:
	$(MAKE) -j2 release-synth-prompt release-synth-displaced

release-synth-%:
	$(MAKE) synth IMAGE=$*

release-runs: $(addprefix release-run-,$(RELEASE_RUNS))

# Record each seed's exit status instead of stopping, so that every seed runs
# and is reported
release-run-%:
	@mkdir -p $(RELEASE_DIR)
	@image=$(word 1,$(subst -, ,$*)); seed=$(word 2,$(subst -, ,$*)); \
		echo "release: $$image seed $$seed"; \
		$(MAKE) pnr IMAGE=$$image SEED=$$seed PNR_SUMMARY_FLAGS=--strict > $(RELEASE_DIR)/$*.log 2>&1; \
		status=$$?; echo $$status > $(RELEASE_DIR)/$*.status; \
		echo "release: $$image seed $$seed ended with status $$status"

# Repeat one seed twice, side by side, from one synthesized netlist, and
# require the same checksums after packing, placement and routing and the
# same configuration. nextpnr's checksums include its settings, so both runs
# take the flags of the release; a seed that misses its clocks needs
# PNR_EXTRA=--timing-allow-fail here.
REPEAT_DIR := $(BUILD)/repeat/$(VARIANT)-$(SEED)

.PHONY: pnr-repeat pnr-repeat-selftest
pnr-repeat: $(SYNTH_DIR)/otf_top.json
	rm -rf $(REPEAT_DIR) && mkdir -p $(REPEAT_DIR)
	$(MAKE) -j2 pnr-repeat-run-a pnr-repeat-run-b
	$(PYTHON) scripts/pnr_repeat.py $(REPEAT_DIR)/a/seed$(SEED) $(REPEAT_DIR)/b/seed$(SEED) \
		--markdown $(REPEAT_DIR)/repeat.md

pnr-repeat-run-%:
	$(MAKE) --no-print-directory $(REPEAT_DIR)/$*/seed$(SEED)/report.json PNR_DIR=$(REPEAT_DIR)/$* \
		> $(REPEAT_DIR)/$*.log 2>&1 \
		|| { tail -n 5 $(REPEAT_DIR)/$*.log; exit 1; }

# A run whose routed checksum or configuration differs must fail the check
pnr-repeat-selftest:
	@rm -rf $(BUILD)/repeat/selftest && mkdir -p $(BUILD)/repeat/selftest
	$(YOSYS) -q -p "read_verilog tests/cases/constants/multiply.v; synth_ecp5 -top multiply -nowidelut \
		-json $(BUILD)/repeat/selftest/multiply.json"
	@for run in a b; do mkdir -p $(BUILD)/repeat/selftest/$$run && \
		$(NEXTPNR) $(DEVICE_FLAGS) --json $(BUILD)/repeat/selftest/multiply.json --placer static --seed 1 \
			--pre-route flow/local_constants.py --textcfg $(BUILD)/repeat/selftest/$$run/otf_top.config \
			--log $(BUILD)/repeat/selftest/$$run/nextpnr.log > /dev/null 2>&1 \
			|| { echo "pnr-repeat-selftest: nextpnr failed"; exit 1; }; done
	$(PYTHON) scripts/pnr_repeat.py $(BUILD)/repeat/selftest/a $(BUILD)/repeat/selftest/b
	cp -r $(BUILD)/repeat/selftest/b $(BUILD)/repeat/selftest/routed
	$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
		last = list(re.finditer(r"Checksum: 0x([0-9a-f]{8})", text))[-1]; \
		value = "%08x" % (int(last.group(1), 16) ^ 1); \
		open(path, "w").write(text[:last.start(1)] + value + text[last.end(1):])' $(BUILD)/repeat/selftest/routed/nextpnr.log
	@if $(PYTHON) scripts/pnr_repeat.py $(BUILD)/repeat/selftest/a $(BUILD)/repeat/selftest/routed \
		> $(BUILD)/repeat/selftest/routed.out; then \
		echo "pnr-repeat-selftest: FAIL, a changed routed checksum passed"; exit 1; fi
	grep -q "FAIL checksum after routing" $(BUILD)/repeat/selftest/routed.out
	cp -r $(BUILD)/repeat/selftest/b $(BUILD)/repeat/selftest/config
	echo "tile X0/Y0:DUMMY" >> $(BUILD)/repeat/selftest/config/otf_top.config
	@if $(PYTHON) scripts/pnr_repeat.py $(BUILD)/repeat/selftest/a $(BUILD)/repeat/selftest/config \
		> $(BUILD)/repeat/selftest/config.out; then \
		echo "pnr-repeat-selftest: FAIL, a changed configuration passed"; exit 1; fi
	grep -q "FAIL configuration" $(BUILD)/repeat/selftest/config.out
	@echo "pnr-repeat-selftest: the same run twice passed, a changed checksum and configuration failed"
