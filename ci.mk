# Continuous integration: the function checks of the sign-off command on the
# sources, each partition through placement with its checks (see the root
# Makefile's ci rules), and the early sign-off of the top on a netlist that
# keeps the partitions as black boxes, since CI builds no partition views.

CI_OUT := $(BUILD)/ci
CI_FUNCTION_THREADS ?= $(THREADS)
CI_TOP_FILES := $(RTL_aare_bin) $(filter-out $(RTL_aare_bin) $(RTL_bin_lane),$(RTL_bin_compactor)) \
	$(filter-out $(RTL_aare_bin),$(RTL_bin_lane))

.PHONY: ci-function ci-aare_bin
ci-function:
	signoff run signoff/aare_bin.toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

$(CI_OUT)/aare_bin_synth/aare_bin.v: $(RTL_aare_bin) $(RTL_bin_lane) $(RTL_bin_compactor) constraints/aare_bin_func.sdc tools/synth.tcl
	$(call synthesize_boxed,aare_bin,$(CI_OUT)/aare_bin_synth,$(CI_TOP_FILES),bin_lane bin_compactor)

ci-aare_bin: $(CI_OUT)/aare_bin_synth/aare_bin.v
	signoff run signoff/aare_bin.toml -j $(THREADS) --early $< --out $(CI_OUT)/early_aare_bin
