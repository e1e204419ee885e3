# Equivalence proofs of the macros' clock gates

# Release 1.3 gates each macro clock pin with the enable of its port. The new
# RTL is proved equal at its ports to the same RTL with release 1.2's
# wrappers, kept in tests/cases/macro_gates. Both sides build the macros
# from their behavioural models, so the memories' contents are compared as
# well. The new RTL is synthesized with the models, and its netlist is
# proved against the old RTL.
MACRO_GATE_CASES := tests/cases/macro_gates
MACRO_GATE_MODELS := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
MACRO_GATE_WRAPPERS := rtl/sram_1rw_256x64.sv rtl/sram_1r1w_128x64.sv
MACRO_GATE_UNGATED := $(MACRO_GATE_CASES)/sram_1rw_256x64_ungated.sv $(MACRO_GATE_CASES)/sram_1r1w_128x64_ungated.sv

# Each wrapper alone, with its clock gates and its macro model
MACRO_GATE_RTL_sram_1rw_256x64 := $(MACRO_GATE_WRAPPERS) rtl/clock_gate.sv $(MACRO_GATE_MODELS)
MACRO_GATE_RTL_sram_1r1w_128x64 := $(MACRO_GATE_RTL_sram_1rw_256x64)
MACRO_GATE_RTL_bin_lane := $(RTL_bin_lane) $(MACRO_GATE_MODELS)
MACRO_GATE_RTL_bin_compactor := $(RTL_bin_compactor) $(MACRO_GATE_MODELS)
macro_gate_reference = $(filter-out $(MACRO_GATE_WRAPPERS),$(MACRO_GATE_RTL_$(1))) $(MACRO_GATE_UNGATED)

# A wrapper has no scan, so nothing is held or taken off its ports.
macro_gate_net = $(if $(filter bin_%,$(1)),python3 scripts/remove_port.py scan_out $(2) $(3),cp $(2) $(3))

# The negative proof takes a wrapper whose read port is clocked by the write
# enable, so that a read in a cycle without a write returns stale data. It is
# made on the counter bank wrapper alone, because on the whole lane the
# prover gave no answer within its budget.
MACRO_GATE_MUTANT := $(MACRO_GATE_CASES)/read_gate_on_write.patch

# $(call macro_gate_rules,target,top,work folder,mutant patch or nothing,proof macro)
define macro_gate_rules
.PHONY: $(1)
$(if $(filter bin_%,$(2)),,$(1): EQUIV_CONSTANTS =)
$(1): $(MACRO_GATE_RTL_$(2)) $(MACRO_GATE_UNGATED) $(4) scripts/remove_port.py
	rm -rf $(3) && mkdir -p $(3)/source
	cp -r rtl $(3)/source/
	$(if $(4),patch -s -p1 -d $(3)/source < $(4))
	$$(call synthesize_models,$(2),$(3)/synth,$(addprefix $(3)/source/,$(MACRO_GATE_RTL_$(2))))
	$$(call equivalence_job,$(2),$(3)/proof,$(call macro_gate_reference,$(2)),$(LIBS_SS),$(3)/synth/stages)
	$(call macro_gate_net,$(2),$(3)/synth/$(2).v,$(3)/proof/in/net.v)
	$$(call $(5),$(3)/proof)
endef

MACRO_GATE_TOPS := sram_1rw_256x64 sram_1r1w_128x64 bin_lane bin_compactor
$(foreach top,$(MACRO_GATE_TOPS),$(eval $(call macro_gate_rules,macro-gate-proof-$(top),$(top),$(BUILD)/macro_gate_proof_$(top),,equivalence_proved)))
$(eval $(call macro_gate_rules,macro-gate-proof-negative,sram_1r1w_128x64,$(BUILD)/macro_gate_proof_negative,$(MACRO_GATE_MUTANT),equivalence_refuted))

.PHONY: macro-gate-proof
macro-gate-proof: macro-gate-proof-bin_lane macro-gate-proof-bin_compactor
