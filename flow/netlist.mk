# Netlist smoke test

NETLIST_DIR     := $(BUILD)/netlist/$(VARIANT)
NETLIST_TOP_DIR := $(BUILD)/netlist/top
NETLIST_V       := $(NETLIST_DIR)/otf_top_fast.v
NETLIST_CELLS   := $(shell yosys-config --datdir)/ecp5
NETLIST_MODELS  := $(shell yosys-config --datdir)/simcells.v $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh tb/netlist/DP16KD.v \
	tb/netlist/MULT18X18D.v $(sort $(wildcard sim/ecp5/*.v))
NETLIST_DUT     := $(RTL_PKG) tb/netlist/otf_top.sv $(NETLIST_V) $(NETLIST_MODELS)
NETLIST_CASE_prompt    := short
NETLIST_CASE_displaced := displaced_short
NETLIST_JOBS    ?= 3

.PHONY: netlist netlist-prompt netlist-displaced netlist-synth netlist-sim netlist-top netlist-selftest \
	netlist-models netlist-models-selftest netlist-network netlist-triplet netlist-triplet-selftest

# Synthesize the shell as make synth does, around the top level with the
# testbench's timers, and join it to the engine of make synth
NETLIST_SHELL_DIR := $(BUILD)/netlist/shell

$(NETLIST_SHELL_DIR)/sources.sha: $(ENGINE_PORTS) FORCE
	@mkdir -p $(NETLIST_SHELL_DIR)
	@{ $(YOSYS) -V; sha256sum $(SHELL_RTL) tb/netlist/otf_top_fast.sv flow/synth.tcl scripts/tie_constant_d.py \
		scripts/fold_lone_controls.py scripts/netlist_rewrite.py; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(NETLIST_SHELL_DIR)/shell.json: $(NETLIST_SHELL_DIR)/sources.sha
	@echo "netlist: synthesizing the shell with the testbench's timers"
	RTL="$(SHELL_RTL) tb/netlist/otf_top_fast.sv" CELLS_BB=$(CELLS_BB) TOP=otf_top_fast STAGE=shell OUT=$(NETLIST_SHELL_DIR) \
		flock $(NETLIST_SHELL_DIR)/lock $(YOSYS) -q -l $(NETLIST_SHELL_DIR)/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/check_synth.py $(NETLIST_SHELL_DIR)/yosys.log $(NETLIST_SHELL_DIR)/stat.json

$(NETLIST_DIR)/otf_top.json: $(NETLIST_SHELL_DIR)/shell.json $(BUILD)/synth/$(VARIANT)/engine/engine.json
	@mkdir -p $(NETLIST_DIR)
	@echo "netlist: joining the engine of $(VARIANT)"
	TOP=otf_top_fast STAGE=join SHELL_JSON=$(NETLIST_SHELL_DIR)/shell.json ENGINE_JSON=$(BUILD)/synth/$(VARIANT)/engine/engine.json \
		OUT=$(NETLIST_DIR) $(YOSYS) -q -l $(NETLIST_DIR)/yosys.log -c flow/synth.tcl
	$(PYTHON) scripts/check_synth.py $(NETLIST_DIR)/yosys.log $(NETLIST_DIR)/stat.json $(TRIPLETS)
	$(PYTHON) scripts/tie_constant_d.py --top otf_top_fast $@ || { rm -f $@; exit 1; }
	$(PYTHON) scripts/fold_lone_controls.py --top otf_top_fast $@ && \
		$(PYTHON) scripts/fold_lone_controls.py --top otf_top_fast --check $@ || { rm -f $@; exit 1; }

# Write the mapped netlist
$(NETLIST_V): $(NETLIST_DIR)/otf_top.json
	@echo "netlist: writing $@"
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@.new"
	mv $@.new $@

netlist-synth: $(NETLIST_V)

# Run the short case through the top-level testbench's build and run macro,
# with the netlist in place of the RTL
netlist-top: $(TOP_SIM)
	$(call top_run,netlist-$(VARIANT),$(TOP_CASES)/$(NETLIST_CASE_$(IMAGE)),+scenario=short)

# Read the cell library without its flip-flop and I/O includes, which no
# netlist cell needs. Compile the generated code at -O1, because at the
# default -Os its 655 MB of C++ take well over half an hour.
NETLIST_JOBS ?= 3

netlist-sim: $(NETLIST_V)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory top-build netlist-top TOP_DIR=$(NETLIST_TOP_DIR) TOP_DUT="$(NETLIST_DUT)" \
		TOP_VERILATOR_FLAGS="--verilate-jobs $(NETLIST_JOBS) +define+NO_INCLUDES" TOP_MAKE_FLAGS="OPT_FAST=-O1" || exit 1; \
	echo "netlist: $(VARIANT) passed in $$(( $$(date +%s) - start )) s, build included"

netlist-prompt:
	$(MAKE) --no-print-directory netlist-sim IMAGE=prompt TRIPLETS=10

netlist-displaced:
	$(MAKE) --no-print-directory netlist-sim IMAGE=displaced TRIPLETS=10

netlist:
	$(MAKE) --no-print-directory netlist-prompt
	$(MAKE) --no-print-directory netlist-displaced
	@echo "netlist: both images match the model"

# Corrupt one expected word of the short case, and expect the netlist run to fail on it
NETLIST_BAD := $(BUILD)/netlist/selftest
netlist-selftest:
	@test -x $(NETLIST_TOP_DIR)/obj-$(VARIANT)/tb_top || { echo "netlist-selftest: run make netlist-sim first"; exit 1; }
	@rm -rf $(NETLIST_BAD) && mkdir -p $(NETLIST_BAD)
	cp -r $(TOP_CASES)/$(NETLIST_CASE_$(IMAGE)) $(NETLIST_BAD)/corrupt
	$(PYTHON) tb/top/corrupt_case.py $(NETLIST_BAD)/corrupt
	@echo "netlist-selftest: corrupted expected word, the run must fail"
	! timeout 1800 $(NETLIST_TOP_DIR)/obj-$(VARIANT)/tb_top +case=$(NETLIST_BAD)/corrupt +lead_orbits=$(TOP_LEAD) \
		+scenario=short > $(NETLIST_BAD)/corrupt.log 2>&1
	grep "^top: ERROR BX .* candidates" $(NETLIST_BAD)/corrupt.log
	grep -q "^top: FAIL" $(NETLIST_BAD)/corrupt.log
	@echo "netlist-selftest: the corrupted word was caught"

# Compare the block RAM models with the RTL's own models on random traffic.
# Port B and the readout blocks must agree in every cycle after the first
# two, where the RTL models start unknown. Port A of the pattern RAM is
# counted only, because the RTL model gives the old word on a write and the
# block, in NORMAL mode, holds its last read.
NETLIST_MODELS_DIR := $(BUILD)/netlist/models
NETLIST_RAMS       := rtl/readout/otf_readout_ram.sv rtl/readout/otf_readout_fifo_ram.sv

netlist-models:
	@mkdir -p $(NETLIST_MODELS_DIR)
	@echo "netlist-models: RTL models and block models on the same traffic"
	iverilog -g2012 -s tb_block_models -o $(NETLIST_MODELS_DIR)/rtl.vvp rtl/engine/otf_pattern_ram.sv $(NETLIST_RAMS) \
		tb/netlist/tb_block_models.sv
	awk '/^`ifdef SYNTHESIS/ { n++ } n < 2' rtl/engine/otf_pattern_ram.sv > $(NETLIST_MODELS_DIR)/otf_pattern_ram.sv
	iverilog -g2012 -DSYNTHESIS -s tb_block_models -o $(NETLIST_MODELS_DIR)/block.vvp \
		$(NETLIST_MODELS_DIR)/otf_pattern_ram.sv $(NETLIST_RAMS) tb/netlist/DP16KD.v tb/netlist/tb_block_models.sv
	vvp -n $(NETLIST_MODELS_DIR)/rtl.vvp +out=$(NETLIST_MODELS_DIR)/rtl.txt > /dev/null
	vvp -n $(NETLIST_MODELS_DIR)/block.vvp +out=$(NETLIST_MODELS_DIR)/block.txt > /dev/null
	$(PYTHON) tb/netlist/compare_models.py $(NETLIST_MODELS_DIR)/rtl.txt $(NETLIST_MODELS_DIR)/block.txt

# Change one word of the block models' log, and expect the comparison to fail
netlist-models-selftest: netlist-models
	awk '$$2 == "A" && ++n == 1000 { $$7 = ($$7 ~ /^7/ ? "6" : "7") substr($$7, 2) } { print }' \
		$(NETLIST_MODELS_DIR)/block.txt > $(NETLIST_MODELS_DIR)/planted.txt
	@! cmp -s $(NETLIST_MODELS_DIR)/block.txt $(NETLIST_MODELS_DIR)/planted.txt \
		|| { echo "netlist-models-selftest: the planted change did not apply"; exit 1; }
	! $(PYTHON) tb/netlist/compare_models.py $(NETLIST_MODELS_DIR)/rtl.txt $(NETLIST_MODELS_DIR)/planted.txt \
		> $(NETLIST_MODELS_DIR)/planted.log
	grep -q "^netlist-models: FAIL" $(NETLIST_MODELS_DIR)/planted.log
	@echo "netlist-models-selftest: the changed word was caught"

# Run the network's unit testbench on its synthesis branch, with the 98
# MULT18X18D blocks in place of the inferred multiply
NETLIST_NETWORK_DIR := $(BUILD)/netlist/network

netlist-network:
	@mkdir -p $(NETLIST_NETWORK_DIR)
	$(MAKE) --no-print-directory $(UNIT_VECTORS)/network.hex
	@echo "netlist-network: verilating tb_network with SYNTHESIS defined"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 +define+SYNTHESIS --top-module tb_network \
		-Mdir $(NETLIST_NETWORK_DIR)/obj -o ../sim -y rtl/engine $(UNIT_PKG) tb/netlist/MULT18X18D.v tb/unit/tb_network.sv \
		> $(NETLIST_NETWORK_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_NETWORK_DIR)/build.log; exit 1; }
	set -o pipefail; timeout 300 $(NETLIST_NETWORK_DIR)/sim +vectors=$(UNIT_VECTORS)/network.hex +seed=$(UNIT_SEED) \
		| tee $(NETLIST_NETWORK_DIR)/run.log
	@grep -q "^PASS tb_network:" $(NETLIST_NETWORK_DIR)/run.log || { echo "netlist-network: no PASS line"; exit 1; }

# Run the triplet's unit testbench on its synthesis branch: the adders as
# CCU2C chains with the Yosys cell model, the even layers dropped on the
# chains' C input, the pattern RAMs as DP16KD blocks and the mean RAMs as
# TRELLIS_DPR16X4 cells. The black-box declarations that follow each module
# are cut off, so that the models take their place.
NETLIST_TRIPLET_DIR := $(BUILD)/netlist/triplet
NETLIST_CARRY       := $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh

netlist-triplet:
	@mkdir -p $(NETLIST_TRIPLET_DIR)
	$(MAKE) --no-print-directory $(UNIT_VECTORS)/triplet.hex
	awk '/^`ifdef SYNTHESIS/ { n++ } n < 2' rtl/engine/otf_pattern_ram.sv > $(NETLIST_TRIPLET_DIR)/otf_pattern_ram.sv
	awk '/^`ifdef SYNTHESIS/ { n++ } n < 2' rtl/engine/otf_mean_ram.sv > $(NETLIST_TRIPLET_DIR)/otf_mean_ram.sv
	awk '/^endmodule/ { print; exit } { print }' $(TRIPLET_RTL) > $(NETLIST_TRIPLET_DIR)/otf_triplet.sv
	@echo "netlist-triplet: verilating tb_triplet with SYNTHESIS defined"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 +define+SYNTHESIS +define+NO_INCLUDES \
		--top-module tb_triplet -Mdir $(NETLIST_TRIPLET_DIR)/obj -o ../sim $(UNIT_PKG) $(NETLIST_TRIPLET_DIR)/otf_triplet.sv \
		$(NETLIST_TRIPLET_DIR)/otf_pattern_ram.sv $(NETLIST_TRIPLET_DIR)/otf_mean_ram.sv $(NETLIST_CARRY) tb/netlist/DP16KD.v $(TRIPLET_TB) \
		> $(NETLIST_TRIPLET_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_TRIPLET_DIR)/build.log; exit 1; }
	set -o pipefail; timeout 300 $(NETLIST_TRIPLET_DIR)/sim +vectors=$(UNIT_VECTORS)/triplet.hex +seed=$(UNIT_SEED) \
		| tee $(NETLIST_TRIPLET_DIR)/run.log
	@grep -q "^PASS tb_triplet:" $(NETLIST_TRIPLET_DIR)/run.log || { echo "netlist-triplet: no PASS line"; exit 1; }

TRIPLET_TB  ?= tb/unit/tb_triplet.sv
TRIPLET_RTL ?= rtl/engine/otf_triplet.sv

# The same run with the carry LUT of the chains set back to the plain adder
# (0x96AA), which ignores the drop of the even layers, must fail
netlist-triplet-selftest:
	@mkdir -p $(NETLIST_TRIPLET_DIR)/planted
	sed 's/16.hC6CC/16'"'"'h96AA/' rtl/engine/otf_triplet.sv > $(NETLIST_TRIPLET_DIR)/planted/source.sv
	@! cmp -s rtl/engine/otf_triplet.sv $(NETLIST_TRIPLET_DIR)/planted/source.sv \
		|| { echo "netlist-triplet-selftest: the planted change did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory netlist-triplet NETLIST_TRIPLET_DIR=$(NETLIST_TRIPLET_DIR)/planted \
		TRIPLET_RTL=$(NETLIST_TRIPLET_DIR)/planted/source.sv > $(NETLIST_TRIPLET_DIR)/planted.log 2>&1; then \
		tail -5 $(NETLIST_TRIPLET_DIR)/planted.log; echo "netlist-triplet-selftest: FAIL, the plain adder passed"; exit 1; fi
	@grep -q "FAIL\|mismatch" $(NETLIST_TRIPLET_DIR)/planted.log || { tail -20 $(NETLIST_TRIPLET_DIR)/planted.log; \
		echo "netlist-triplet-selftest: FAIL, the planted run failed for another reason"; exit 1; }
	@echo "netlist-triplet-selftest: the plain adder was caught"
