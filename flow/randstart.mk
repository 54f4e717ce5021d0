# Random start state
#
# Every flip-flop and memory word that the RTL gives no value starts at a
# random value of the seed. The host stays silent and l1a low until the
# engine has aligned, then every configuration register, a sample of every
# table and the counters must read their values after configuration, and no
# table may have been written. The first seed of each image then loads its
# case and checks every frame, the others end after the reads.
RANDSTART_SEEDS   ?= 1 2 3 4
RANDSTART_CASE_prompt    := $(TOP_CASES)/two_muon_ghost
RANDSTART_CASE_displaced := $(TOP_CASES)/displaced_short

# The case must start after the alignment, the reads and the table load
RANDSTART_LEAD_prompt    := 5
RANDSTART_LEAD_displaced := 8

randstart_sim   = $(TOP_DIR)/obj-$(1)$(TRIPLETS)-randstart/tb_top
randstart_image = $(word 1,$(subst -, ,$(1)))
randstart_seed  = $(word 2,$(subst -, ,$(1)))

.PHONY: top-randstart top-randstart-prompt top-randstart-displaced top-build-randstart

top-build-randstart: $(call randstart_sim,prompt) $(call randstart_sim,displaced)

top-randstart-prompt: $(addprefix top-randstart-run-prompt-,$(RANDSTART_SEEDS))
	@echo "top-randstart-prompt: passed on seeds $(RANDSTART_SEEDS)"

top-randstart-displaced: $(addprefix top-randstart-run-displaced-,$(RANDSTART_SEEDS))
	@echo "top-randstart-displaced: passed on seeds $(RANDSTART_SEEDS)"

top-randstart: top-randstart-prompt top-randstart-displaced

$(addprefix top-randstart-run-prompt-,$(RANDSTART_SEEDS)): $(call randstart_sim,prompt)
$(addprefix top-randstart-run-displaced-,$(RANDSTART_SEEDS)): $(call randstart_sim,displaced)

# Run one seed. Design assertions stop a Verilator run at the first error
# unless the limit is raised, and $assertoff does not reach the $error
# calls of the design, so the run goes on through all of them and the log
# is checked afterwards: any assertion at or after the time at which the
# engine was released and aligned fails the run.
top-randstart-run-%:
	@mkdir -p $(TOP_DIR)
	@image=$(call randstart_image,$*); seed=$(call randstart_seed,$*); log=$(TOP_DIR)/randstart-$*.log; \
	if [ $$seed = $(firstword $(RANDSTART_SEEDS)) ]; then mode=""; lead=$(RANDSTART_LEAD_$(call randstart_image,$*)); \
	else mode="+reads_only +tail=40000"; lead=0; fi; \
	echo "top-randstart: $$image seed $$seed $${mode:-with case $(RANDSTART_CASE_$(call randstart_image,$*))}"; \
	start=$$(date +%s); \
	set -o pipefail; timeout $(TOP_TIMEOUT) $(call randstart_sim,$(call randstart_image,$*)) \
		+case=$(RANDSTART_CASE_$(call randstart_image,$*)) +lead_orbits=$$lead +scenario=randstart +ready_limit=8000 $$mode \
		+verilator+rand+reset+2 +verilator+seed+$$seed +verilator+error+limit+1000000 $(TOP_PLUSARGS) \
		> $$log 2>&1; status=$$?; \
	grep -E "^top: (ERROR|FAIL|PASS|random start|engine released|[0-9]+ registers)" $$log | head -60; \
	from=$$(sed -n 's/^top: engine released and aligned by crossing [0-9]*, design assertions count from \([0-9]*\) ps$$/\1/p' $$log); \
	if [ -z "$$from" ]; then echo "top-randstart: $* never saw the engine released and aligned, see $$log"; exit 1; fi; \
	awk -v from=$$from '/^\[[0-9.]+\] %Error/ { time = substr($$0, 2, index($$0, "]") - 2) + 0; \
		if (time >= from) { late++; if (late <= 10) print } else early++ } \
		END { printf "top-randstart: %d design assertions before %d ps, %d after\n", early, from, late; exit late > 0 }' \
		$$log || { echo "top-randstart: $* FAIL, design assertions after the release, see $$log"; exit 1; }; \
	[ $$status = 0 ] && grep -q "^top: PASS" $$log || { echo "top-randstart: $* FAIL, see $$log"; exit 1; }; \
	echo "top-randstart: $* passed in $$(( $$(date +%s) - start )) s"
