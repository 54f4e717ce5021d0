# Long runs outside CI: full-rate crossings with the readout, both images

# Orbits of empty crossings ahead of a long case. The bridge loads the tables
# at about 0.27 bytes per crossing, far slower than the case writer assumes, so
# these must cover the rest of each image's table load or the first data
# crossings go unchecked and the run fails.
TOP_LONG_LEAD_prompt    := 80
TOP_LONG_LEAD_displaced := 160
TOP_LONG_LEAD           ?= $(TOP_LONG_LEAD_$(IMAGE))
TOP_LONG_TIMEOUT        ?= 172800

TOP_100K_CROSSINGS    ?= 100000
TOP_MILLION_CROSSINGS ?= 1000000

# Write a case of full tables and filled crossings, named by its data crossings
$(BUILD)/cases/long-$(VARIANT)-%/case.txt: scripts/make_cases.py model/otf/stimulus.py model/otf/synth.py
	@echo "top-long: generating $(@D)"
	$(PYTHON) scripts/make_cases.py --crossings $* --full-tables \
		$(if $(filter displaced,$(IMAGE)),--displaced) --out $(@D)

# Run a long case and give the wall time, passed or not
# $(1) target, $(2) data crossings, $(3) accept pattern, $(4) log name
define long_readout
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory TOP_LEAD=$(TOP_LONG_LEAD) TOP_TIMEOUT=$(TOP_LONG_TIMEOUT) LONG_ACCEPTS=$(3) \
		LONG_NAME=$(4) LONG_CASE=$(BUILD)/cases/long-$(VARIANT)-$(2) top-long-run || status=1; \
	echo "$(1): $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s," \
		"$(2) data crossings, $(TOP_LONG_LEAD) orbits ahead, log $(TOP_DIR)/$(4).log"; \
	exit $$status
endef

# Accepts at the trigger-rule limit. Every output frame of the run and every
# readout frame is checked against the model, and the run fails unless every
# data crossing was checked at one frame per 25 ns and every accept gave its
# event.
.PHONY: top-100k-readout top-million-readout top-100k-burst top-long-run
top-100k-readout: top-build $(BUILD)/cases/long-$(VARIANT)-$(TOP_100K_CROSSINGS)/case.txt
	$(call long_readout,top-100k-readout,$(TOP_100K_CROSSINGS),rule,long-$(VARIANT)-$(TOP_100K_CROSSINGS))

top-million-readout: top-build $(BUILD)/cases/long-$(VARIANT)-$(TOP_MILLION_CROSSINGS)/case.txt
	$(call long_readout,top-million-readout,$(TOP_MILLION_CROSSINGS),rule,long-$(VARIANT)-$(TOP_MILLION_CROSSINGS))

# The same case with accepts in the densest burst that the rules allow, so
# that every rule is at its limit
top-100k-burst: top-build $(BUILD)/cases/long-$(VARIANT)-$(TOP_100K_CROSSINGS)/case.txt
	$(call long_readout,top-100k-burst,$(TOP_100K_CROSSINGS),burst,long-burst-$(VARIANT)-$(TOP_100K_CROSSINGS))

LONG_ACCEPTS ?= rule
top-long-run:
	$(call readout_run,$(LONG_NAME),$(LONG_CASE),+scenario=short +accepts=$(LONG_ACCEPTS) +tail=1500 +require_data,$(LONG_ACCEPTS),--rates)

# Mark the data of the short case, then mark them an orbit earlier, before
# the table load has ended, and expect the data count to fail
TOP_LONG_BAD = $(TOP_DIR)/long-selftest
.PHONY: top-long-selftest top-long-rates-selftest
top-long-selftest: top-build
	@rm -rf $(TOP_LONG_BAD) && mkdir -p $(TOP_LONG_BAD)
	cp -r $(TOP_CASES)/short $(TOP_LONG_BAD)/short
	cp -r $(TOP_CASES)/short $(TOP_LONG_BAD)/early
	awk -F' = ' '$$1 == "crossings" { crossings = $$2 } $$1 == "l" { l = $$2 } \
		END { printf "data_first = %d\ndata_crossings = 200\n", crossings - 200 - l - 8 }' \
		$(TOP_CASES)/short/case.txt >> $(TOP_LONG_BAD)/short/case.txt
	awk -F' = ' '$$1 == "crossings" { crossings = $$2 } $$1 == "l" { l = $$2 } \
		END { printf "data_first = %d\ndata_crossings = %d\n", crossings - 200 - l - 8 - 3564, 200 + 3564 }' \
		$(TOP_CASES)/short/case.txt >> $(TOP_LONG_BAD)/early/case.txt
	@echo "top-long-selftest: the short case with its 200 data crossings marked must pass"
	timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_LONG_BAD)/short +lead_orbits=2 +scenario=short +require_data \
		> $(TOP_LONG_BAD)/short.log 2>&1
	grep -q "^top: data crossings .* 200 of 200 checked" $(TOP_LONG_BAD)/short.log
	grep -q "^top: data crossings one every 25.000 ns at the input, output frames one every 25.000 ns" \
		$(TOP_LONG_BAD)/short.log
	@echo "top-long-selftest: data marked from an orbit before, inside the table load, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_LONG_BAD)/early +lead_orbits=2 +scenario=short +require_data \
		> $(TOP_LONG_BAD)/early.log 2>&1
	grep -q "^top: ERROR checks start at crossing .* after the first data crossing" $(TOP_LONG_BAD)/early.log
	grep -q "^top: ERROR 3764 of 3764 data crossings unchecked" $(TOP_LONG_BAD)/early.log
	grep -q "^top: FAIL" $(TOP_LONG_BAD)/early.log
	@echo "top-long-selftest: the committed case has no data keys, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_CASES)/short +lead_orbits=2 +scenario=short +require_data \
		> $(TOP_LONG_BAD)/nokeys.log 2>&1
	grep -q "^top: ERROR case.txt gives no data_first" $(TOP_LONG_BAD)/nokeys.log
	@echo "top-long-selftest: every planted fault was caught"

