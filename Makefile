# Overlap track finder build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
PYTHON  ?= python3
YOSYS   ?= yosys
# nextpnr reads fields of a cell that a Python script creates before it
# fills them in, when the cell is bound and again in the route step, so the
# routed result depended on what malloc had left in that memory. Have malloc
# clear every block that it hands out, which gives those fields the values
# that nextpnr sets for such a cell. The thread cache must be off too,
# because a block that it hands out again is not cleared
# (runs/pnr-closure.md, "Repeatable routing").
NEXTPNR ?= env GLIBC_TUNABLES=glibc.malloc.perturb=255:glibc.malloc.tcache_count=0 nextpnr-ecp5
ECPPACK ?= ecppack

IMAGE    ?= prompt
TRIPLETS ?= 10
SEED     ?= 1
SEEDS    ?= 1 2 3 4

ifeq ($(IMAGE),prompt)
IMAGE_VALUE := 0
else ifeq ($(IMAGE),displaced)
IMAGE_VALUE := 1
else
$(error IMAGE must be prompt or displaced)
endif

DEVICE_FLAGS := --85k --package CABGA756 --speed 8
LPF          := constraints/otf_top.lpf

RTL_PKG := rtl/otf_pkg.sv
RTL     := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*.sv rtl/*/*.sv)))
TOP     := otf_top
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

VARIANT    := $(IMAGE)$(TRIPLETS)

# Image, its parameter value and the triplet count of a variant name such as displaced11
variant_image    = $(if $(filter displaced%,$(1)),displaced,prompt)
variant_value    = $(if $(filter displaced%,$(1)),1,0)
variant_triplets = $(patsubst $(call variant_image,$(1))%,%,$(firstword $(subst -, ,$(1))))

SYNTH_DIR  := $(BUILD)/synth/$(VARIANT)
PNR_DIR    := $(BUILD)/pnr/$(VARIANT)

.PHONY: help
help:
	@echo "make test          CI checks: lint, model tests, unit and top testbenches, synthesis, pack, pin check, planted faults"
	@echo "make synth         synthesize IMAGE=prompt|displaced TRIPLETS=n"
	@echo "make pack          pack the synthesized image for the device"
	@echo "make pnr           place and route with SEED (full size, outside CI)"
	@echo "make pnr-seeds     place and route on every seed of SEEDS"
	@echo "make release       both images on four seeds, no allow-fail, bitstreams"
	@echo "make million       million-crossing comparison of the RTL against the model"
	@echo "make report        efficiency and resolution of both images from the model (runs/report.md)"
	@echo "make utilization   cell counts of every unit against the budget"

# Content stamps
#
# A stage is redone when the content of its inputs changes, not their dates,
# because a new checkout gives every file a new date while build/ survives.
$(BUILD)/stamps/rtl-%.sha: FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { $(YOSYS) -V; echo $(call variant_value,$*) $(call variant_triplets,$*); \
		sha256sum $(RTL) flow/synth.tcl scripts/tie_constant_d.py scripts/fold_lone_controls.py scripts/cut_carry_outs.py scripts/pair_flops.py scripts/netlist_rewrite.py; } > $$new; \
		cmp -s $$new $@ && rm $$new || mv $$new $@

$(BUILD)/stamps/pnr-$(VARIANT)-$(SEED).sha: $(BUILD)/stamps/rtl-$(VARIANT).sha FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { $(NEXTPNR) --version 2>&1; cat $<; sha256sum $(LPF) flow/pnr.mk; echo $(NEXTPNR) $(SEED) $(PNR_FLAGS); } > $$new; \
		cmp -s $$new $@ && rm $$new || mv $$new $@

.PHONY: FORCE
FORCE:

# Keep every file that a pattern rule makes, and drop the target of a failed recipe
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# Lint
.PHONY: lint
lint: lint-$(VARIANT)

lint-%:
	@echo "lint: verilator -Wall on $(TOP), $*"
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ps/1ps --top-module $(TOP) \
		-GIMAGE=$(call variant_value,$*) -GTRIPLETS=$(call variant_triplets,$*) \
		-y sim/ecp5 $(RTL) sim/ecp5/*.v

# Model tests
.PHONY: model-test
model-test:
	@echo "model-test: pytest tests/model"
	$(PYTHON) -m pytest -q tests/model

# Synthesis
#
# The shell is synthesized once for every image, with the engine as a black
# box, and the engine of each image on its own. The join changes neither
# netlist, so that every shell cell and net has the same name in every image.
# Each stage checks the content of its own inputs in its recipe, not in a
# stamp target, so that synthesis starts in make's first pass over CI, and a
# stage whose inputs are unchanged leaves its netlist and its date alone.
# Each stage holds a lock on its folder, so that images and seeds started
# side by side share one synthesis instead of racing on it.
SYNTH_SOURCES = $(RTL) flow/synth.tcl

# The shell reads the engine's parameters and ports, copied from its source
# into a module without a body, and none of the engine's logic, so that a
# change inside the engine leaves the shell's netlist and its lock alone. The
# pattern RAM's file is read for the DP16KD black box that it declares for
# the readout RAMs too; the shell does not instantiate the pattern RAM.
ENGINE_PORTS := $(BUILD)/synth/engine_ports/otf_engine_ports.sv
SHELL_RTL     = $(filter-out rtl/engine/%,$(RTL)) rtl/engine/otf_pattern_ram.sv $(ENGINE_PORTS)

# Written under a name of its own in each make, because both images' synthesis
# can write it at once
$(ENGINE_PORTS): FORCE
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; $(PYTHON) scripts/engine_ports.py rtl/engine/otf_engine.sv $$new > /dev/null && \
		{ cmp -s $$new $@ && rm $$new || { mv $$new $@ && echo "synth: engine ports written to $@"; }; }

$(BUILD)/synth/shell/shell.json: $(ENGINE_PORTS) FORCE
	@mkdir -p $(dir $@)
	@flock $(dir $@)lock sh -c '\
	stamp=$(dir $@)sources.sha; \
	{ $(YOSYS) -V; sha256sum $(SHELL_RTL) flow/synth.tcl; } > $$stamp.new; \
	if [ -f $@ ] && cmp -s $$stamp.new $$stamp; then rm $$stamp.new; echo "synth: shell is up to date"; exit 0; fi; \
	rm -f $$stamp; echo "synth: shell"; \
	RTL="$(SHELL_RTL)" CELLS_BB=$(CELLS_BB) TOP=$(TOP) STAGE=shell OUT=$(dir $@) \
		$(YOSYS) -q -l $(dir $@)yosys.log -c flow/synth.tcl && \
	$(PYTHON) scripts/check_synth.py $(dir $@)yosys.log $(dir $@)stat.json && \
	mv $$stamp.new $$stamp'

$(BUILD)/synth/%/engine/engine.json: FORCE
	@mkdir -p $(dir $@)
	@flock $(dir $@)lock sh -c '\
	stamp=$(dir $@)sources.sha; \
	{ $(YOSYS) -V; echo $(call variant_value,$*) $(call variant_triplets,$*); sha256sum $(SYNTH_SOURCES); } \
		> $$stamp.new; \
	if [ -f $@ ] && cmp -s $$stamp.new $$stamp; then rm $$stamp.new; echo "synth: engine of $* is up to date"; exit 0; fi; \
	rm -f $$stamp; echo "synth: engine of $*"; \
	RTL="$(RTL)" CELLS_BB=$(CELLS_BB) IMAGE_VALUE=$(call variant_value,$*) TRIPLETS=$(call variant_triplets,$*) \
		STAGE=engine OUT=$(dir $@) $(YOSYS) -q -l $(dir $@)yosys.log -c flow/synth.tcl && \
	$(PYTHON) scripts/check_synth.py $(dir $@)yosys.log $(dir $@)stat.json && \
	mv $$stamp.new $$stamp'

# Join, feed constant-data flip-flops from their enables, fold the reset and
# enable of each flip-flop that has them to itself into a LUT, and choose
# which flip-flop pairs with a LUT that drives several. The joined netlist is
# kept as otf_top.joined.json for the equivalence check of the rewrites.
$(BUILD)/synth/%/otf_top.json: $(BUILD)/synth/shell/shell.json $(BUILD)/synth/%/engine/engine.json FORCE
	@flock $(dir $@)lock sh -c '\
	stamp=$(dir $@)sources.sha; \
	{ $(YOSYS) -V; sha256sum $(BUILD)/synth/shell/shell.json $(BUILD)/synth/$*/engine/engine.json \
		flow/synth.tcl scripts/check_synth.py scripts/tie_constant_d.py scripts/fold_lone_controls.py scripts/cut_carry_outs.py scripts/pair_flops.py scripts/netlist_rewrite.py; } > $$stamp.new; \
	if [ -f $@ ] && [ -f $(dir $@)otf_top.joined.json ] && cmp -s $$stamp.new $$stamp; then \
		rm $$stamp.new; echo "synth: $* is up to date"; exit 0; fi; \
	rm -f $$stamp; echo "synth: $*, shell and engine joined"; \
	RTL="$(RTL)" TOP=$(TOP) STAGE=join SHELL_JSON=$(BUILD)/synth/shell/shell.json \
		ENGINE_JSON=$(BUILD)/synth/$*/engine/engine.json OUT=$(dir $@) \
		$(YOSYS) -q -l $(dir $@)yosys.log -c flow/synth.tcl && \
	$(PYTHON) scripts/check_synth.py $(dir $@)yosys.log $(dir $@)stat.json $(call variant_triplets,$*) $(call variant_image,$*) && \
	cp $@ $(dir $@)otf_top.joined.json && \
	$(PYTHON) scripts/tie_constant_d.py $@ && \
	$(PYTHON) scripts/tie_constant_d.py --check $@ && \
	$(PYTHON) scripts/check_copies.py $@ --image $(call variant_image,$*) && \
	$(PYTHON) scripts/fold_lone_controls.py $@ && \
	$(PYTHON) scripts/fold_lone_controls.py --check $@ && \
	$(PYTHON) scripts/cut_carry_outs.py $@ && \
	$(PYTHON) scripts/cut_carry_outs.py --check $@ && \
	$(PYTHON) scripts/pair_flops.py $@ && \
	$(PYTHON) scripts/pair_flops.py --check $@ && \
	mv $$stamp.new $$stamp'

