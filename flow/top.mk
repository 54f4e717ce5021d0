# Top-level testbench

TOP_DIR      := $(BUILD)/top
TOP_TB       := tb/top/usb_fifo_model.sv tb/top/out_link_receiver.sv tb/top/rgmii_receiver.sv tb/top/tb_top.sv
TOP_INCLUDES := tb/top/tb_recovery.svh tb/top/tb_backplane.svh tb/top/tb_bus.svh tb/top/tb_randstart.svh
TOP_DUT      ?= $(RTL) $(sort $(wildcard sim/ecp5/*.v))
TOP_OBJ      := $(TOP_DIR)/obj-$(VARIANT)
TOP_SIM      := $(TOP_OBJ)/tb_top
TOP_DISPLACED_SIM := $(TOP_DIR)/obj-displaced$(TRIPLETS)/tb_top
TOP_TIMEOUT  ?= 1800
TOP_CASES    := tests/cases
TOP_PLUSARGS ?=
TOP_VERILATOR_FLAGS ?=
TOP_MAKE_FLAGS ?=

# The committed cases assume a faster table load than the bridge reaches, so
# two orbits of empty crossings run ahead of them to cover start-up and load.
TOP_LEAD     ?= 2

# Run one case and insist on the PASS line
# $(1) log name, $(2) case folder, $(3) plusargs, $(4) simulator when not $(TOP_SIM)
define top_run
	@mkdir -p $(TOP_DIR)
	@echo "$(1): case $(2) $(3)"
	set -o pipefail; timeout $(TOP_TIMEOUT) $(or $(4),$(TOP_SIM)) +case=$(2) +lead_orbits=$(TOP_LEAD) $(3) $(TOP_PLUSARGS) \
		| tee $(TOP_DIR)/$(1).log || { echo "$(1): failed, see $(TOP_DIR)/$(1).log"; exit 1; }
	@grep -q "^top: PASS" $(TOP_DIR)/$(1).log || { echo "$(1): no PASS line in $(TOP_DIR)/$(1).log"; exit 1; }
endef

# Simulators
#
# Each image and parameter set has one simulator under obj-<name>, shared by
# every run that needs it: obj-prompt10, obj-displaced10, and obj-prompt10-wait
# with LINK_WAIT 40,000 for the runs that check the link wait after a loss.
top_parameters = -GIMAGE=$(call variant_value,$(1)) -GTRIPLETS=$(call variant_triplets,$(1)) \
	$(if $(filter %-wait,$(1)),-GLINK_WAIT=40000) $(if $(filter %-randstart,$(1)),--x-initial unique)

# The random-start builds, obj-<name>-randstart, also bind the probes of
# tb/top/tb_randstart_probes.sv into the design
top_probes = $(if $(filter %-randstart,$(1)),tb/top/tb_randstart_probes.sv)

# Split every generated function above 1,000 statements. The design's
# nonblocking update is otherwise one function of 13,000 lines, which g++ -Os
# takes over four minutes to compile; split, no file takes more than about a
# minute and the whole build needs less than half the CPU time.
TOP_VERILATOR_BASE := --cc --exe --main --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	--output-split-cfuncs 1000 --top-module tb_top +incdir+tb/top

# Verilate and compile a simulator when its sources or settings differ from
# those of its last good build. The content check runs in the build's own
# recipe: with a separate stamp target, make would come back to the build
# only after starting every other job it can, which holds back the longest
# chain of CI. The C++ is compiled in a recursive make on the jobserver. Give
# Verilator no -j, because it also joins the C++ into that many units, and
# with three the unit that held the largest function took 339 s to compile.
$(TOP_DIR)/obj-%/tb_top: FORCE
	@mkdir -p $(dir $@)
	@stamp=$(dir $@)sources.sha; \
	{ verilator --version; echo $(TOP_VERILATOR_BASE) $(call top_parameters,$*) $(TOP_VERILATOR_FLAGS) $(TOP_MAKE_FLAGS); \
		sha256sum $(TOP_DUT) $(TOP_TB) $(TOP_INCLUDES) $(call top_probes,$*); } > $$stamp.new; \
	if [ -x $@ ] && cmp -s $$stamp.new $$stamp; then rm $$stamp.new; echo "top: $* is up to date"; exit 0; fi; \
	rm -f $$stamp; \
	echo "top: verilating $*"; \
	verilator $(TOP_VERILATOR_BASE) $(call top_parameters,$*) -Mdir $(dir $@) -o tb_top $(TOP_VERILATOR_FLAGS) \
		$(TOP_DUT) $(TOP_TB) $(call top_probes,$*) > $(dir $@)verilator.log 2>&1 \
		|| { tail -40 $(dir $@)verilator.log; exit 1; }
	+@if [ -f $(dir $@)sources.sha.new ]; then echo "top: compiling $*"; \
		$(MAKE) --no-print-directory -C $(dir $@) -f Vtb_top.mk $(TOP_MAKE_FLAGS) >> $(dir $@)verilator.log 2>&1 \
			|| { tail -40 $(dir $@)verilator.log; exit 1; }; \
		mv $(dir $@)sources.sha.new $(dir $@)sources.sha; fi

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
	$(call top_run,outreset,$(TOP_CASES)/short,+scenario=outreset +tail=30000 +osc_start=5471)

# Compare the latency of every run
top-latency: top-short top-ghost top-three top-linkreset top-outreset
	$(PYTHON) tb/top/compare_latency.py $(TOP_DIR)/short.log $(TOP_DIR)/ghost.log \
		$(TOP_DIR)/three.log $(TOP_DIR)/linkreset.log $(TOP_DIR)/outreset.log

# Start the recovery runs first, since the clock-loss run is the longest chain of CI
top-ci: top-recovery top-latency top-selftest top-readout-selftest top-burst-selftest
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

# Readout case: the data of the short case repeated, so that every event carries real crossings
TOP_READOUT_CASE   := $(TOP_DIR)/cases/readout
TOP_READOUT_COPIES ?= 100
$(TOP_READOUT_CASE)/case.txt: $(TOP_CASES)/short/case.txt $(TOP_CASES)/short/lanes.hex tb/top/check_readout.py \
		model/otf/readout.py model/otf/stimulus.py model/otf/classifier.py
	@echo "top-readout: writing $(TOP_READOUT_CASE)"
	$(PYTHON) tb/top/check_readout.py case --source $(TOP_CASES)/short --copies $(TOP_READOUT_COPIES) \
		--out $(TOP_READOUT_CASE)

# Run one readout scenario, then compare its frames with the model even if the run failed
# $(1) log name, $(2) case folder, $(3) plusargs, $(4) checker mode, $(5) further checker options
define readout_run
	@mkdir -p $(TOP_DIR)
	@echo "$(1): case $(2) $(3)"
	@rm -f $(TOP_DIR)/$(1)-accepts.txt $(TOP_DIR)/$(1)-frames.txt
	@status=0; \
	set -o pipefail; timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(2) +lead_orbits=$(TOP_LEAD) $(3) $(TOP_PLUSARGS) \
		+accepts_out=$(TOP_DIR)/$(1)-accepts.txt +frames_out=$(TOP_DIR)/$(1)-frames.txt \
		| tee $(TOP_DIR)/$(1).log || status=1; \
	grep -q "^top: PASS" $(TOP_DIR)/$(1).log || { echo "$(1): no PASS line in $(TOP_DIR)/$(1).log"; status=1; }; \
	$(PYTHON) tb/top/check_readout.py check --case $(2) --lead-orbits $(TOP_LEAD) --mode $(4) \
		--accepts $(TOP_DIR)/$(1)-accepts.txt --frames $(TOP_DIR)/$(1)-frames.txt --log $(TOP_DIR)/$(1).log $(5) \
		| tee $(TOP_DIR)/$(1)-check.log || status=1; \
	exit $$status
endef

.PHONY: top-readout top-burst top-overload top-readout-selftest top-burst-selftest

top-readout: $(TOP_SIM) $(TOP_READOUT_CASE)/case.txt
	$(call readout_run,readout,$(TOP_READOUT_CASE),+scenario=short +accepts=rule +tail=1500,rule)

top-burst: $(TOP_SIM) $(TOP_READOUT_CASE)/case.txt
	$(call readout_run,burst,$(TOP_READOUT_CASE),+scenario=short +accepts=burst +tail=1500,burst)

top-overload: $(TOP_SIM)
	$(call readout_run,overload,$(TOP_CASES)/short,+scenario=short +accepts=overload +tail=24000,overload)

# Plant faults in model frames for the logged accepts, and expect each to fail
TOP_READOUT_BAD := $(TOP_DIR)/readout-selftest
top-readout-selftest: top-readout top-overload $(TOP_READOUT_CASE)/case.txt
	@rm -rf $(TOP_READOUT_BAD) && mkdir -p $(TOP_READOUT_BAD)
	@test -s $(TOP_DIR)/readout-accepts.txt || { echo "top-readout-selftest: no accepts from top-readout"; exit 1; }
	@test -s $(TOP_DIR)/overload-accepts.txt || { echo "top-readout-selftest: no accepts from top-overload"; exit 1; }
	$(PYTHON) tb/top/check_readout.py frames --case $(TOP_READOUT_CASE) --lead-orbits $(TOP_LEAD) \
		--accepts $(TOP_DIR)/readout-accepts.txt --out $(TOP_READOUT_BAD)/rule.txt
	$(PYTHON) tb/top/check_readout.py check --case $(TOP_READOUT_CASE) --lead-orbits $(TOP_LEAD) \
		--accepts $(TOP_DIR)/readout-accepts.txt --frames $(TOP_READOUT_BAD)/rule.txt > $(TOP_READOUT_BAD)/rule.log
	@for fault in payload fcs missing extra garbage; do \
		echo "top-readout-selftest: $$fault fault, the check must fail"; \
		$(PYTHON) tb/top/check_readout.py doctor --frames $(TOP_READOUT_BAD)/rule.txt --fault $$fault \
			--out $(TOP_READOUT_BAD)/$$fault.txt || exit 1; \
		! $(PYTHON) tb/top/check_readout.py check --case $(TOP_READOUT_CASE) --lead-orbits $(TOP_LEAD) \
			--accepts $(TOP_DIR)/readout-accepts.txt --frames $(TOP_READOUT_BAD)/$$fault.txt \
			> $(TOP_READOUT_BAD)/$$fault.log || exit 1; \
		grep -q "^check-readout: ERROR" $(TOP_READOUT_BAD)/$$fault.log || exit 1; \
	done
	@echo "top-readout-selftest: model frames with the drops of the overload run, then one drop flag cleared and one moved"
	$(PYTHON) tb/top/check_readout.py frames --case $(TOP_CASES)/short --lead-orbits $(TOP_LEAD) \
		--accepts $(TOP_DIR)/overload-accepts.txt --drops-from $(TOP_DIR)/overload-frames.txt \
		--out $(TOP_READOUT_BAD)/overload.txt
	$(PYTHON) tb/top/check_readout.py check --mode overload --case $(TOP_CASES)/short --lead-orbits $(TOP_LEAD) \
		--accepts $(TOP_DIR)/overload-accepts.txt --frames $(TOP_READOUT_BAD)/overload.txt > $(TOP_READOUT_BAD)/overload.log
	@for fault in flag moved; do \
		echo "top-readout-selftest: $$fault drop flag, the check must fail"; \
		$(PYTHON) tb/top/check_readout.py doctor --frames $(TOP_READOUT_BAD)/overload.txt --fault $$fault \
			--out $(TOP_READOUT_BAD)/$$fault.txt || exit 1; \
		! $(PYTHON) tb/top/check_readout.py check --mode overload --case $(TOP_CASES)/short --lead-orbits $(TOP_LEAD) \
			--accepts $(TOP_DIR)/overload-accepts.txt --frames $(TOP_READOUT_BAD)/$$fault.txt \
			> $(TOP_READOUT_BAD)/$$fault.log || exit 1; \
		grep -q "^check-readout: ERROR .*flag \[1\]" $(TOP_READOUT_BAD)/$$fault.log || exit 1; \
	done
	@echo "top-readout-selftest: every planted fault was caught"

# Plant faults in the accepts of a finished burst run, and expect the burst
# check to fail on the model's frames for those accepts
# $(1) target, $(2) run name, $(3) case folder, $(4) lead orbits, $(5) further checker options
define burst_selftest
	@rm -rf $(TOP_DIR)/$(1) && mkdir -p $(TOP_DIR)/$(1)
	@test -s $(TOP_DIR)/$(2)-accepts.txt || { echo "$(1): no accepts from run $(2)"; exit 1; }
	@test -s $(TOP_DIR)/$(2).log || { echo "$(1): no log from run $(2)"; exit 1; }
	@accepts=$(TOP_DIR)/$(2)-accepts.txt; bad=$(TOP_DIR)/$(1); \
	check="$(PYTHON) tb/top/check_readout.py check --mode burst --case $(3) --lead-orbits $(4) $(5)"; \
	frames="$(PYTHON) tb/top/check_readout.py frames --case $(3) --lead-orbits $(4)"; \
	echo "$(1): the model's frames for the logged accepts must pass"; \
	cp $$accepts $$bad/good.txt; cp $(TOP_DIR)/$(2).log $$bad/good-run.log; \
	$$frames --accepts $$bad/good.txt --out $$bad/good-frames.txt || exit 1; \
	$$check --accepts $$bad/good.txt --frames $$bad/good-frames.txt --log $$bad/good-run.log > $$bad/good.log \
		|| { echo "$(1): the check failed on good frames, see $$bad/good.log"; exit 1; }; \
	awk 'NR == 1 { first = $$1 } !moved && NR > 10 && ($$1 - first) % 240 == 25 { print $$1 - 1, ($$2 + 3563) % 3564, $$3; moved = 1; next } { print }' \
		$$accepts > $$bad/crowd.txt; \
	awk 'NR == 1 { first = $$1 } ($$1 - first) % 240 == 25 { print $$1 + 95, ($$2 + 95) % 3564, $$3; next } { print }' \
		$$accepts | sort -n -k 1,1 > $$bad/spread.txt; \
	cp $$accepts $$bad/unshipped.txt; cp $$accepts $$bad/dropped.txt; \
	for fault in crowd:"3 accepts in 25 crossings break the trigger rule of 2" \
			spread:"never reaches the trigger rule of 3 in 100" unshipped:"neither shipped nor counted" \
			dropped:"dropped under the trigger rules"; do \
		name=$${fault%%:*}; message=$${fault#*:}; \
		echo "$(1): $$name accepts, the check must fail with '$$message'"; \
		cp $(TOP_DIR)/$(2).log $$bad/$$name-run.log; \
		if [ $$name = dropped ]; then \
			position=$$(( $$(wc -l < $$accepts) / 2 )); \
			$$frames --accepts $$bad/$$name.txt --drop $$position --out $$bad/$$name-frames.txt || exit 1; \
			awk '/^top: readout (FRAMES_SENT|EVENTS_SENT|EVENTS_WRITTEN) = / { $$NF = $$NF - 1 } \
				/^top: readout EVENTS_DROPPED = 0$$/ { $$NF = 1 } { print }' $(TOP_DIR)/$(2).log > $$bad/$$name-run.log; \
			grep -q "^top: readout EVENTS_DROPPED = 1$$" $$bad/$$name-run.log || exit 1; \
		else \
			$$frames --accepts $$bad/$$name.txt --out $$bad/$$name-frames.txt || exit 1; \
		fi; \
		if [ $$name = unshipped ]; then \
			mv $$bad/$$name-frames.txt $$bad/$$name-all.txt; \
			$(PYTHON) tb/top/check_readout.py doctor --frames $$bad/$$name-all.txt --fault missing \
				--out $$bad/$$name-frames.txt || exit 1; \
		fi; \
		! $$check --accepts $$bad/$$name.txt --frames $$bad/$$name-frames.txt --log $$bad/$$name-run.log \
			> $$bad/$$name.log || { echo "$(1): $$name passed, see $$bad/$$name.log"; exit 1; }; \
		grep -q "^check-readout: ERROR .*$$message" $$bad/$$name.log \
			|| { echo "$(1): $$name failed without '$$message', see $$bad/$$name.log"; exit 1; }; \
	done; \
	echo "$(1): the drop that was counted and flagged must not read as unshipped"; \
	! grep -q "^check-readout: ERROR .*\(neither shipped nor counted\|flag \[1\]\)" $$bad/dropped.log \
		|| { echo "$(1): the counted drop was taken for an unshipped or unflagged one, see $$bad/dropped.log"; exit 1; }
	@echo "$(1): every planted fault was caught"
endef

top-burst-selftest: top-burst $(TOP_READOUT_CASE)/case.txt
	$(call burst_selftest,top-burst-selftest,burst,$(TOP_READOUT_CASE),$(TOP_LEAD))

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

# Clock loss, domain resets and playback
#
# The runs that check the monitor's link wait after a loss use LINK_WAIT 40,000
# in their own build, above the 35,425 cycles that their eye settings can
# need. The other builds keep 2048, so that start-up is not held up by the
# first eye scan at the default settings.
TOP_WAIT_SIM       := $(TOP_DIR)/obj-$(VARIANT)-wait/tb_top
TOP_RECOVERY_CASE  := $(TOP_DIR)/cases/recovery
TOP_PLAYBACK_CASE  := $(TOP_DIR)/cases/playback
TOP_CASE_SOURCES   := scripts/make_cases.py model/otf/stimulus.py model/otf/classifier.py model/otf/synth.py \
	model/otf/formats.py tests/cases/tables/prompt10.txt

$(TOP_RECOVERY_CASE)/case.txt: $(TOP_CASE_SOURCES)
	@echo "top: writing $(TOP_RECOVERY_CASE)"
	$(PYTHON) scripts/make_cases.py --long-case recovery --out $(TOP_RECOVERY_CASE)

$(TOP_PLAYBACK_CASE)/case.txt: $(TOP_CASE_SOURCES)
	@echo "top: writing $(TOP_PLAYBACK_CASE)"
	$(PYTHON) scripts/make_cases.py --long-case playback --out $(TOP_PLAYBACK_CASE)

# Run one case on a given simulator, insist on the PASS line and give the wall time
# $(1) log name, $(2) simulator, $(3) case folder, $(4) plusargs
define recovery_run
	@mkdir -p $(TOP_DIR)
	@echo "$(1): case $(3) $(4)"
	@start=$$(date +%s); \
	set -o pipefail; timeout $(TOP_TIMEOUT) $(2) +case=$(3) +lead_orbits=$(TOP_LEAD) $(4) $(TOP_PLUSARGS) \
		| tee $(TOP_DIR)/$(1).log || { echo "$(1): failed, see $(TOP_DIR)/$(1).log"; exit 1; }; \
	grep -q "^top: PASS" $(TOP_DIR)/$(1).log || { echo "$(1): no PASS line in $(TOP_DIR)/$(1).log"; exit 1; }; \
	echo "$(1): passed in $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-build-wait top-clockloss top-linkdown top-domains top-playback top-recovery top-recovery-runs \
	top-recovery-phases top-first-access top-first-access-selftest top-recovery-selftest

top-build-wait: $(TOP_WAIT_SIM)

# Aim the restarts with an extra PLL lock delay per clock stop, in ps
# The PLL model raises LOCK on a crossing-clock edge, so without the delay
# every restart comes back at the same point of the crossing. The restart of
# top-linkdown is released by the monitor's link wait and moves with the lock
# time. Those of top-clockloss are released at the links' orbit lock and move
# only where the delay changes the word clock phase. Each run fails when a
# restart misses the slot and phase that it is aimed at.
CLOCKLOSS_LOCK_DELAYS := 22000,36000
CLOCKLOSS_TARGETS     := 0A,2B
LINKDOWN_LOCK_DELAYS  := 14000
LINKDOWN_TARGETS      := 1B

top-clockloss: $(TOP_WAIT_SIM) $(TOP_RECOVERY_CASE)/case.txt
	$(call recovery_run,clockloss,$(TOP_WAIT_SIM),$(TOP_RECOVERY_CASE),+scenario=clockloss +ready_limit=16000 \
		+osc_start=13000 +accepts=rule +recovery_readout +lock_delays=$(CLOCKLOSS_LOCK_DELAYS) \
		+release_targets=$(CLOCKLOSS_TARGETS))

top-linkdown: $(TOP_WAIT_SIM) $(TOP_RECOVERY_CASE)/case.txt
	$(call recovery_run,linkdown,$(TOP_WAIT_SIM),$(TOP_RECOVERY_CASE),+scenario=linkdown +ready_limit=16000 \
		+accepts=rule +recovery_readout +lock_delays=$(LINKDOWN_LOCK_DELAYS) +release_targets=$(LINKDOWN_TARGETS))

top-domains: $(TOP_SIM) $(TOP_RECOVERY_CASE)/case.txt
	$(call recovery_run,domains,$(TOP_SIM),$(TOP_RECOVERY_CASE),+scenario=domains +recovery_readout)

top-playback: $(TOP_SIM) $(TOP_PLAYBACK_CASE)/case.txt
	$(call recovery_run,playback,$(TOP_SIM),$(TOP_PLAYBACK_CASE),+scenario=playback +recovery_readout)

top-recovery-runs: top-clockloss top-linkdown top-domains top-playback

# Require every slot of the engine release and both output phases after the clock losses
top-recovery-phases: top-clockloss top-linkdown top-domains
	@slots=$$(sed -n 's/^top: restart [0-9]*: engine released in slot \([0-2]\), output phase [AB]$$/\1/p' \
		$(TOP_DIR)/clockloss.log $(TOP_DIR)/linkdown.log | sort -u | tr -d '\n'); \
	phases=$$(sed -n 's/^top: restart [0-9]*: engine released in slot [0-2], output phase \([AB]\)$$/\1/p' \
		$(TOP_DIR)/clockloss.log $(TOP_DIR)/linkdown.log | sort -u | tr -d '\n'); \
	echo "top-recovery-phases: engine released in slots $$slots, output phases $$phases"; \
	test "$$slots" = "012" -a "$$phases" = "AB" || { echo "top-recovery-phases: FAIL, every slot and both phases are needed"; exit 1; }
	$(PYTHON) tb/top/compare_latency.py $(TOP_DIR)/clockloss.log $(TOP_DIR)/linkdown.log $(TOP_DIR)/domains.log

# Require, for every domain, the access after its reset in the first cycle after the release
FIRST_ACCESS_LOG ?= $(TOP_DIR)/domains.log
top-first-access: $(if $(filter $(TOP_DIR)/domains.log,$(FIRST_ACCESS_LOG)),top-domains)
	@test -s $(FIRST_ACCESS_LOG) || { echo "top-first-access: FAIL, $(FIRST_ACCESS_LOG) is missing"; exit 1; }
	@for domain in 0 1 2 3 4 5 6; do \
		grep -q "^top: domain $$domain reset: access taken in cycle 1 after the release" $(FIRST_ACCESS_LOG) \
			|| { echo "top-first-access: FAIL, no access in the first cycle after the reset of domain $$domain"; exit 1; }; \
	done
	@if grep "^top: domain [0-9] reset: access taken in cycle" $(FIRST_ACCESS_LOG) | grep -v " in cycle 1 after "; then \
		echo "top-first-access: FAIL, an access came later than the first cycle after its release"; exit 1; fi
	@echo "top-first-access: every domain reset was followed by an access in the first cycle after its release"

# Move one access a cycle late in a copy of the log, and expect the check to fail
top-first-access-selftest: top-domains
	@mkdir -p $(TOP_DIR)/recovery-selftest
	sed '0,/^top: domain 3 reset: access taken in cycle 1 /s//top: domain 3 reset: access taken in cycle 2 /' \
		$(TOP_DIR)/domains.log > $(TOP_DIR)/recovery-selftest/domains-late.log
	! $(MAKE) --no-print-directory top-first-access FIRST_ACCESS_LOG=$(TOP_DIR)/recovery-selftest/domains-late.log
	@echo "top-first-access-selftest: the late access was caught"

top-recovery: top-recovery-runs top-recovery-phases top-first-access top-first-access-selftest
	@echo "top-recovery: passed"

# Shift every expectation of the recovery scenarios and require each check to fail
TOP_RECOVERY_BAD := $(TOP_DIR)/recovery-selftest

TOP_SHIFTED_clockloss := $(TOP_WAIT_SIM) +case=$(TOP_RECOVERY_CASE) +scenario=clockloss +ready_limit=16000 \
	+osc_start=13000 +accepts=rule +recovery_readout +lock_delays=$(CLOCKLOSS_LOCK_DELAYS) \
	+release_targets=$(CLOCKLOSS_TARGETS)
TOP_SHIFTED_linkdown  := $(TOP_WAIT_SIM) +case=$(TOP_RECOVERY_CASE) +scenario=linkdown +ready_limit=16000 \
	+accepts=rule +recovery_readout +lock_delays=$(LINKDOWN_LOCK_DELAYS) +release_targets=$(LINKDOWN_TARGETS)
TOP_SHIFTED_domains   := $(TOP_SIM) +case=$(TOP_RECOVERY_CASE) +scenario=domains +recovery_readout
TOP_SHIFTED_playback  := $(TOP_SIM) +case=$(TOP_PLAYBACK_CASE) +scenario=playback +recovery_readout

TOP_FAILS_clockloss := "the loss limit allows" "before LOCK_HOLD had passed" "output divider was released" \
	"output frames resume at crossing" "ps after the restart" "output bit grid moved" "LOSS_COUNT reads" \
	"LOSS_DURATION .* off the missing time" "RESET_COUNT 0 went .* in 1 loss" "RESET_COUNT 0 went .* in 2 losses" \
	"gap record counts" "was aimed at slot" "read of D with the engine held answered" \
	"after the configuration clear during the loss" "EVENTS_SENT reads .* after the configuration clear" \
	"burst cut by the loss answered" "PLL 2 reset .* in the long loss" "PLL_RESETS went" \
	"configuration register 0 reads" "LINK_TIMEOUTS went .* with every link running" "fails its FCS" \
	"gap record gives .* cycles, LOSS_DURATION read" "gap record gives link mask" "gap record gives last good BX" \
	"still shows a record owed" "differs first in byte 115"
TOP_FAILS_linkdown  := "LINK_STATUS .* with link 1 held down" "no frame showed link 1 empty" \
	"link 1 alone was left behind once" "away from the orbit marker" "was aimed at slot" \
	"the engine reset dropped .* accepts of the 12 crossings before the stop"
TOP_FAILS_domains   := "right after the reset of domain 0 read" "right after the reset of domain 5 read" \
	"RESET_COUNT 0 went .* for one reset" "after the reset of link" "after the output link reset" \
	"before the first good crossing" "after the reset of domain 6 was taken in cycle" \
	"after the write of 0x101 to RESET_CONTROL"
TOP_FAILS_playback  := "playback gave nothing" "shows no playback after the load" "differs first in byte 115"

top-recovery-selftest-%:
	@mkdir -p $(TOP_RECOVERY_BAD)
	@echo "top-recovery-selftest: $* with every expectation shifted, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SHIFTED_$*) +lead_orbits=$(TOP_LEAD) +recovery_selftest > $(TOP_RECOVERY_BAD)/$*.log 2>&1
	@for message in $(TOP_FAILS_$*); do \
		grep -q "^top: ERROR .*$$message" $(TOP_RECOVERY_BAD)/$*.log \
			|| { echo "top-recovery-selftest: $*: no error matching \"$$message\""; exit 1; }; \
	done
	@echo "top-recovery-selftest: $*: every shifted check failed"

top-recovery-selftest-clockloss top-recovery-selftest-linkdown: $(TOP_WAIT_SIM) $(TOP_RECOVERY_CASE)/case.txt
top-recovery-selftest-domains: $(TOP_SIM) $(TOP_RECOVERY_CASE)/case.txt
top-recovery-selftest-playback: $(TOP_SIM) $(TOP_PLAYBACK_CASE)/case.txt

top-recovery-selftest: top-recovery-selftest-clockloss top-recovery-selftest-linkdown top-recovery-selftest-domains \
		top-recovery-selftest-playback
	@echo "top-recovery-selftest: every planted shift was caught"

# Engine clock insertion and backplane capture
#
# Each run sets the insertion of the engine clock tree in the PLL model, in ps,
# then resets the engine twice and raises accepts around every reset. The
# window runs change the capture registers 20 ps before and after the slot 2
# engine edge. The planted runs open the engine PLL's feedback, or put the
# crossing toggle just after that edge, and each must fail.
TOP_BACKPLANE_RUNS    := 0 1000 3000 5000 6500 8000 window-new window-old
TOP_BACKPLANE_PLANTS  := open-loop toggle-late
TOP_BACKPLANE_FLAGS   := +scenario=backplane +latency_expect=574053
TOP_BACKPLANE_window-new := +insertion=5000 +capture_delay=4147
TOP_BACKPLANE_window-old := +insertion=5000 +capture_delay=4187
TOP_BACKPLANE_open-loop  := +insertion=3000 +open_loop
TOP_BACKPLANE_toggle-late := +toggle_delay=4187
TOP_BACKPLANE_FAILS_open-loop  := "latency .* not the expected"
TOP_BACKPLANE_FAILS_toggle-late := "engine slot .* of backplane crossing" "latency .* not the expected"

.PHONY: top-backplane top-backplane-runs top-backplane-selftest

top-backplane-%: $(TOP_SIM) $(TOP_READOUT_CASE)/case.txt
	$(call recovery_run,backplane-$*,$(TOP_SIM),$(TOP_READOUT_CASE),$(TOP_BACKPLANE_FLAGS) \
		$(or $(TOP_BACKPLANE_$*),+insertion=$*))

top-backplane-runs: $(addprefix top-backplane-,$(TOP_BACKPLANE_RUNS))

top-backplane-plant-%: $(TOP_SIM) $(TOP_READOUT_CASE)/case.txt
	@mkdir -p $(TOP_DIR)
	@echo "top-backplane-selftest: $*, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_SIM) +case=$(TOP_READOUT_CASE) +lead_orbits=$(TOP_LEAD) $(TOP_BACKPLANE_FLAGS) \
		$(TOP_BACKPLANE_$*) > $(TOP_DIR)/backplane-plant-$*.log 2>&1
	@for message in $(TOP_BACKPLANE_FAILS_$*); do \
		grep -q "^top: ERROR .*$$message" $(TOP_DIR)/backplane-plant-$*.log \
			|| { echo "top-backplane-selftest: $*: no error matching \"$$message\""; exit 1; }; \
	done
	@echo "top-backplane-selftest: $*: caught"

top-backplane-selftest: $(addprefix top-backplane-plant-,$(TOP_BACKPLANE_PLANTS))
	@echo "top-backplane-selftest: every planted fault was caught"

# Require the same latency in every run, and catch the planted faults
top-backplane: top-backplane-runs top-backplane-selftest
	$(PYTHON) tb/top/compare_latency.py $(addprefix $(TOP_DIR)/backplane-,$(addsuffix .log,$(TOP_BACKPLANE_RUNS)))
	@echo "top-backplane: passed"

# Backplane marker moved against the links
#
# Once the short case's tables are loaded, the orbit marker moves 1024
# crossings early, or 492 late, which puts the crossings of the case where
# the two numberings differ by 3072 across the orbit wrap, while the links
# keep their own orbit. From the realignment on, every link must fail every
# crossing as a tag error and the output must carry no candidates. Four
# orbits of lead-in put the move after the table load and the case's data
# an orbit after it, when the output receiver has locked again.
TOP_MARKER_RUNS     := early1024 late492
TOP_MARKER_early1024 := +marker_shift=-1024
TOP_MARKER_late492   := +marker_shift=492

.PHONY: top-marker

top-marker-%: TOP_LEAD := 4
top-marker-%: $(TOP_SIM)
	$(call recovery_run,marker-$*,$(TOP_SIM),$(TOP_CASES)/short,+scenario=marker $(TOP_MARKER_$*))

top-marker: $(addprefix top-marker-,$(TOP_MARKER_RUNS))
	@echo "top-marker: passed"

# Engine register bus: read-back, rewrites and refused accesses in every unit
# while the case runs, in both images on their ordinary builds
TOP_BUS_CASE := $(TOP_DIR)/cases/bus-$(VARIANT)

.PHONY: top-bus top-bus-run top-bus-ci top-bus-prompt top-bus-displaced top-bus-selftest

$(TOP_DIR)/cases/bus-%/case.txt: $(TOP_CASE_SOURCES) tests/cases/tables/displaced10.txt
	@echo "top: writing $(dir $@)"
	$(PYTHON) scripts/make_cases.py --long-case bus $(if $(filter displaced%,$*),--displaced) --out $(patsubst %/,%,$(dir $@))

top-bus-run: $(TOP_SIM) $(TOP_BUS_CASE)/case.txt
	$(call recovery_run,bus-$(VARIANT),$(TOP_SIM),$(TOP_BUS_CASE),+scenario=bus)

top-bus-prompt top-bus-displaced: top-bus-%: $(TOP_DIR)/obj-%$(TRIPLETS)/tb_top $(TOP_DIR)/cases/bus-%$(TRIPLETS)/case.txt
	$(call recovery_run,bus-$*$(TRIPLETS),$(TOP_DIR)/obj-$*$(TRIPLETS)/tb_top,$(TOP_DIR)/cases/bus-$*$(TRIPLETS),+scenario=bus)

top-bus top-bus-ci: top-bus-prompt top-bus-displaced

# Change one expected answer of every unit and one status, and require each to fail
TOP_BUS_FAILS := "read of engine shell at .* returned" "read of triplet 0 at .* returned" \
	"read of triplet 9 at .* returned" "read of priority list at .* returned" "read of pT code table at .* returned" \
	"read of network at .* returned" "read of playback at .* returned" "read of readout at .* returned" \
	"write of engine shell at 000100 ended with status 02, expected 00" "BUS_ERRORS went from"

top-bus-selftest: $(TOP_DISPLACED_SIM) $(TOP_DIR)/cases/bus-displaced$(TRIPLETS)/case.txt
	@mkdir -p $(TOP_DIR)
	@echo "top-bus-selftest: displaced$(TRIPLETS) with one answer of every unit changed, the run must fail"
	! timeout $(TOP_TIMEOUT) $(TOP_DISPLACED_SIM) +case=$(TOP_DIR)/cases/bus-displaced$(TRIPLETS) +lead_orbits=$(TOP_LEAD) \
		+scenario=bus +bus_selftest > $(TOP_DIR)/bus-selftest.log 2>&1
	@for message in $(TOP_BUS_FAILS); do \
		grep -q "^top: ERROR .*$$message" $(TOP_DIR)/bus-selftest.log \
			|| { echo "top-bus-selftest: no error matching \"$$message\""; exit 1; }; \
	done
	@echo "top-bus-selftest: every changed answer was caught"
