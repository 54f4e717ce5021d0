# Readout: lint and out-of-context timing

READOUT_BUILD   := $(BUILD)/readout
READOUT_RTL     := rtl/otf_pkg.sv $(sort $(wildcard rtl/readout/otf_readout*.sv rtl/readout/otf_event_*.sv))
READOUT_SEED    ?= 1
READOUT_CLOCKS  := engine_clk osc_clk

# The pattern RAM file carries the DP16KD declaration that elaboration needs,
# since the cell library of yosys has none that read_slang can take.
READOUT_SYNTH_RTL := $(READOUT_RTL) rtl/engine/otf_pattern_ram.sv

.PHONY: readout-lint readout-ooc

readout-lint:
	@echo "readout-lint: otf_readout"
	verilator --lint-only -Wall --top-module otf_readout $(READOUT_RTL)

# Synthesis
$(READOUT_BUILD)/ooc/otf_readout.json: $(READOUT_SYNTH_RTL)
	@mkdir -p $(dir $@)
	@echo "readout-ooc: synthesis"
	$(YOSYS) -q -l $(dir $@)yosys.log -p "read_slang $(READOUT_SYNTH_RTL) --top otf_readout; \
		synth_ecp5 -top otf_readout -nowidelut -json $@.new; tee -q -o $(dir $@)stat.txt stat"
	mv $@.new $@

# Place and route at a third over both clocks
readout-ooc: $(READOUT_BUILD)/ooc/otf_readout.json
	@echo "readout-ooc: place and route, engine_clk 160 MHz, osc_clk 166 MHz, seed $(READOUT_SEED)"
	printf 'ctx.addClock("engine_clk", 160)\nctx.addClock("osc_clk", 166)\n' > $(READOUT_BUILD)/ooc/clocks.py
	rm -f $(READOUT_BUILD)/ooc/report.json
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --json $< --pre-pack $(READOUT_BUILD)/ooc/clocks.py \
		--seed $(READOUT_SEED) --report $(READOUT_BUILD)/ooc/report.json \
		--log $(READOUT_BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
		|| { echo "readout-ooc: nextpnr failed, see $(READOUT_BUILD)/ooc/nextpnr.log"; exit 1; }
	@grep -q "Program finished normally" $(READOUT_BUILD)/ooc/nextpnr.log || { echo "readout-ooc: no normal finish"; exit 1; }
	@for clock in $(READOUT_CLOCKS); do \
		line=$$(grep -E "Max frequency for clock +'$$clock'" $(READOUT_BUILD)/ooc/nextpnr.log | tail -n 1); \
		[ -n "$$line" ] || { echo "readout-ooc: clock $$clock not reported"; exit 1; }; \
		echo "readout-ooc: $${line#Info: }"; \
		echo "$$line" | grep -q "(PASS at" || { echo "readout-ooc: clock $$clock fails"; exit 1; }; \
	done
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_COMB|DP16KD|CCU2C|PFUMX|L6MUX21)" $(READOUT_BUILD)/ooc/stat.txt || true
	@echo "readout-ooc: both clocks met"
