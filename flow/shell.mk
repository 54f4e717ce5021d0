# Shell: clock structure test, pins, clocking and top-level lint

SHELL_BUILD := $(BUILD)/shell
CELLS_BB    ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Clock structure test
CLOCKTEST_DIR     := $(SHELL_BUILD)/clocktest
CLOCKTEST_DEFINES ?=

.PHONY: clocktest
clocktest:
	@mkdir -p $(CLOCKTEST_DIR)
	@echo "clocktest: synthesis $(CLOCKTEST_DEFINES)"
	$(YOSYS) -q -l $(CLOCKTEST_DIR)/yosys.log -p "read_slang $(CLOCKTEST_DEFINES) -v $(CELLS_BB) \
		flow/clocktest/clocktest_top.sv --top clocktest_top; \
		synth_ecp5 -top clocktest_top -json $(CLOCKTEST_DIR)/clocktest.json"
	@echo "clocktest: place and route"
	rm -f $(CLOCKTEST_DIR)/report.json
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(CLOCKTEST_DIR)/clocktest.json --lpf flow/clocktest/clocktest.lpf \
		--seed 1 --textcfg $(CLOCKTEST_DIR)/clocktest.config --report $(CLOCKTEST_DIR)/report.json \
		--log $(CLOCKTEST_DIR)/nextpnr.log > /dev/null \
		|| { echo "clocktest: nextpnr failed, see $(CLOCKTEST_DIR)/nextpnr.log"; exit 1; }
	$(PYTHON) flow/clocktest/check_clocktest.py --log $(CLOCKTEST_DIR)/nextpnr.log \
		--report $(CLOCKTEST_DIR)/report.json --config $(CLOCKTEST_DIR)/clocktest.config
	@echo "clocktest: pack"
	$(ECPPACK) --compress $(CLOCKTEST_DIR)/clocktest.config $(CLOCKTEST_DIR)/clocktest.bit

# Pins
.PHONY: shell-check-pins shell-check-pins-selftest
shell-check-pins:
	@echo "shell-check-pins: $(LPF) against otf_top, the Trellis database and doc/pins.rst"
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --top rtl/shell/otf_top.sv --doc doc/pins.rst

# Each line of the fault list breaks one rule in a copy of the LPF, and the check must fail on it
shell-check-pins-selftest:
	@mkdir -p $(SHELL_BUILD)/pins
	@set -e; count=0; \
	while IFS='|' read -r label edit; do \
		count=$$((count + 1)); \
		sed -e "$$edit" $(LPF) > $(SHELL_BUILD)/pins/broken.lpf; \
		if cmp -s $(LPF) $(SHELL_BUILD)/pins/broken.lpf; then \
			echo "shell-check-pins-selftest: FAIL, edit for '$$label' changed nothing"; exit 1; fi; \
		if $(PYTHON) scripts/check_pins.py --lpf $(SHELL_BUILD)/pins/broken.lpf \
			> $(SHELL_BUILD)/pins/fault$$count.log 2>&1; then \
			echo "shell-check-pins-selftest: FAIL, '$$label' was not caught"; exit 1; fi; \
		echo "shell-check-pins-selftest: caught $$label: $$(grep -m1 'FAIL' $(SHELL_BUILD)/pins/fault$$count.log)"; \
	done < tests/cases/pin_faults.txt; \
	test $$count -gt 0 || { echo "shell-check-pins-selftest: FAIL, no faults listed"; exit 1; }; \
	sed -e 's/     - P27 \/ P26/     - P26 \/ P27/' doc/pins.rst > $(SHELL_BUILD)/pins/broken.rst; \
	if $(PYTHON) scripts/check_pins.py --doc $(SHELL_BUILD)/pins/broken.rst \
		> $(SHELL_BUILD)/pins/doc.log 2>&1; then \
		echo "shell-check-pins-selftest: FAIL, a document that disagrees was not caught"; exit 1; fi; \
	echo "shell-check-pins-selftest: caught document mismatch: $$(grep -m1 'FAIL' $(SHELL_BUILD)/pins/doc.log)"; \
	echo "shell-check-pins-selftest: $$((count + 1)) passed, 0 failed"