.PHONY: synth
synth: $(SYNTH_DIR)/otf_top.json

# The budget check must fail on an image one LUT above its limit, the listed
# miss of the displaced image with ten triplets and the budget of the prompt
# image, and pass on each at its limit. The statistics are written here.
CHECK_SYNTH_DIR := $(BUILD)/check-synth

.PHONY: check-synth-selftest
check-synth-selftest:
	@mkdir -p $(CHECK_SYNTH_DIR)
	@: > $(CHECK_SYNTH_DIR)/yosys.log
	@for case in displaced:48459 prompt:45800; do \
		image=$${case%:*}; limit=$${case#*:}; \
		for luts in $$limit $$((limit + 1)); do \
			printf '{"design": {"num_cells_by_type": {"LUT4": %d, "CCU2C": 0}}}\n' $$luts > $(CHECK_SYNTH_DIR)/stat.json; \
			if $(PYTHON) scripts/check_synth.py $(CHECK_SYNTH_DIR)/yosys.log $(CHECK_SYNTH_DIR)/stat.json 10 $$image \
				> $(CHECK_SYNTH_DIR)/$$image-$$luts.log 2>&1; then result=pass; else result=fail; fi; \
			if [ $$luts = $$limit ]; then want=pass; else want=fail; fi; \
			[ $$result = $$want ] || { cat $(CHECK_SYNTH_DIR)/$$image-$$luts.log; \
				echo "check-synth-selftest: FAIL, $$image with $$luts LUTs gave $$result"; exit 1; }; \
			[ $$want = pass ] || grep -q "^check-synth: FAIL $$image with 10 triplets takes $$luts LUTs" \
				$(CHECK_SYNTH_DIR)/$$image-$$luts.log || { cat $(CHECK_SYNTH_DIR)/$$image-$$luts.log; \
				echo "check-synth-selftest: FAIL, $$image with $$luts LUTs failed for another reason"; exit 1; }; \
		done; \
	done
	@echo "check-synth-selftest: each image failed one LUT above its limit and passed at it"

# The constant-data check must fail on a flip-flop fed from the constant net
.PHONY: tie-constant-d-selftest
tie-constant-d-selftest:
	@if $(PYTHON) scripts/tie_constant_d.py --check tests/cases/tie/flop.json; then \
		echo "tie-constant-d-selftest: FAIL, the check passed a flip-flop with data 1"; exit 1; fi
	@echo "tie-constant-d-selftest: the check caught the flip-flop with data 1"

# The pairing check must fail on a shell LUT that drives the DI of two shell
# flip-flops and one of the engine, and on a flip-flop with data 1. It must
# pass once all of them but the first shell flip-flop are moved to M.
.PHONY: pair-flops-selftest
pair-flops-selftest:
	@mkdir -p $(BUILD)/pair
	@if $(PYTHON) scripts/pair_flops.py --check tests/cases/pair/shared.json; then \
		echo "pair-flops-selftest: FAIL, the check passed a shared LUT and a constant"; exit 1; fi
	cp tests/cases/pair/shared.json $(BUILD)/pair/shared.json
	$(PYTHON) scripts/pair_flops.py $(BUILD)/pair/shared.json
	$(PYTHON) scripts/pair_flops.py --check $(BUILD)/pair/shared.json
	@$(PYTHON) -c 'import json, sys; cells = json.load(open(sys.argv[1]))["modules"]["otf_top"]["cells"]; \
		sys.exit(0 if "DI" in cells["close_TRELLIS_FF_Q"]["connections"] and "M" in cells["expected_TRELLIS_FF_Q"]["connections"] \
		and "M" in cells["engine_shell.engine.hit_TRELLIS_FF_Q"]["connections"] \
		and "M" in cells["reset_meta_TRELLIS_FF_Q"]["connections"] else 1)' \
		$(BUILD)/pair/shared.json || { echo "pair-flops-selftest: FAIL, the wrong flip-flop kept DI"; exit 1; }
	@echo "pair-flops-selftest: the check caught the shared LUT and the constant, and the first shell flip-flop by name kept DI"

# The fold check must fail on the hand-written design's flip-flops with a
# reset or enable of their own and pass once they are folded, and the folded
# netlist must equal the unfolded one in simulation with the ECP5 cell
# models. A fold with one LUT bit flipped must fail that comparison.
FOLD_DIR    := $(BUILD)/fold
FOLD_MODELS := -DNO_INCLUDES $(shell yosys-config --datdir)/ecp5/common_sim.vh

.PHONY: fold-lone-controls-selftest
fold-lone-controls-selftest:
	@mkdir -p $(FOLD_DIR)
	$(YOSYS) -q -p "read_verilog tests/cases/fold/lone.v; synth_ecp5 -top lone -nowidelut -json $(FOLD_DIR)/before.json"
	@if $(PYTHON) scripts/fold_lone_controls.py --top lone --check $(FOLD_DIR)/before.json; then \
		echo "fold-lone-controls-selftest: FAIL, the check passed flip-flops with a control set of their own"; exit 1; fi
	cp $(FOLD_DIR)/before.json $(FOLD_DIR)/after.json
	$(PYTHON) scripts/fold_lone_controls.py --top lone $(FOLD_DIR)/after.json
	$(PYTHON) scripts/fold_lone_controls.py --top lone --check $(FOLD_DIR)/after.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		cell = next(c for n, c in sorted(design["modules"]["lone"]["cells"].items()) if n.endswith("$$fold")); \
		init = cell["parameters"]["INIT"]; cell["parameters"]["INIT"] = init[:-1] + ("1" if init[-1] == "0" else "0"); \
		json.dump(design, open(sys.argv[2], "w"))' $(FOLD_DIR)/after.json $(FOLD_DIR)/bad.json
	$(YOSYS) -q -p "read_json $(FOLD_DIR)/before.json; rename lone lone_before; write_verilog -noattr $(FOLD_DIR)/before.v"
	$(YOSYS) -q -p "read_json $(FOLD_DIR)/after.json; rename lone lone_after; write_verilog -noattr $(FOLD_DIR)/after.v"
	$(YOSYS) -q -p "read_json $(FOLD_DIR)/bad.json; rename lone lone_after; write_verilog -noattr $(FOLD_DIR)/bad.v"
	iverilog -g2012 $(FOLD_MODELS) -o $(FOLD_DIR)/good.vvp tb/netlist/tb_fold.sv $(FOLD_DIR)/before.v $(FOLD_DIR)/after.v
	iverilog -g2012 $(FOLD_MODELS) -o $(FOLD_DIR)/bad.vvp tb/netlist/tb_fold.sv $(FOLD_DIR)/before.v $(FOLD_DIR)/bad.v
	vvp -n $(FOLD_DIR)/good.vvp > $(FOLD_DIR)/good.log 2>&1 || true
	vvp -n $(FOLD_DIR)/bad.vvp > $(FOLD_DIR)/bad.log 2>&1 || true
	@cat $(FOLD_DIR)/good.log
	@grep -q "^tb_fold: PASS 4000 cycles equal" $(FOLD_DIR)/good.log || { echo "fold-lone-controls-selftest: FAIL, the folded netlist differs"; exit 1; }
	@grep -q "^tb_fold: FAIL" $(FOLD_DIR)/bad.log || { echo "fold-lone-controls-selftest: FAIL, the comparison passed a wrong fold"; exit 1; }
	@echo "fold-lone-controls-selftest: the check caught the lone control sets, the fold equals the design and the comparison caught a wrong fold"

# The carry-output check must fail on a chain whose carry output nothing
# reads and on a cut carry output that fed the next cell. After the cut the
# packer must give two TRELLIS_COMB fewer for each chain whose feed-out went.
CARRY_DIR := $(BUILD)/carry

.PHONY: cut-carry-outs-selftest
cut-carry-outs-selftest:
	@mkdir -p $(CARRY_DIR)
	$(YOSYS) -q -p "read_verilog tests/cases/carry/chains.v; synth_ecp5 -top chains -nowidelut -json $(CARRY_DIR)/before.json"
	@if $(PYTHON) scripts/cut_carry_outs.py --top chains --check $(CARRY_DIR)/before.json; then \
		echo "cut-carry-outs-selftest: FAIL, the check passed unread carry outputs"; exit 1; fi
	cp $(CARRY_DIR)/before.json $(CARRY_DIR)/after.json
	$(PYTHON) scripts/cut_carry_outs.py --top chains $(CARRY_DIR)/after.json | tee $(CARRY_DIR)/cut.log
	$(PYTHON) scripts/cut_carry_outs.py --top chains --check $(CARRY_DIR)/after.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); cells = design["modules"]["chains"]["cells"]; \
		reads = {b for c in cells.values() for p, bits in c["connections"].items() if p == "CIN" for b in bits}; \
		cell = next(c for n, c in sorted(cells.items()) if c["type"] == "CCU2C" and c["connections"]["COUT"][0] in reads); \
		cell["connections"]["COUT"] = ["x"]; json.dump(design, open(sys.argv[2], "w"))' $(CARRY_DIR)/after.json $(CARRY_DIR)/bad.json
	@if $(PYTHON) scripts/cut_carry_outs.py --top chains --check $(CARRY_DIR)/bad.json > $(CARRY_DIR)/bad.log; then \
		cat $(CARRY_DIR)/bad.log; echo "cut-carry-outs-selftest: FAIL, the check passed a cut carry that fed the chain"; exit 1; fi
	@grep -q "carry inputs are undriven" $(CARRY_DIR)/bad.log || { cat $(CARRY_DIR)/bad.log; \
		echo "cut-carry-outs-selftest: FAIL, the cut carry failed for another reason"; exit 1; }
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CARRY_DIR)/before.json --pack-only --log $(CARRY_DIR)/before-pack.log > /dev/null 2>&1
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CARRY_DIR)/after.json --pack-only --log $(CARRY_DIR)/after-pack.log > /dev/null 2>&1
	@cut=$$(sed -n "s/^cut-carry-outs: \([0-9]*\) unread.*/\1/p" $(CARRY_DIR)/cut.log); \
		before=$$(sed -n "s/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p" $(CARRY_DIR)/before-pack.log); \
		after=$$(sed -n "s/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p" $(CARRY_DIR)/after-pack.log); \
		echo "cut-carry-outs-selftest: $$cut carry outputs cut, TRELLIS_COMB $$before before and $$after after"; \
		[ -n "$$cut" ] && [ "$$cut" -gt 0 ] && [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -eq $$((before - 2 * cut)) ] \
		|| { echo "cut-carry-outs-selftest: FAIL, the packer did not drop two cells for each cut carry output"; exit 1; }
	@echo "cut-carry-outs-selftest: the check caught the unread and the wrongly cut carry outputs, and the packer dropped the feed-outs"

