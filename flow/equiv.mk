# Equivalence of the netlist rewrites

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_SELFTEST := $(EQUIV_DIR)/selftest

.PHONY: netlist-equiv netlist-equiv-planted netlist-equiv-selftest

# Prove the netlist that is placed equal to the joined netlist of make synth
netlist-equiv: $(SYNTH_DIR)/otf_top.json
	@mkdir -p $(EQUIV_DIR)
	$(PYTHON) scripts/netlist_equiv.py check $(SYNTH_DIR)/otf_top.joined.json $(SYNTH_DIR)/otf_top.json \
		$(EQUIV_DIR)/$(VARIANT) 2>&1 | tee $(EQUIV_DIR)/$(VARIANT).log; exit $${PIPESTATUS[0]}

# The same on a copy with one fold LUT bit flipped, which must fail
netlist-equiv-planted: $(SYNTH_DIR)/otf_top.json
	@mkdir -p $(EQUIV_DIR)
	$(PYTHON) scripts/netlist_equiv.py plant fold $(SYNTH_DIR)/otf_top.json $(EQUIV_DIR)/$(VARIANT)-planted.json
	@if $(PYTHON) scripts/netlist_equiv.py check $(SYNTH_DIR)/otf_top.joined.json $(EQUIV_DIR)/$(VARIANT)-planted.json \
		$(EQUIV_DIR)/$(VARIANT)-planted > $(EQUIV_DIR)/$(VARIANT)-planted.log 2>&1; then \
		tail -5 $(EQUIV_DIR)/$(VARIANT)-planted.log; echo "netlist-equiv-planted: FAIL, the flipped bit was proved equal"; exit 1; fi
	@grep "Unproven\|equivalence points" $(EQUIV_DIR)/$(VARIANT)-planted.log
	@grep -q "is not proved equal" $(EQUIV_DIR)/$(VARIANT)-planted.log || { tail -20 $(EQUIV_DIR)/$(VARIANT)-planted.log; \
		echo "netlist-equiv-planted: FAIL, the check failed for another reason"; exit 1; }
	@echo "netlist-equiv-planted: the flipped bit of $(VARIANT) was caught"

# Run the check on a small design with every rewrite, in the order of the
# synthesis recipe. It must prove the rewrites and fail on a copy with a fold
# LUT bit flipped, on one with the data of two flip-flops on M swapped and on
# one with a read carry output cut.
netlist-equiv-selftest:
	@mkdir -p $(EQUIV_SELFTEST)
	$(YOSYS) -q -p "read_verilog tests/cases/fold/lone.v tests/cases/carry/chains.v tests/cases/equiv/rewrites.v; \
		synth_ecp5 -top rewrites -nowidelut; delete t:\$$scopeinfo; write_json $(EQUIV_SELFTEST)/joined.json"
	cp $(EQUIV_SELFTEST)/joined.json $(EQUIV_SELFTEST)/rewritten.json
	$(PYTHON) scripts/tie_constant_d.py --top rewrites $(EQUIV_SELFTEST)/rewritten.json
	$(PYTHON) scripts/fold_lone_controls.py --top rewrites $(EQUIV_SELFTEST)/rewritten.json
	$(PYTHON) scripts/cut_carry_outs.py --top rewrites $(EQUIV_SELFTEST)/rewritten.json
	$(PYTHON) scripts/pair_flops.py --top rewrites $(EQUIV_SELFTEST)/rewritten.json
	$(PYTHON) scripts/netlist_equiv.py --top rewrites check $(EQUIV_SELFTEST)/joined.json \
		$(EQUIV_SELFTEST)/rewritten.json $(EQUIV_SELFTEST)/correct 2>&1 | tee $(EQUIV_SELFTEST)/correct.log; \
		exit $${PIPESTATUS[0]}
	@for label in "TRELLIS_FF data net changed$$" "TRELLIS_FF folded" "moved to M" "CCU2C carry output cut" "fold LUT4 added"; do \
		grep -q "$$label" $(EQUIV_SELFTEST)/correct.log || { echo "netlist-equiv-selftest: FAIL, no cell as $$label"; exit 1; }; done
	@for kind in fold pair carry; do \
		$(PYTHON) scripts/netlist_equiv.py --top rewrites plant $$kind $(EQUIV_SELFTEST)/rewritten.json \
			$(EQUIV_SELFTEST)/$$kind.json || exit 1; \
		if $(PYTHON) scripts/netlist_equiv.py --top rewrites check $(EQUIV_SELFTEST)/joined.json $(EQUIV_SELFTEST)/$$kind.json \
			$(EQUIV_SELFTEST)/$$kind > $(EQUIV_SELFTEST)/$$kind.log 2>&1; then \
			echo "netlist-equiv-selftest: FAIL, the planted $$kind error was proved equal"; exit 1; fi; \
		grep -q "is not proved equal" $(EQUIV_SELFTEST)/$$kind.log || { tail -20 $(EQUIV_SELFTEST)/$$kind.log; \
			echo "netlist-equiv-selftest: FAIL, the planted $$kind error failed for another reason"; exit 1; }; \
		echo "netlist-equiv-selftest: planted $$kind error caught, $$(grep -o '[0-9]* of [0-9]* equivalence points proved' \
			$(EQUIV_SELFTEST)/$$kind.log)"; \
	done
	@echo "netlist-equiv-selftest: the rewrites were proved and every planted error was caught"
