# Host bridge, register bus crossing and engine shell

SHELL := /bin/bash
BUILD ?= build

BRIDGE_DIR   := $(BUILD)/bridge
BRIDGE_PKG   := rtl/otf_pkg.sv rtl/otf_copy.sv
BRIDGE_RTL   := rtl/shell/otf_usb_bridge.sv rtl/shell/otf_bus_cdc.sv rtl/shell/otf_engine_shell.sv
BRIDGE_UNITS := tb/shell/otf_engine_stub.sv tb/shell/otf_link_check_stub.sv
BRIDGE_LINK  := rtl/link/otf_link_check.sv rtl/link/otf_link_crc.sv

BRIDGE_USB_SOURCES   := $(BRIDGE_PKG) rtl/shell/otf_usb_bridge.sv rtl/shell/otf_bus_cdc.sv \
                        tb/shell/bridge_fifo_model.sv tb/shell/tb_usb_bridge.sv
BRIDGE_CDC_SOURCES   := rtl/shell/otf_bus_cdc.sv tb/shell/tb_bus_cdc.sv
BRIDGE_SHELL_SOURCES := $(BRIDGE_PKG) rtl/shell/otf_engine_shell.sv \
                        $(BRIDGE_UNITS) tb/shell/tb_engine_shell.sv
BRIDGE_LINK_SOURCES  := $(BRIDGE_PKG) rtl/shell/otf_engine_shell.sv tb/shell/otf_engine_stub.sv \
                        $(BRIDGE_LINK) tb/shell/tb_engine_shell.sv
