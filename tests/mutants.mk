# Equivalence proofs of mutants

# A mutant is a patch in tests/cases/mutants on a copy of the RTL, named
# LEVEL-NUMBER after the partition that it changes and the number that the
# sign-off's mutant check gave it (topNUMBER for the top's check). Its
# synthesized netlist is proved against the untouched RTL as a netlist is,
# so a target fails on a difference as well as on no answer.
# make mutant-proof-NAME proves it against the RTL of its partition, whose
# inputs are free, and make mutant-top-proof-NAME against the RTL of the
# whole binner, partitions included, where they are driven as the top drives
# them. Every lane instance takes a lane mutant.
MUTANT_BUILD := $(BUILD)/mutants
MUTANTS := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))
MUTANT_TOP_RTL := $(SCAN_PROOF_RTL_aare_bin)
mutant_level = $(firstword $(subst -, ,$(1)))

# Both proofs start from the reset at its least length, since a mutant need
# only act as the design does in the states that the reset leads to.
# $(call mutant_rules,target,mutant,level,RTL files)
define mutant_rules
.PHONY: $(1)
$(1): EQUIV_RESET = rst_n: 0
$(1): EQUIV_RESET_CYCLES = 8
$(1): tests/cases/mutants/$(2).patch $(4) constraints/$(3)_func.sdc scripts/remove_port.py
	rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/source
	cp -r rtl $(MUTANT_BUILD)/$(1)/source/
	patch -s -p1 -d $(MUTANT_BUILD)/$(1)/source < tests/cases/mutants/$(2).patch
	$$(call synthesize_boxed,$(3),$(MUTANT_BUILD)/$(1)/synth,$(addprefix $(MUTANT_BUILD)/$(1)/source/,$(4)),)
	$$(call equivalence_job,$(3),$(MUTANT_BUILD)/$(1)/proof,$(4),$(LIBS_SS) $(MACRO_LIBS),$(MUTANT_BUILD)/$(1)/synth/stages)
	python3 scripts/remove_port.py scan_out $(MUTANT_BUILD)/$(1)/synth/$(3).v $(MUTANT_BUILD)/$(1)/proof/in/net.v
	$$(call equivalence_proved,$(MUTANT_BUILD)/$(1)/proof)
endef
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_rules,mutant-proof-$(mutant),$(mutant),$(call mutant_level,$(mutant)),$(RTL_$(call mutant_level,$(mutant))))))
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_rules,mutant-top-proof-$(mutant),$(mutant),aare_bin,$(MUTANT_TOP_RTL))))