# Clock models and sequencer
CLOCKS_SOURCES := tb/clocks/otf_clocks_tb.sv rtl/shell/otf_reset_sync.sv rtl/shell/otf_clocks.sv \
	rtl/shell/otf_monitor.sv sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v sim/ecp5/ECLKSYNCB.v sim/ecp5/ECLKBRIDGECS.v sim/ecp5/CLKDIVF.v
CLOCKS_DEFINES ?=

.PHONY: shell-lint shell-clocks shell-clocks-icarus shell-clocks-verilator shell-clocks-selftest
shell-lint:
	@echo "shell-lint: otf_clocks and the clock primitive models"
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module otf_clocks rtl/shell/otf_clocks.sv \
		sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v sim/ecp5/ECLKSYNCB.v sim/ecp5/ECLKBRIDGECS.v sim/ecp5/CLKDIVF.v
	@echo "shell-lint: otf_monitor"
	verilator --lint-only -Wall --top-module otf_monitor rtl/shell/otf_monitor.sv
	verilator --lint-only -Wall sim/ecp5/DELAYG.v
	@echo "shell-lint: otf_top"
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ps/1ps --top-module otf_top \
		$(RTL) sim/ecp5/*.v

shell-clocks: shell-clocks-verilator shell-clocks-icarus

shell-clocks-verilator:
	@mkdir -p $(SHELL_BUILD)/clocks-verilator
	@echo "shell-clocks-verilator: build"
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 $(CLOCKS_DEFINES) \
		--top-module otf_clocks_tb -Mdir $(SHELL_BUILD)/clocks-verilator $(CLOCKS_SOURCES) \
		> $(SHELL_BUILD)/clocks-verilator/build.log
	$(SHELL_BUILD)/clocks-verilator/Votf_clocks_tb | tee $(SHELL_BUILD)/clocks-verilator/run.log
	@grep -q "otf_clocks_tb: PASS" $(SHELL_BUILD)/clocks-verilator/run.log

shell-clocks-icarus:
	@mkdir -p $(SHELL_BUILD)/clocks-icarus
	@echo "shell-clocks-icarus: build"
	iverilog -g2012 $(CLOCKS_DEFINES) -o $(SHELL_BUILD)/clocks-icarus/tb.vvp $(CLOCKS_SOURCES)
	vvp -n $(SHELL_BUILD)/clocks-icarus/tb.vvp | tee $(SHELL_BUILD)/clocks-icarus/run.log
	@grep -q "otf_clocks_tb: PASS" $(SHELL_BUILD)/clocks-icarus/run.log

# A planted period error and a planted recovery mask must each make the testbench fail
shell-clocks-selftest:
	@mkdir -p $(SHELL_BUILD)/clocks-selftest
	@for plant in PLANT_ERROR PLANT_MONITOR; do \
		echo "shell-clocks-selftest: $$plant, the testbench must fail"; \
		iverilog -g2012 -D$$plant -o $(SHELL_BUILD)/clocks-selftest/$$plant.vvp $(CLOCKS_SOURCES) || exit 1; \
		if vvp -n $(SHELL_BUILD)/clocks-selftest/$$plant.vvp > $(SHELL_BUILD)/clocks-selftest/$$plant.log 2>&1 \
			&& ! grep -q "otf_clocks_tb: FAIL" $(SHELL_BUILD)/clocks-selftest/$$plant.log; then \
			echo "shell-clocks-selftest: FAIL, $$plant not caught"; exit 1; fi; \
		grep -m1 "FAIL at" $(SHELL_BUILD)/clocks-selftest/$$plant.log || exit 1; \
	done
	@echo "shell-clocks-selftest: both planted errors caught"

# Out-of-context timing of the monitor at a third over osc_clk and bx_clk
MONITOR_OOC := $(SHELL_BUILD)/monitor-ooc
MONITOR_MHZ ?= 166.7

.PHONY: shell-monitor-ooc
shell-monitor-ooc:
	@mkdir -p $(MONITOR_OOC)
	@echo "shell-monitor-ooc: synthesis"
	$(YOSYS) -q -l $(MONITOR_OOC)/synth.log -p "read_slang rtl/shell/otf_monitor.sv --top otf_monitor; \
		synth_ecp5 -top otf_monitor -json $(MONITOR_OOC)/monitor.json"
	printf 'ctx.addClock("osc_clk", $(MONITOR_MHZ))\nctx.addClock("bx_clk", 53.3)\n' > $(MONITOR_OOC)/clocks.py
	@echo "shell-monitor-ooc: place and route"
	rm -f $(MONITOR_OOC)/report.json
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --seed 1 --json $(MONITOR_OOC)/monitor.json \
		--pre-pack $(MONITOR_OOC)/clocks.py --report $(MONITOR_OOC)/report.json \
		--log $(MONITOR_OOC)/pnr.log > /dev/null 2>&1 || true
	@grep -q "Program finished normally" $(MONITOR_OOC)/pnr.log || { echo "shell-monitor-ooc: nextpnr failed"; exit 1; }
	@for clock in osc_clk bx_clk; do \
		line=$$(grep -E "Max frequency for clock +'$$clock'" $(MONITOR_OOC)/pnr.log | tail -1); \
		echo "shell-monitor-ooc: $${line#*: }"; \
		echo "$$line" | grep -q "(PASS at" || { echo "shell-monitor-ooc: $$clock not met or not reported"; exit 1; }; \
	done

# Whole top level through synthesis. SHELL_DROP and SHELL_STUBS swap a unit
# for a stand-in under build/shell while the units are not yet joined.
SHELL_DROP  ?=
SHELL_STUBS ?=
SHELL_SYNTH := $(SHELL_BUILD)/synth-$(VARIANT)

.PHONY: shell-synth
shell-synth:
	@mkdir -p $(SHELL_SYNTH)
	@echo "shell-synth: otf_top IMAGE=$(IMAGE_VALUE) TRIPLETS=$(TRIPLETS)"
	$(YOSYS) -q -l $(SHELL_SYNTH)/yosys.log -p "read_slang $(filter-out $(SHELL_DROP),$(RTL)) $(SHELL_STUBS) \
		--top otf_top -G IMAGE=$(IMAGE_VALUE) -G TRIPLETS=$(TRIPLETS) -v $(CELLS_BB); \
		synth_ecp5 -top otf_top -nowidelut -json $(SHELL_SYNTH)/otf_top.json; \
		tee -q -o $(SHELL_SYNTH)/stat.txt stat"
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|ECLKSYNCB|ECLKBRIDGECS|CLKDIVF|DELAYF|DELAYG|IDDRX2F|ODDRX2F" \
		$(SHELL_SYNTH)/stat.txt | sort | uniq
	@echo "shell-synth: packing"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(SHELL_SYNTH)/otf_top.json --lpf $(LPF) --pack-only \
		--log $(SHELL_SYNTH)/pack.log > /dev/null
	@grep -E "Promoted" $(SHELL_SYNTH)/pack.log

# Domain resets of the joined top level, in Icarus at one triplet
TOP_RESET_SOURCES := tb/clocks/otf_top_reset_tb.sv $(RTL) sim/ecp5/*.v

.PHONY: shell-top-reset shell-top-reset-selftest
shell-top-reset:
	@mkdir -p $(SHELL_BUILD)/top-reset
	@echo "shell-top-reset: build"
	iverilog -g2012 -o $(SHELL_BUILD)/top-reset/tb.vvp $(TOP_RESET_SOURCES) 2> $(SHELL_BUILD)/top-reset/build.log
	vvp -n $(SHELL_BUILD)/top-reset/tb.vvp | tee $(SHELL_BUILD)/top-reset/run.log
	@grep -q "otf_top_reset_tb: PASS" $(SHELL_BUILD)/top-reset/run.log

shell-top-reset-selftest:
	@mkdir -p $(SHELL_BUILD)/top-reset-selftest
	@echo "shell-top-reset-selftest: planted reset expectation, the testbench must fail"
	iverilog -g2012 -DPLANT_ERROR -o $(SHELL_BUILD)/top-reset-selftest/tb.vvp $(TOP_RESET_SOURCES) \
		2> $(SHELL_BUILD)/top-reset-selftest/build.log
	@if vvp -n $(SHELL_BUILD)/top-reset-selftest/tb.vvp > $(SHELL_BUILD)/top-reset-selftest/run.log 2>&1 \
		&& ! grep -q "otf_top_reset_tb: FAIL" $(SHELL_BUILD)/top-reset-selftest/run.log; then \
		echo "shell-top-reset-selftest: FAIL, planted error not caught"; exit 1; fi
	@grep -m1 "FAIL" $(SHELL_BUILD)/top-reset-selftest/run.log
	@echo "shell-top-reset-selftest: planted error caught"
