# Gigabit MAC: lint, out-of-context timing and the top-bank I/O cells

MAC_BUILD := $(BUILD)/mac
MAC_RTL   := rtl/readout/otf_mac.sv rtl/readout/otf_mdio.sv
MAC_MHZ   ?= 166
MAC_SEED  ?= 1

.PHONY: mac-lint mac-ooc mac-io

mac-lint:
	@echo "mac-lint: verilator -Wall on otf_mac and the ODDRX1F model"
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module otf_mac \
		$(MAC_RTL) rtl/readout/otf_mac_rgmii.sv sim/ecp5/ODDRX1F.v

# Out of context the RGMII cells have no pads, so a stand-in of fabric
# registers takes the place of otf_mac_rgmii.
$(MAC_BUILD)/ooc/synth.json: $(MAC_RTL) flow/mac/otf_mac_rgmii_ooc.sv
	@mkdir -p $(dir $@)
	@echo "mac-ooc: synthesis of otf_mac with otf_mdio"
	$(YOSYS) -q -l $(dir $@)yosys.log -p "read_slang $(MAC_RTL) flow/mac/otf_mac_rgmii_ooc.sv --top otf_mac; \
		synth_ecp5 -nowidelut -top otf_mac -json $@.new; tee -q -o $(dir $@)stat.txt stat"
	mv $@.new $@

$(MAC_BUILD)/ooc/report.json: $(MAC_BUILD)/ooc/synth.json
	@echo "mac-ooc: nextpnr at $(MAC_MHZ) MHz, seed $(MAC_SEED)"
	@rm -f $@
	$(NEXTPNR) $(DEVICE_FLAGS) --out-of-context --json $< --freq $(MAC_MHZ) --seed $(MAC_SEED) \
		--report $@.new --log $(dir $@)nextpnr.log > /dev/null 2>&1 \
		|| { echo "mac-ooc: nextpnr failed, see $(dir $@)nextpnr.log"; exit 1; }
	mv $@.new $@

mac-ooc: $(MAC_BUILD)/ooc/report.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF)" $(MAC_BUILD)/ooc/stat.txt
	$(PYTHON) flow/ooc/check_fmax.py --report $< --log $(MAC_BUILD)/ooc/nextpnr.log \
		--mhz $(MAC_MHZ) --unit mac

# Place the bridge, its bus crossing and the MAC on their own pins of the
# committed LPF. nextpnr stops if an I/O register cannot go into its pad's
# I/O cell, and the count of top-bank I/O logic cells must be 19: six
# ODDRX1F for RGMII, eight data pins, RXF#, TXE#, RD#, WR# and OE#.
MAC_IO_RTL := rtl/otf_pkg.sv rtl/shell/otf_reset_sync.sv rtl/shell/otf_usb_bridge.sv \
	rtl/shell/otf_bus_cdc.sv $(MAC_RTL) rtl/readout/otf_mac_rgmii.sv flow/mac/mac_io_top.sv
MAC_IO_CELLS := 19

$(MAC_BUILD)/io/synth.json: $(MAC_IO_RTL)
	@mkdir -p $(dir $@)
	@echo "mac-io: synthesis of the top-bank harness"
	$(YOSYS) -q -l $(dir $@)yosys.log -p "read_slang -v $(CELLS_BB) $(MAC_IO_RTL) --top mac_io_top; \
		synth_ecp5 -nowidelut -top mac_io_top -json $@.new"
	mv $@.new $@

$(MAC_BUILD)/io/report.json: $(MAC_BUILD)/io/synth.json $(LPF)
	@echo "mac-io: nextpnr with $(LPF), seed $(MAC_SEED)"
	@rm -f $@
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --seed $(MAC_SEED) \
		--report $@.new --log $(dir $@)nextpnr.log > /dev/null 2>&1 \
		|| { echo "mac-io: nextpnr failed, see $(dir $@)nextpnr.log"; exit 1; }
	mv $@.new $@

mac-io: $(MAC_BUILD)/io/report.json
	@grep -q "Program finished normally" $(MAC_BUILD)/io/nextpnr.log \
		|| { echo "mac-io: nextpnr did not finish normally"; exit 1; }
	@cells=$$(grep -m1 -oE "SIOLOGIC: +[0-9]+" $(MAC_BUILD)/io/nextpnr.log | grep -oE "[0-9]+$$"); \
		echo "mac-io: $$cells top-bank I/O logic cells in use, $(MAC_IO_CELLS) expected"; \
		[ "$$cells" = "$(MAC_IO_CELLS)" ] || { echo "mac-io: FAIL, I/O cell count"; exit 1; }
	@grep -E "Max (frequency|delay)" $(MAC_BUILD)/io/nextpnr.log | tail -n 6
	@for clock in osc_clk usb_clk; do \
		line=$$(grep -E "Max frequency for clock +'[^']*$$clock[^']*'" $(MAC_BUILD)/io/nextpnr.log | tail -n 1); \
		echo "$$line" | grep -q "(PASS at" || { echo "mac-io: FAIL, clock $$clock"; exit 1; }; \
	done
	@echo "mac-io: passed"