# The far-cell check must fail on a placement with one flip-flop planted in
# the far corner, and pass once flow/pull_far_cells.py has run after the plant
FAR_DIR := $(BUILD)/far

.PHONY: pull-far-cells-selftest
pull-far-cells-selftest:
	@mkdir -p $(FAR_DIR)
	$(YOSYS) -q -p "read_verilog tests/cases/far/far.v; synth_ecp5 -top far -nowidelut -json $(FAR_DIR)/far.json"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(FAR_DIR)/far.json --placer static --pre-route tests/cases/far/plant.py \
		--write $(FAR_DIR)/planted.json --log $(FAR_DIR)/planted.log > $(FAR_DIR)/planted.out 2>&1 \
		|| { echo "pull-far-cells-selftest: nextpnr failed, see $(FAR_DIR)/planted.log"; exit 1; }
	@grep "^plant: " $(FAR_DIR)/planted.out || { echo "pull-far-cells-selftest: FAIL, nothing was planted"; exit 1; }
	@if $(PYTHON) scripts/far_cells.py --fail $(FAR_DIR)/planted.json; then \
		echo "pull-far-cells-selftest: FAIL, the check passed the planted far flip-flop"; exit 1; fi
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(FAR_DIR)/far.json --placer static --pre-route tests/cases/far/plant.py \
		--pre-route flow/pull_far_cells.py --write $(FAR_DIR)/pulled.json --log $(FAR_DIR)/pulled.log \
		> $(FAR_DIR)/pulled.out 2>&1 || { echo "pull-far-cells-selftest: nextpnr failed, see $(FAR_DIR)/pulled.log"; exit 1; }
	@grep "^pull-far-cells: 1 moved" $(FAR_DIR)/pulled.out || { cat $(FAR_DIR)/pulled.out | grep "^pull-far"; \
		echo "pull-far-cells-selftest: FAIL, the planted flip-flop was not moved"; exit 1; }
	$(PYTHON) scripts/far_cells.py --fail $(FAR_DIR)/pulled.json
	@echo "pull-far-cells-selftest: the check caught the planted far flip-flop, and the pull brought it back"

