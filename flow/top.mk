# Top-level testbench

TOP_DIR      := $(BUILD)/top
TOP_TB       := tb/top/usb_fifo_model.sv tb/top/out_link_receiver.sv tb/top/tb_top.sv
TOP_DUT      ?= $(RTL) $(sort $(wildcard sim/ecp5/*.v))
TOP_OBJ      := $(TOP_DIR)/obj-$(VARIANT)
TOP_SIM      := $(TOP_OBJ)/tb_top
TOP_TIMEOUT  ?= 1800
TOP_CASES    := tests/cases
TOP_PLUSARGS ?=

# The committed cases assume a faster table load than the bridge reaches, so
# two orbits of empty crossings run ahead of them to cover start-up and load.
TOP_LEAD     ?= 2

# Run one case and insist on the PASS line
# $(1) log name, $(2) case folder, $(3) plusargs
define top_run
	@mkdir -p $(TOP_DIR)
	@echo "$(1): case $(2) $(3)"
	set -o pipefail; timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(2) +lead_orbits=$(TOP_LEAD) $(3) $(TOP_PLUSARGS) \
		| tee $(TOP_DIR)/$(1).log
	@grep -q "^top: PASS" $(TOP_DIR)/$(1).log || { echo "$(1): no PASS line in $(TOP_DIR)/$(1).log"; exit 1; }
endef

# Rebuild when the content of a source changes, not its date
$(TOP_OBJ)/sources.sha: FORCE
	@mkdir -p $(TOP_OBJ)
	@{ verilator --version; sha256sum $(TOP_DUT) $(TOP_TB); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_SIM): $(TOP_OBJ)/sources.sha
	@echo "top: verilating $(VARIANT)"
	verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_top -GIMAGE=$(IMAGE_VALUE) -GTRIPLETS=$(TRIPLETS) \
		-Mdir $(TOP_OBJ) -o tb_top -j 8 \
		$(TOP_DUT) $(TOP_TB) > $(TOP_OBJ)/verilator.log 2>&1 \
		|| { tail -40 $(TOP_OBJ)/verilator.log; exit 1; }

.PHONY: top-build top-short top-ghost top-three top-linkreset top-outreset top-latency top-ci top-selftest top-100k

top-build: $(TOP_SIM)

top-short: $(TOP_SIM)
	$(call top_run,short,$(TOP_CASES)/short,+scenario=short)

top-ghost: $(TOP_SIM)
	$(call top_run,ghost,$(TOP_CASES)/two_muon_ghost,+scenario=short +require_two)

top-three: $(TOP_SIM)
	$(call top_run,three,$(TOP_CASES)/three_muons,+scenario=short +require_three)

top-linkreset: $(TOP_SIM)
	$(call top_run,linkreset,$(TOP_CASES)/short,+scenario=linkreset +tail=8000 +relock_limit=8000)

top-outreset: $(TOP_SIM)
	$(call top_run,outreset,$(TOP_CASES)/short,+scenario=outreset +tail=9000 +osc_start=5471)

# Compare the latency of every run
top-latency:
	$(PYTHON) tb/top/compare_latency.py $(TOP_DIR)/short.log $(TOP_DIR)/ghost.log \
		$(TOP_DIR)/three.log $(TOP_DIR)/linkreset.log $(TOP_DIR)/outreset.log

top-ci:
	$(MAKE) top-short top-ghost top-three top-linkreset top-outreset
	$(MAKE) top-latency
	$(MAKE) top-selftest
	@echo "top-ci: passed"

# Plant a wrong expected word and a missing case, and expect both to fail
TOP_BAD := $(TOP_DIR)/selftest
top-selftest: $(TOP_SIM)
	@rm -rf $(TOP_BAD) && mkdir -p $(TOP_BAD)
	cp -r $(TOP_CASES)/short $(TOP_BAD)/corrupt
	$(PYTHON) tb/top/corrupt_case.py $(TOP_BAD)/corrupt
	@echo "top-selftest: corrupted expected word, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_BAD)/corrupt +lead_orbits=$(TOP_LEAD) +scenario=short \
		> $(TOP_BAD)/corrupt.log 2>&1
	grep -q "^top: ERROR BX .* candidates" $(TOP_BAD)/corrupt.log
	grep -q "^top: FAIL" $(TOP_BAD)/corrupt.log
	@echo "top-selftest: missing case folder, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_BAD)/absent > $(TOP_BAD)/absent.log 2>&1
	grep -q "^top: ERROR cannot open" $(TOP_BAD)/absent.log
	@echo "top-selftest: both planted errors were caught"

# Full-rate run outside CI
TOP_100K      := $(BUILD)/cases/100k
TOP_100K_LEAD ?= 70
top-100k: $(TOP_SIM)
	@if [ ! -f $(TOP_100K)/case.txt ]; then \
		echo "top-100k: generating $(TOP_100K)"; \
		$(PYTHON) scripts/make_cases.py --crossings 100000 --full-tables --out $(TOP_100K) || exit 1; \
	fi
	@echo "top-100k: running $(TOP_100K) with $(TOP_100K_LEAD) orbits ahead"
	@start=$$(date +%s); \
	set -o pipefail; timeout 86400 $(TOP_SIM) +case=$(TOP_100K) +lead_orbits=$(TOP_100K_LEAD) +scenario=short \
		| tee $(TOP_DIR)/100k.log || exit 1; \
	grep -q "^top: PASS" $(TOP_DIR)/100k.log || exit 1; \
	seconds=$$(( $$(date +%s) - start )); \
	crossings=$$(awk '/^top: [0-9]+ crossings simulated/ { print $$2 }' $(TOP_DIR)/100k.log); \
	awk -v n=$$crossings -v s=$$seconds 'BEGIN { printf "top-100k: %d crossings in %d s, %.0f crossings per second, a million crossings would take %.1f h\n", n, s, n / s, 1.0e6 / (n / s) / 3600 }'

# Million-crossing comparison against the model, outside CI
TOP_MILLION      := $(BUILD)/cases/million
TOP_MILLION_LEAD ?= 70
.PHONY: top-million-case top-million
top-million-case:
	@if [ ! -f $(TOP_MILLION)/case.txt ]; then \
		echo "top-million: generating $(TOP_MILLION)"; \
		$(PYTHON) scripts/make_cases.py --crossings 1000000 --full-tables --out $(TOP_MILLION) || exit 1; \
	fi

top-million: top-million-case $(TOP_SIM)
	@echo "top-million: running $(TOP_MILLION) with $(TOP_MILLION_LEAD) orbits ahead"
	@start=$$(date +%s); \
	set -o pipefail; timeout 86400 $(TOP_SIM) +case=$(TOP_MILLION) +lead_orbits=$(TOP_MILLION_LEAD) +scenario=short \
		| tee $(TOP_DIR)/million.log || exit 1; \
	grep -q "^top: PASS" $(TOP_DIR)/million.log || exit 1; \
	echo "top-million: passed in $$(( $$(date +%s) - start )) s"