# Plant faults in the accepts and the counters of a finished long run, and
# expect each rate check to fail on the model's frames for those accepts
TOP_LONG_RUN ?= long-$(VARIANT)-$(TOP_100K_CROSSINGS)
TOP_LONG_RUN_CASE = $(BUILD)/cases/$(TOP_LONG_RUN)
top-long-rates-selftest:
	@rm -rf $(TOP_LONG_BAD)/rates && mkdir -p $(TOP_LONG_BAD)/rates
	@test -s $(TOP_DIR)/$(TOP_LONG_RUN)-accepts.txt || { echo "top-long-rates-selftest: run $(TOP_LONG_RUN) first"; exit 1; }
	@lead=$$(( $(TOP_LONG_LEAD) * 3564 )); \
	first=$$(awk -F' = ' '$$1 == "data_first" { print $$2 }' $(TOP_LONG_RUN_CASE)/case.txt); \
	count=$$(awk -F' = ' '$$1 == "data_crossings" { print $$2 }' $(TOP_LONG_RUN_CASE)/case.txt); \
	accepts=$(TOP_DIR)/$(TOP_LONG_RUN)-accepts.txt; bad=$(TOP_LONG_BAD)/rates; \
	awk 'NR % 2' $$accepts > $$bad/thin.txt; \
	awk 'NR == 10 { print; print $$1 + 1, ($$2 + 1) % 3564, $$3; next } { print }' $$accepts > $$bad/crowd.txt; \
	awk -v from=$$(( lead + first + 1500 )) '$$1 >= from' $$accepts > $$bad/late.txt; \
	awk -v until=$$(( lead + first + count - 1000 )) '$$1 < until' $$accepts > $$bad/early.txt; \
	for fault in thin:"not at the rule limit" crowd:"break the trigger rule of 1" late:"without accepts" \
			early:"without accepts" dropped:"EVENTS_DROPPED reads 1"; do \
		name=$${fault%%:*}; message=$${fault#*:}; \
		echo "top-long-rates-selftest: $$name accepts, the check must fail with '$$message'"; \
		cp $(TOP_DIR)/$(TOP_LONG_RUN).log $$bad/$$name-run.log; \
		if [ $$name = dropped ]; then \
			cp $$accepts $$bad/dropped.txt; \
			sed -i 's/^top: readout EVENTS_DROPPED = 0$$/top: readout EVENTS_DROPPED = 1/' $$bad/$$name-run.log; \
			grep -q "^top: readout EVENTS_DROPPED = 1$$" $$bad/$$name-run.log || exit 1; \
		fi; \
		$(PYTHON) tb/top/check_readout.py frames --case $(TOP_LONG_RUN_CASE) --lead-orbits $(TOP_LONG_LEAD) \
			--accepts $$bad/$$name.txt --out $$bad/$$name-frames.txt || exit 1; \
		! $(PYTHON) tb/top/check_readout.py check --case $(TOP_LONG_RUN_CASE) --lead-orbits $(TOP_LONG_LEAD) \
			--accepts $$bad/$$name.txt --frames $$bad/$$name-frames.txt --log $$bad/$$name-run.log --rates \
			> $$bad/$$name.log || exit 1; \
		grep -q "^check-readout: ERROR .*$$message" $$bad/$$name.log || exit 1; \
	done
	@echo "top-long-rates-selftest: every planted fault was caught"

# Plant faults in the accepts of a finished long burst run, with the data
# coverage of --rates
TOP_LONG_BURST_RUN  ?= long-burst-$(VARIANT)-$(TOP_100K_CROSSINGS)
TOP_LONG_BURST_CASE ?= $(BUILD)/cases/long-$(VARIANT)-$(TOP_100K_CROSSINGS)
.PHONY: top-long-burst-selftest
top-long-burst-selftest:
	$(call burst_selftest,top-long-burst-selftest,$(TOP_LONG_BURST_RUN),$(TOP_LONG_BURST_CASE),$(TOP_LONG_LEAD),--rates)