# Route two products without and with the local constant drivers: the check
# must fail on the first and pass on the second, which must also pack
CONSTANTS_DIR := $(BUILD)/constants

.PHONY: local-constants-selftest
local-constants-selftest:
	@mkdir -p $(CONSTANTS_DIR)
	$(YOSYS) -q -p "read_verilog tests/cases/constants/multiply.v; synth_ecp5 -top multiply -nowidelut -json $(CONSTANTS_DIR)/multiply.json"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CONSTANTS_DIR)/multiply.json --placer static --write $(CONSTANTS_DIR)/shared.json \
		--log $(CONSTANTS_DIR)/shared.log > /dev/null 2>&1 \
		|| { echo "local-constants-selftest: nextpnr failed, see $(CONSTANTS_DIR)/shared.log"; exit 1; }
	@if $(PYTHON) scripts/check_local_constants.py $(CONSTANTS_DIR)/shared.json; then \
		echo "local-constants-selftest: FAIL, the check passed multipliers on the shared constant nets"; exit 1; fi
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CONSTANTS_DIR)/multiply.json --placer static --pre-route flow/local_constants.py \
		--write $(CONSTANTS_DIR)/local.json --textcfg $(CONSTANTS_DIR)/local.config --log $(CONSTANTS_DIR)/local.log \
		> $(CONSTANTS_DIR)/local.out 2>&1 || { echo "local-constants-selftest: nextpnr failed, see $(CONSTANTS_DIR)/local.log"; exit 1; }
	@grep "^local-constants: 8 inputs moved onto 2 local drivers" $(CONSTANTS_DIR)/local.out \
		|| { grep "^local-constants" $(CONSTANTS_DIR)/local.out; echo "local-constants-selftest: FAIL, the inputs were not moved"; exit 1; }
	$(PYTHON) scripts/check_local_constants.py $(CONSTANTS_DIR)/local.json
	$(ECPPACK) $(CONSTANTS_DIR)/local.config $(CONSTANTS_DIR)/local.bit
	@echo "local-constants-selftest: the check caught the shared constants, and the local drivers route and pack"

