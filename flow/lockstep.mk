# Triplet lockstep and equivalence checks

LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_SEEDS   ?= 1 2 3
LOCKSTEP_CYCLES  ?= 1000000
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_TB      := tb/lockstep/tb_triplet_lockstep.sv
LOCKSTEP_RAM     := rtl/engine/otf_pattern_ram.sv rtl/engine/otf_mean_ram.sv
LOCKSTEP_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 3 --top-module tb_triplet_lockstep
LOCKSTEP_TRIPLET ?= rtl/engine/otf_triplet.sv

.PHONY: triplet-lockstep triplet-lockstep-selftest triplet-lockstep-netlist triplet-lockstep-netlist-selftest \
	triplet-equiv triplet-equiv-selftest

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

# Write the triplet's netlist of make engine-ooc-triplet as Verilog under a
# name of its own, and run it beside the RTL with the Yosys models of LUT4,
# CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 and the DP16KD model of the netlist
# smoke test
LOCKSTEP_CELLS          := $(shell yosys-config --datdir)/ecp5
LOCKSTEP_MODELS         := $(LOCKSTEP_CELLS)/common_sim.vh $(LOCKSTEP_CELLS)/ccu2c_sim.vh tb/netlist/DP16KD.v
LOCKSTEP_NETLIST        ?= $(LOCKSTEP_DIR)/netlist/otf_triplet_netlist.v
LOCKSTEP_NETLIST_SEEDS  ?= 1 2 3
LOCKSTEP_NETLIST_CYCLES ?= 1000000

$(LOCKSTEP_DIR)/netlist/otf_triplet_netlist.v: $(ENGINE_BUILD)/triplet/synth.json
	@mkdir -p $(dir $@)
	@echo "triplet-lockstep-netlist: writing $@"
	$(YOSYS) -q -p "read_json $<; rename otf_triplet otf_triplet_netlist; write_verilog -noattr $@.new"
	@grep -q "16'hc6cc" $@.new || { echo "triplet-lockstep-netlist: no pair chain cell (INIT C6CC) in the netlist"; exit 1; }
	mv $@.new $@

$(LOCKSTEP_DIR)/netlist/sim: $(LOCKSTEP_NETLIST) $(LOCKSTEP_TRIPLET) $(LOCKSTEP_RAM) $(LOCKSTEP_TB)
	@mkdir -p $(dir $@)
	@echo "triplet-lockstep-netlist: verilating the RTL beside $(LOCKSTEP_NETLIST)"
	verilator $(LOCKSTEP_FLAGS) +define+NETLIST +define+NO_INCLUDES -Mdir $(dir $@)obj -o ../sim \
		$(LOCKSTEP_TRIPLET) $(LOCKSTEP_RAM) $(LOCKSTEP_NETLIST) $(LOCKSTEP_MODELS) $(LOCKSTEP_TB) \
		> $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

triplet-lockstep-netlist: $(LOCKSTEP_DIR)/netlist/sim
	$(call lockstep_run,$<,$(LOCKSTEP_DIR)/netlist/run,$(LOCKSTEP_NETLIST_SEEDS),$(LOCKSTEP_NETLIST_CYCLES))
	@echo "triplet-lockstep-netlist: seeds $(LOCKSTEP_NETLIST_SEEDS) equal to the RTL in every cycle"

# Set every C6CC chain cell of the netlist back to the plain adder (96AA),
# which ignores the drop of the even layers, and expect the lockstep to fail
LOCKSTEP_NETLIST_PLANT := $(LOCKSTEP_DIR)/netlist-planted

