# Long runs outside CI: 100,000 crossings with the readout, both images

TOP_100K_RULE      := $(BUILD)/cases/100k-$(VARIANT)
TOP_100K_RULE_LEAD ?= 70

$(TOP_100K_RULE)/case.txt: scripts/make_cases.py model/otf/stimulus.py model/otf/synth.py
	@echo "top-100k-readout: generating $(TOP_100K_RULE)"
	$(PYTHON) scripts/make_cases.py --crossings 100000 --full-tables \
		$(if $(filter displaced,$(IMAGE)),--displaced) --out $(TOP_100K_RULE)

# Full-rate crossings with accepts at the trigger-rule limit. The candidates
# of every crossing and every readout frame are checked against the model.
.PHONY: top-100k-readout
top-100k-readout: top-build $(TOP_100K_RULE)/case.txt
	$(MAKE) TOP_LEAD=$(TOP_100K_RULE_LEAD) TOP_TIMEOUT=86400 top-100k-readout-run

.PHONY: top-100k-readout-run
top-100k-readout-run:
	$(call readout_run,100k-readout-$(VARIANT),$(TOP_100K_RULE),+scenario=short +accepts=rule +tail=1500,rule)