# Pack
.PHONY: pack
pack: pack-$(VARIANT)

pack-%: $(BUILD)/synth/%/otf_top.json
	@echo "pack: $*"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
		--log $(BUILD)/synth/$*/pack.log
	@grep -q "Info: Packing IOs" $(BUILD)/synth/$*/pack.log || { echo "pack: log has no packing step"; exit 1; }

# The top-level testbench comes first, because the other files use its
# folders in their prerequisites
include flow/pnr.mk flow/top.mk
-include $(filter-out flow/pnr.mk flow/top.mk,$(wildcard flow/*.mk))

# Million-crossing run
.PHONY: million million-case
million: top-million
million-case: top-million-case

# Pins
.PHONY: check-pins
check-pins: shell-check-pins

# Planted faults
#
# Each live row of the table is a target of its own. The make in its copy of
# the tree finds this make's jobserver in MAKEFLAGS, which the named pipe of
# make 4.4 carries to every recipe, so the line needs no + and its output
# stays in one block.
FAULT_DIR     := $(abspath $(BUILD))/faults
FAULT_IDS     := $(shell $(PYTHON) scripts/plant_faults.py ids)
FAULT_TOP_IDS := $(shell $(PYTHON) scripts/plant_faults.py ids --check top-clockloss)
FAULT_FLAGS    =

.PHONY: mutations

mutation-%:
	$(PYTHON) scripts/plant_faults.py run --only $* --build $(FAULT_DIR) --timeout 3600 $(FAULT_FLAGS)

# The top-level faults use the recovery case of this build, which depends on
# no RTL file, instead of writing it again in every copy
$(addprefix mutation-,$(FAULT_TOP_IDS)): $(TOP_RECOVERY_CASE)/case.txt
$(addprefix mutation-,$(FAULT_TOP_IDS)): FAULT_FLAGS = --make-var TOP_RECOVERY_CASE=$(abspath $(TOP_RECOVERY_CASE)) \
	--assume-old $(abspath $(TOP_RECOVERY_CASE))/case.txt

mutations: $(addprefix mutation-,$(FAULT_IDS))
	$(PYTHON) scripts/plant_faults.py summary --build $(FAULT_DIR)

# Every operator of the list must have a candidate in every file of the
# table, and a constraint file without a clock must fail the check
.PHONY: faults-operators
faults-operators:
	$(PYTHON) scripts/plant_faults.py operators
	@mkdir -p $(FAULT_DIR)
	@echo "faults-operators: a constraint file without FREQUENCY lines must fail"
	grep -v "^FREQUENCY" constraints/otf_top.lpf > $(FAULT_DIR)/no-frequency.lpf
	@if $(PYTHON) scripts/plant_faults.py operators $(FAULT_DIR)/no-frequency.lpf > $(FAULT_DIR)/no-frequency.log 2>&1; then \
		cat $(FAULT_DIR)/no-frequency.log; echo "faults-operators: FAIL, the file without a clock passed"; exit 1; fi
	@grep -q "operators without a candidate: .*(frequency-change)" $(FAULT_DIR)/no-frequency.log \
		|| { cat $(FAULT_DIR)/no-frequency.log; echo "faults-operators: FAIL, it failed for another reason"; exit 1; }
	@echo "faults-operators: 2 passed, 0 failed"

# CI entry point
CI_CHECKS := lint lint-images model-test unit unit-selftest link-test bridge-test shell-clocks shell-clocks-selftest \
	shell-check-pins shell-check-pins-selftest top-ci top-backplane top-displaced top-bus-ci synth pack synth-images shell-same \
	mutations mac-registers mac-registers-selftest hold-selftest shell-lock-selftest crossings-selftest fourstate \
	fourstate-selftest check-synth-selftest tie-constant-d-selftest pair-flops-selftest fold-lone-controls-selftest cut-carry-outs-selftest netlist-equiv-selftest netlist-triplet netlist-triplet-selftest \
	pull-far-cells-selftest local-constants-selftest pnr-repeat-selftest triplet-lockstep triplet-lockstep-selftest \
	triplet-equiv triplet-equiv-selftest faults-operators top-randstart top-marker

# Start the longest chains first: the clock-loss run and the planted faults
# that run it again on their own builds, then synthesis and the other
# top-level runs. Short checks fill the remaining jobs.
CI_FIRST := top-ci mutations synth-images synth fourstate top-displaced top-bus-ci top-backplane
$(if $(filter-out $(CI_CHECKS),$(CI_FIRST)),$(error CI_FIRST names checks that CI_CHECKS lacks))

.PHONY: test
test: $(CI_FIRST) $(filter-out $(CI_FIRST),$(CI_CHECKS))
	@echo "test: all CI checks passed"