triplet-lockstep-netlist-selftest: $(LOCKSTEP_DIR)/netlist/otf_triplet_netlist.v
	@mkdir -p $(LOCKSTEP_NETLIST_PLANT)
	sed 's/16.hc6cc/16'"'"'h96aa/' $< > $(LOCKSTEP_NETLIST_PLANT)/otf_triplet_netlist.v
	@! cmp -s $< $(LOCKSTEP_NETLIST_PLANT)/otf_triplet_netlist.v \
		|| { echo "triplet-lockstep-netlist-selftest: the planted change did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory triplet-lockstep-netlist LOCKSTEP_NETLIST_SEEDS=1 \
		LOCKSTEP_NETLIST_CYCLES=$(LOCKSTEP_PLANT_CYCLES) LOCKSTEP_DIR=$(LOCKSTEP_NETLIST_PLANT) \
		LOCKSTEP_NETLIST=$(LOCKSTEP_NETLIST_PLANT)/otf_triplet_netlist.v > $(LOCKSTEP_NETLIST_PLANT).log 2>&1; then \
		tail -5 $(LOCKSTEP_NETLIST_PLANT).log; \
		echo "triplet-lockstep-netlist-selftest: FAIL, the plain adder passed"; exit 1; fi
	@grep "^FAIL tb_triplet_lockstep: [0-9]* of [0-9]* cycles differ" $(LOCKSTEP_NETLIST_PLANT).log \
		|| { tail -20 $(LOCKSTEP_NETLIST_PLANT).log; \
		echo "triplet-lockstep-netlist-selftest: FAIL, the planted run failed for another reason"; exit 1; }
	@echo "triplet-lockstep-netlist-selftest: the plain adder was caught"

# Prove the synthesis branch of the triplet, with the Yosys CCU2C model,
# equal to its simulation branch: every register, RAM port and output
EQUIV_DIR ?= $(BUILD)/equiv

triplet-equiv:
	@mkdir -p $(EQUIV_DIR)
	@echo "triplet-equiv: $(LOCKSTEP_TRIPLET), synthesis branch against simulation branch, log in $(EQUIV_DIR)/yosys.log"
	@rm -f $(EQUIV_DIR)/status.txt
	TRIPLET=$(LOCKSTEP_TRIPLET) OUT=$(EQUIV_DIR) timeout $(LOCKSTEP_TIMEOUT) \
		$(YOSYS) -q -l $(EQUIV_DIR)/yosys.log -c flow/triplet_equiv.tcl > /dev/null 2>&1 \
		|| { grep -E "ERROR|unproven" $(EQUIV_DIR)/yosys.log | head -5; echo "triplet-equiv: not proven"; exit 1; }
	@grep -E "Found [0-9]+ .equiv cells|are proven" $(EQUIV_DIR)/status.txt
	@grep -q "Equivalence successfully proven" $(EQUIV_DIR)/status.txt || { echo "triplet-equiv: no proof line"; exit 1; }
	@echo "triplet-equiv: proven"

# The same with the pair chains set back to the plain adder must not prove
triplet-equiv-selftest:
	@mkdir -p $(EQUIV_DIR)/planted
	sed 's/16.hC6CC/16'"'"'h96AA/' $(LOCKSTEP_TRIPLET) > $(EQUIV_DIR)/planted/otf_triplet.sv
	@! cmp -s $(LOCKSTEP_TRIPLET) $(EQUIV_DIR)/planted/otf_triplet.sv \
		|| { echo "triplet-equiv-selftest: the planted change did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory triplet-equiv EQUIV_DIR=$(EQUIV_DIR)/planted \
		LOCKSTEP_TRIPLET=$(EQUIV_DIR)/planted/otf_triplet.sv > $(EQUIV_DIR)/planted.log 2>&1; then \
		tail -5 $(EQUIV_DIR)/planted.log; echo "triplet-equiv-selftest: FAIL, the plain adder was proven"; exit 1; fi
	@grep "ERROR: Found [0-9]* unproven .equiv cells" $(EQUIV_DIR)/planted/yosys.log \
		|| { tail -20 $(EQUIV_DIR)/planted.log; echo "triplet-equiv-selftest: FAIL, the planted run failed for another reason"; exit 1; }
	@echo "triplet-equiv-selftest: the plain adder was not proven"