BRIDGE_PLAYBACK_SOURCES := $(BRIDGE_PKG) rtl/shell/otf_playback.sv tb/shell/tb_playback.sv
BRIDGE_RESET_WRITE_SOURCES := $(BRIDGE_PKG) rtl/shell/otf_bus_cdc.sv rtl/shell/otf_engine_shell.sv \
                        $(sort $(wildcard rtl/engine/*.sv)) $(BRIDGE_LINK) tb/shell/tb_engine_reset_write.sv

# Testbenches drive inputs with nonblocking assignments from initial blocks
# and run clocks whose periods change at run time, so those two warnings are
# expected in testbench builds. RTL lint stays at -Wall.
BRIDGE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-INITIALDLY -Wno-ZERODLY
BRIDGE_IVERILOG  := iverilog -g2012

.PHONY: bridge-test bridge-lint bridge-usb bridge-cdc bridge-shell bridge-shell-link bridge-reset-write \
        bridge-answer-selftest bridge-playback bridge-usb-mutant bridge-cdc-mutant bridge-shell-mutant bridge-reset-write-mutant \
        bridge-playback-mutant bridge-ooc

bridge-test: bridge-lint bridge-usb bridge-cdc bridge-shell bridge-shell-link bridge-reset-write \
             bridge-answer-selftest bridge-playback bridge-usb-mutant bridge-cdc-mutant bridge-shell-mutant bridge-reset-write-mutant \
             bridge-playback-mutant
	@echo "bridge-test: all bridge checks passed"

bridge-lint:
	@for top in otf_usb_bridge otf_bus_cdc otf_engine_shell; do \
		echo "bridge-lint: verilator -Wall on $$top"; \
		verilator --lint-only -Wall tb/shell/lint.vlt $(BRIDGE_PKG) $(BRIDGE_RTL) \
			tb/shell/otf_engine_stub.sv $(BRIDGE_LINK) \
			--top-module $$top || exit 1; \
	done

# Build and run one testbench in both simulators and require its PASS line.
# Arguments: run name, top module, sources.
define bridge_run
	@mkdir -p $(BRIDGE_DIR)/$(1)
	@echo "$(1): Verilator build"
	@$(BRIDGE_VERILATOR) -Mdir $(BRIDGE_DIR)/$(1)/verilator --top-module $(2) -o $(2) $(3) \
		> $(BRIDGE_DIR)/$(1)/verilator-build.log 2>&1 \
		|| { cat $(BRIDGE_DIR)/$(1)/verilator-build.log; exit 1; }
	@echo "$(1): Verilator run"
	@set -o pipefail; $(BRIDGE_DIR)/$(1)/verilator/$(2) | tee $(BRIDGE_DIR)/$(1)/verilator.log
	@grep -q "^$(2): PASS" $(BRIDGE_DIR)/$(1)/verilator.log
	@echo "$(1): Icarus build"
	@$(BRIDGE_IVERILOG) -o $(BRIDGE_DIR)/$(1)/$(2).vvp -s $(2) $(3) \
		> $(BRIDGE_DIR)/$(1)/icarus-build.log 2>&1 \
		|| { cat $(BRIDGE_DIR)/$(1)/icarus-build.log; exit 1; }
	@echo "$(1): Icarus run"
	@set -o pipefail; vvp -n $(BRIDGE_DIR)/$(1)/$(2).vvp | tee $(BRIDGE_DIR)/$(1)/icarus.log
	@grep -q "^$(2): PASS" $(BRIDGE_DIR)/$(1)/icarus.log
	@echo "$(1): passed in Verilator and Icarus"
endef

# Plant one fault in a copy of an RTL file and require the testbench to fail
# in Verilator. Arguments: run name, top module, RTL file, sed expression,
# sources other than the RTL file.
define bridge_mutant
	@mkdir -p $(BRIDGE_DIR)/$(1)
	@sed "$(4)" $(3) > $(BRIDGE_DIR)/$(1)/$(notdir $(3))
	@if cmp -s $(3) $(BRIDGE_DIR)/$(1)/$(notdir $(3)); then \
		echo "$(1): the planted fault did not change $(3)"; exit 1; fi
	@echo "$(1): planted fault"
	@diff $(3) $(BRIDGE_DIR)/$(1)/$(notdir $(3)) || true
	@$(BRIDGE_VERILATOR) -Mdir $(BRIDGE_DIR)/$(1)/verilator --top-module $(2) -o $(2) \
		$(filter $(BRIDGE_PKG),$(5)) $(BRIDGE_DIR)/$(1)/$(notdir $(3)) $(filter-out $(BRIDGE_PKG) $(3),$(5)) \
		> $(BRIDGE_DIR)/$(1)/verilator-build.log 2>&1 \
		|| { cat $(BRIDGE_DIR)/$(1)/verilator-build.log; exit 1; }
	@$(BRIDGE_DIR)/$(1)/verilator/$(2) > $(BRIDGE_DIR)/$(1)/verilator.log 2>&1; \
		status=$$?; grep -m 3 -E "ERROR|FAIL" $(BRIDGE_DIR)/$(1)/verilator.log; \
		if [ $$status -eq 0 ] || ! grep -q "^.*$(2): FAIL" $(BRIDGE_DIR)/$(1)/verilator.log; then \
			echo "$(1): the testbench missed the planted fault"; exit 1; fi
	@echo "$(1): the testbench caught the planted fault"
endef

bridge-usb:
	$(call bridge_run,bridge-usb,tb_usb_bridge,$(BRIDGE_USB_SOURCES))

bridge-cdc:
	$(call bridge_run,bridge-cdc,tb_bus_cdc,$(BRIDGE_CDC_SOURCES))

bridge-shell:
	$(call bridge_run,bridge-shell,tb_engine_shell,$(BRIDGE_SHELL_SOURCES))

# Run the shell testbench on the link check of the link area. Icarus does not
# take its packed array parameters, so this run is Verilator only.
bridge-shell-link:
	@mkdir -p $(BRIDGE_DIR)/bridge-shell-link
	@echo "bridge-shell-link: Verilator build"
	@$(BRIDGE_VERILATOR) -Mdir $(BRIDGE_DIR)/bridge-shell-link/verilator --top-module tb_engine_shell \
		-o tb_engine_shell $(BRIDGE_LINK_SOURCES) > $(BRIDGE_DIR)/bridge-shell-link/verilator-build.log 2>&1 \
		|| { cat $(BRIDGE_DIR)/bridge-shell-link/verilator-build.log; exit 1; }
	@echo "bridge-shell-link: Verilator run"
	@set -o pipefail; $(BRIDGE_DIR)/bridge-shell-link/verilator/tb_engine_shell \
		| tee $(BRIDGE_DIR)/bridge-shell-link/verilator.log
	@grep -q "^tb_engine_shell: PASS" $(BRIDGE_DIR)/bridge-shell-link/verilator.log
	@echo "bridge-shell-link: passed in Verilator"

# Raise the engine reset at every edge from a priority, pT code or pattern
# write to past its answer, on the real engine. Icarus runs it as well but
# takes about four minutes, so this run is Verilator only.
bridge-reset-write:
	@mkdir -p $(BRIDGE_DIR)/bridge-reset-write
	@echo "bridge-reset-write: Verilator build"
	@$(BRIDGE_VERILATOR) -Mdir $(BRIDGE_DIR)/bridge-reset-write/verilator --top-module tb_engine_reset_write \
		-o tb_engine_reset_write $(BRIDGE_RESET_WRITE_SOURCES) > $(BRIDGE_DIR)/bridge-reset-write/verilator-build.log 2>&1 \
		|| { cat $(BRIDGE_DIR)/bridge-reset-write/verilator-build.log; exit 1; }
	@echo "bridge-reset-write: Verilator run, log in $(BRIDGE_DIR)/bridge-reset-write/verilator.log"
	@set -o pipefail; $(BRIDGE_DIR)/bridge-reset-write/verilator/tb_engine_reset_write \
		| tee $(BRIDGE_DIR)/bridge-reset-write/verilator.log | grep -v " offset "
	@grep -q "^tb_engine_reset_write: PASS" $(BRIDGE_DIR)/bridge-reset-write/verilator.log
	@echo "bridge-reset-write: passed in Verilator"

# Change one documented answer time in each testbench that measures them,
# and require both to fail
bridge-answer-selftest: bridge-usb bridge-reset-write
	@echo "bridge-answer-selftest: engine shell read expected at edges 4 to 5, the run must fail"
	@! $(BRIDGE_DIR)/bridge-reset-write/verilator/tb_engine_reset_write +answer_only +answer_selftest \
		> $(BRIDGE_DIR)/bridge-reset-write/answer-selftest.log 2>&1
	@grep -q "^ERROR engine shell, read at 0x000101: answer at edges 4 to 4, the document gives 4 to 5" \
		$(BRIDGE_DIR)/bridge-reset-write/answer-selftest.log
	@echo "bridge-answer-selftest: round trip expected at 200.0 ns, the run must fail"
	@! $(BRIDGE_DIR)/bridge-usb/verilator/tb_usb_bridge +answer_selftest \
		> $(BRIDGE_DIR)/bridge-usb/answer-selftest.log 2>&1
	@grep -q "^ERROR round trip of an engine shell register .* the document gives 200.0 ns" \
		$(BRIDGE_DIR)/bridge-usb/answer-selftest.log
	@echo "bridge-answer-selftest: both changed figures were caught"

bridge-playback:
	$(call bridge_run,bridge-playback,tb_playback,$(BRIDGE_PLAYBACK_SOURCES))

# Go on writing after a burst word has failed
bridge-usb-mutant:
	$(call bridge_mutant,bridge-usb-mutant,tb_usb_bridge,rtl/shell/otf_usb_bridge.sv,s/burst_status <= result_status;/burst_status <= STATUS_DONE;/,$(BRIDGE_USB_SOURCES))

# Keep a request that was pending when the domain entered reset
bridge-cdc-mutant:
	$(call bridge_mutant,bridge-cdc-mutant,tb_bus_cdc,rtl/shell/otf_bus_cdc.sv,s/answer_level  <= request_sync;/answer_level  <= answer_level;/,$(BRIDGE_CDC_SOURCES))

# End the phase reference one crossing late
bridge-shell-mutant:
	$(call bridge_mutant,bridge-shell-mutant,tb_engine_shell,rtl/shell/otf_engine_shell.sv,s/PHASE_REF_BX + 2/PHASE_REF_BX + 3/,$(BRIDGE_SHELL_SOURCES))

# Answer a request cut by a domain reset as done
bridge-reset-write-mutant:
	$(call bridge_mutant,bridge-reset-write-mutant,tb_engine_reset_write,rtl/shell/otf_bus_cdc.sv,s/answer_status <= STATUS_RESET;/answer_status <= STATUS_DONE;/,$(BRIDGE_RESET_WRITE_SOURCES))

# Start the accept generator from BX 3562 instead of BX 3563
bridge-playback-mutant:
	$(call bridge_mutant,bridge-playback-mutant,tb_playback,rtl/shell/otf_playback.sv,s/bx == 12'(otf_pkg::ORBIT - 1)/bx == 12'(otf_pkg::ORBIT - 2)/,$(BRIDGE_PLAYBACK_SOURCES))

# Out-of-context timing at a third over the clocks: usb_clk at 80 MHz and
# engine_clk at 160 MHz. nextpnr fails the run when a clock misses, and the
# last figure of every clock must read PASS.
BRIDGE_OOC     := $(BRIDGE_DIR)/ooc
BRIDGE_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1

# Check the last timing figure of each clock. Arguments: run name, clocks.
define bridge_fmax
	@grep -q "Program finished normally" $(BRIDGE_OOC)/$(1)-pnr.log
	@for clock in $(2); do \
		line=$$(grep -E "Max frequency for clock +'$$clock'" $(BRIDGE_OOC)/$(1)-pnr.log | tail -1); \
		echo "$(1): $${line#Info: }"; \
		echo "$$line" | grep -q "(PASS at" || { echo "$(1): clock $$clock not met or not reported"; exit 1; }; \
	done
endef

.PHONY: bridge-ooc-bridge bridge-ooc-shell bridge-ooc-shell-own

bridge-ooc: bridge-ooc-bridge bridge-ooc-shell bridge-ooc-shell-own

bridge-ooc-bridge:
	@mkdir -p $(BRIDGE_OOC)
	@echo "bridge-ooc-bridge: synthesis"
	yosys -q -l $(BRIDGE_OOC)/bridge-synth.log -p "read_slang $(BRIDGE_PKG) \
		rtl/shell/otf_usb_bridge.sv rtl/shell/otf_bus_cdc.sv tb/shell/bridge_ooc_top.sv \
		--top bridge_ooc_top; attrmap -remove syn_useioff; synth_ecp5 -top bridge_ooc_top -json $(BRIDGE_OOC)/bridge.json"
	printf 'ctx.addClock("usb_clk", 80)\nctx.addClock("engine_clk", 160)\n' > $(BRIDGE_OOC)/bridge-clocks.py
	@echo "bridge-ooc-bridge: place and route"
	$(BRIDGE_NEXTPNR) --json $(BRIDGE_OOC)/bridge.json --pre-pack $(BRIDGE_OOC)/bridge-clocks.py \
		--report $(BRIDGE_OOC)/bridge-report.json --log $(BRIDGE_OOC)/bridge-pnr.log > /dev/null 2>&1 || true
	$(call bridge_fmax,bridge,usb_clk engine_clk)

bridge-ooc-shell:
	@mkdir -p $(BRIDGE_OOC)
	@echo "bridge-ooc-shell: synthesis with the link check and an engine stand-in"
	yosys -q -l $(BRIDGE_OOC)/shell-synth.log -p "read_slang $(BRIDGE_PKG) \
		rtl/shell/otf_engine_shell.sv $(BRIDGE_LINK) tb/shell/otf_engine_ooc_stub.sv \
		--top otf_engine_shell; synth_ecp5 -top otf_engine_shell -json $(BRIDGE_OOC)/shell.json"
	printf 'ctx.addClock("clk", 160)\n' > $(BRIDGE_OOC)/shell-clocks.py
	@echo "bridge-ooc-shell: place and route"
	$(BRIDGE_NEXTPNR) --json $(BRIDGE_OOC)/shell.json --pre-pack $(BRIDGE_OOC)/shell-clocks.py \
		--report $(BRIDGE_OOC)/shell-report.json --log $(BRIDGE_OOC)/shell-pnr.log > /dev/null 2>&1 || true
	$(call bridge_fmax,shell,clk)

bridge-ooc-shell-own:
	@mkdir -p $(BRIDGE_OOC)
	@echo "bridge-ooc-shell-own: synthesis with stand-ins for the link check and the engine"
	yosys -q -l $(BRIDGE_OOC)/shell-own-synth.log -p "read_slang $(BRIDGE_PKG) \
		rtl/shell/otf_engine_shell.sv tb/shell/otf_link_check_ooc_stub.sv tb/shell/otf_engine_ooc_stub.sv \
		--top otf_engine_shell; synth_ecp5 -top otf_engine_shell -json $(BRIDGE_OOC)/shell-own.json"
	printf 'ctx.addClock("clk", 160)\n' > $(BRIDGE_OOC)/shell-own-clocks.py
	@echo "bridge-ooc-shell-own: place and route"
	$(BRIDGE_NEXTPNR) --json $(BRIDGE_OOC)/shell-own.json --pre-pack $(BRIDGE_OOC)/shell-own-clocks.py \
		--report $(BRIDGE_OOC)/shell-own-report.json --log $(BRIDGE_OOC)/shell-own-pnr.log > /dev/null 2>&1 || true
	$(call bridge_fmax,shell-own,clk)
