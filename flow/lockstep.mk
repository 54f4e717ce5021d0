# Triplet lockstep checks

LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_SEEDS   ?= 1 2 3
LOCKSTEP_CYCLES  ?= 1000000
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_TB      := tb/lockstep/tb_triplet_lockstep.sv
LOCKSTEP_RAM     := rtl/engine/otf_pattern_ram.sv
LOCKSTEP_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 --top-module tb_triplet_lockstep
LOCKSTEP_TRIPLET ?= rtl/engine/otf_triplet.sv

.PHONY: triplet-lockstep triplet-lockstep-selftest

# Run the seeds one after another and insist on each PASS line
# $(1) simulator, $(2) log prefix, $(3) seeds, $(4) cycles
define lockstep_run
	@for seed in $(3); do \
		echo "triplet-lockstep: seed $$seed, $(4) cycles, log in $(2)-$$seed.log"; \
		set -o pipefail; timeout $(LOCKSTEP_TIMEOUT) $(1) +seed=$$seed +cycles=$(4) | tee $(2)-$$seed.log || exit 1; \
		grep -q "^PASS tb_triplet_lockstep:" $(2)-$$seed.log || { echo "triplet-lockstep: no PASS line"; exit 1; }; \
	done
endef

# Today's triplet beside the reference of commit 2942cee, both on today's
# pattern RAM model
$(LOCKSTEP_DIR)/reference/sim: $(LOCKSTEP_TRIPLET) $(LOCKSTEP_RAM) tb/lockstep/otf_triplet_reference.sv $(LOCKSTEP_TB)
	@mkdir -p $(dir $@)
	@echo "triplet-lockstep: verilating $(LOCKSTEP_TRIPLET) beside the reference"
	verilator $(LOCKSTEP_FLAGS) -Mdir $(dir $@)obj -o ../sim $^ > $(dir $@)build.log 2>&1 \
		|| { tail -40 $(dir $@)build.log; exit 1; }

triplet-lockstep: $(LOCKSTEP_DIR)/reference/sim
	$(call lockstep_run,$<,$(LOCKSTEP_DIR)/reference/run,$(LOCKSTEP_SEEDS),$(LOCKSTEP_CYCLES))
	@echo "triplet-lockstep: seeds $(LOCKSTEP_SEEDS) equal to the reference in every cycle"

# Plant one change in each copy of today's triplet, and expect the lockstep
# to find differing cycles on seed 1: a class tie kept by the later class, an
# even layer marked fired although dropped, a window test on eight bits that
# lets a far stub alias into the window, and a pattern read-back that loses
# the upper pair sums
LOCKSTEP_PLANTS       := tie drop window readback
LOCKSTEP_PLANT_CYCLES ?= 300000
lockstep_sed_tie      := s/first_beats_second <= key\[0\] >= key\[1\];/first_beats_second <= key[0] > key[1];/
lockstep_sed_drop     := s/fired_q\[l\] <= !drop\[lane\]\[l\] \&\& value/fired_q[l] <= value/
lockstep_sed_window   := s/x\[8:6\] == 3.b111/x[7:6] == 2\x27b11/
lockstep_sed_readback := s/pattern_low | pattern_high/pattern_low/

triplet-lockstep-selftest:
	@for plant in $(LOCKSTEP_PLANTS); do \
		dir=$(LOCKSTEP_DIR)/planted-$$plant; mkdir -p $$dir; expr=; \
		case $$plant in \
			tie) expr='$(lockstep_sed_tie)';; drop) expr='$(lockstep_sed_drop)';; \
			window) expr='$(lockstep_sed_window)';; readback) expr='$(lockstep_sed_readback)';; \
		esac; \
		sed "$$expr" $(LOCKSTEP_TRIPLET) > $$dir/otf_triplet.sv; \
		if cmp -s $(LOCKSTEP_TRIPLET) $$dir/otf_triplet.sv; then \
			echo "triplet-lockstep-selftest: the $$plant change did not apply"; exit 1; fi; \
		echo "triplet-lockstep-selftest: $$plant planted, the lockstep must fail"; \
		verilator $(LOCKSTEP_FLAGS) -Mdir $$dir/obj -o ../sim $$dir/otf_triplet.sv $(LOCKSTEP_RAM) \
			tb/lockstep/otf_triplet_reference.sv $(LOCKSTEP_TB) > $$dir/build.log 2>&1 \
			|| { tail -20 $$dir/build.log; exit 1; }; \
		if timeout $(LOCKSTEP_TIMEOUT) $$dir/sim +seed=1 +cycles=$(LOCKSTEP_PLANT_CYCLES) > $$dir/run.log 2>&1; then \
			tail -5 $$dir/run.log; echo "triplet-lockstep-selftest: FAIL, the $$plant change passed"; exit 1; fi; \
		grep "^FAIL tb_triplet_lockstep: [0-9]* of [0-9]* cycles differ" $$dir/run.log \
			|| { tail -10 $$dir/run.log; echo "triplet-lockstep-selftest: FAIL, the $$plant run failed for another reason"; exit 1; }; \
	done
	@echo "triplet-lockstep-selftest: every planted change was caught"
