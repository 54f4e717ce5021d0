# Displaced image and eleven triplets in CI

# Top-level runs of the displaced image. They build their own simulator, so
# they run beside the prompt image's runs, and only the latency comparison
# waits for both.
.PHONY: top-displaced top-displaced-runs top-displaced-cases top-displaced-latency

top-displaced: top-displaced-latency

top-displaced-runs:
	$(MAKE) IMAGE=displaced top-displaced-cases

top-displaced-cases: top-build
	$(call top_run,displaced_short,$(TOP_CASES)/displaced_short,+scenario=short)
	$(call top_run,displaced_saturate,$(TOP_CASES)/displaced_saturate,+scenario=short)
	$(call top_run,displaced_linkreset,$(TOP_CASES)/displaced_short,+scenario=linkreset +tail=8000 +relock_limit=8000)
	$(call top_run,displaced_outreset,$(TOP_CASES)/displaced_short,+scenario=outreset +tail=30000 +osc_start=5471)

# The same L must give the same latency on the pins in both images
top-displaced-latency: top-ci top-displaced-runs
	$(PYTHON) tb/top/compare_latency.py $(TOP_DIR)/short.log $(TOP_DIR)/outreset.log \
		$(TOP_DIR)/displaced_short.log $(TOP_DIR)/displaced_saturate.log \
		$(TOP_DIR)/displaced_linkreset.log $(TOP_DIR)/displaced_outreset.log

# Synthesis and packing of the other images, each its own target so that
# they run side by side
.PHONY: synth-images synth-displaced10 synth-prompt11 synth-displaced11 lint-images

synth-images: synth-displaced10 synth-prompt11 synth-displaced11

synth-displaced10:
	$(MAKE) synth pack IMAGE=displaced TRIPLETS=10

synth-prompt11:
	$(MAKE) synth pack IMAGE=prompt TRIPLETS=11

synth-displaced11:
	$(MAKE) synth pack IMAGE=displaced TRIPLETS=11

lint-images:
	$(MAKE) lint IMAGE=displaced TRIPLETS=10
	$(MAKE) lint IMAGE=prompt TRIPLETS=11
	$(MAKE) lint IMAGE=displaced TRIPLETS=11
