# Cell counts per unit against the budget

UNITS_DIR := $(BUILD)/units/$(VARIANT)

$(UNITS_DIR)/units.json: $(BUILD)/stamps/rtl-$(VARIANT).sha flow/utilization.tcl
	@mkdir -p $(UNITS_DIR)
	@echo "utilization: synthesis of $(VARIANT) with the hierarchy kept"
	RTL="$(RTL)" CELLS_BB=$(CELLS_BB) TOP=$(TOP) IMAGE_VALUE=$(IMAGE_VALUE) TRIPLETS=$(TRIPLETS) OUT=$(UNITS_DIR) \
		$(YOSYS) -q -l $(UNITS_DIR)/yosys.log -c flow/utilization.tcl

.PHONY: utilization
utilization: $(UNITS_DIR)/units.json
	set -o pipefail; $(PYTHON) scripts/unit_utilization.py $< | tee $(UNITS_DIR)/units.md
