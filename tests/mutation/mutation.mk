# PLANTED FAULTS
# Run after synth, so the baseline copy can start from that netlist.
MUTATION_JOBS    ?= 2
MUTATION_TIMEOUT ?= 600

.PHONY: mutation

mutation:
	$(PYTHON) tools/mutation.py --work $(BUILD)/mutation run --jobs $(MUTATION_JOBS) \
	  --timeout $(MUTATION_TIMEOUT) --reuse-synth $(BUILD)
