# Command lines of the synthesis, layout and equivalence tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: $(call synthesize,level,netlist folder)
define synthesize
mkdir -p $(2)
DESIGN=$(1) SYNTH_DIR=$(2) SDC=constraints/$(1)_func.sdc RTL_FILES="$(RTL_$(1))" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }
endef

# Options of the layout tool beyond OpenROAD's, which the flow's scripts take
# from the environment: a bound on the clock tree's skew, and extraction that
# goes on past shorts.
export LAYOUT_SKEW_BOUND := -max_skew
export LAYOUT_EXTRACT_PAST_FAULTS := -allow_connection_faults
# Repairs that rebuild logic may otherwise take in a port's own buffer.
export LAYOUT_KEEP_PORT_BUFFERS := -keep_port_buffers 1
# Hold repair pads only the ends that miss the hold margin. By default it also
# keeps slack in hand at ends that already meet it, which strung 980 buffers on
# flights with twice the margin at the top's routing stage of release 1.4.
export LAYOUT_HOLD_MISSED_ONLY := -hold_missed_only
# A functional ECO: the hook by which a routed design takes on a new netlist,
# and timing repair that leaves the other cells where they stand.
export LAYOUT_ECO_NETLIST_HOOK := tools/eco_netlist.tcl
export LAYOUT_REPAIR_KEEP_PLACES := -skip_cell_moves

# One layout stage: $(call layout,level,script,input,output stem[,more environment])
layout = mkdir -p $(dir $(4))logs && DESIGN=$(1) STAGE_IN=$(3) STAGE_OUT=$(4) SDC=constraints/$(1)_func.sdc $(5) \
	$(LAYOUT_TOOL) -exit flow/$(2).tcl > $(dir $(4))logs/$(notdir $(4)).log 2>&1 \
	|| { tail -40 $(dir $(4))logs/$(notdir $(4)).log; exit 1; }

# The layout tool only warns of an SDC object that matches nothing.
LAYOUT_UNMATCHED := \[WARNING STA-[0-9]+\] .* not found
define layout_log_check
! grep -E '$(LAYOUT_UNMATCHED)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# Equivalence of a netlist with the RTL in the functional mode: scan_en is held
# at 0 and the scan outputs are off both sides, the reference's by the
# reference writer and the netlist's by whoever puts it in place as in/net.v.
# With EQUIV_RESET (for example rst_n: 0) the proof starts from that reset,
# held for EQUIV_RESET_CYCLES cycles, instead of from any state.
# $(call equivalence_job,level,work folder,RTL files,libraries[,hints folder][,black boxes])
# The prover refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
EQUIV_BUDGET_S ?= 1800
EQUIV_RESET ?=
EQUIV_RESET_CYCLES ?= 8
# A block without scan, such as a macro wrapper, takes EQUIV_CONSTANTS empty.
EQUIV_CONSTANTS ?= scan_en: 0
define equivalence_job
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
	--remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) \
	> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
$(if $(5),cp -r $(5) $(2)/in/stages)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  $(if $(EQUIV_CONSTANTS),echo "constants: {$(EQUIV_CONSTANTS)}";) \
  $(if $(EQUIV_RESET),echo "reset: {$(EQUIV_RESET)}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
  $(if $(5),echo "hints: ['in/stages']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; } > $(2)/job.yaml
endef

# The prover's run: its exit code goes to the work folder's file status and
# its wall time in seconds to the file seconds. Exit 0 is a proof, 1 a
# difference, 2 no answer within the budget and 3 to 5 a refused input or a
# tool that could not run; a hang past the budget is stopped from outside.
define equivalence_run
cd $$(realpath $(1)) && rm -f status seconds && start=$$(date +%s) \
	&& { timeout $$(($(EQUIV_BUDGET_S) + 300)) $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; echo $$? > status; } \
	&& echo $$(($$(date +%s) - start)) > seconds
endef
equivalence_verdict = sed -n 's/.*\] \(Found difference for .*\|Verdict: .*\)/\1/p' $(1)/equivalence.log

# A proof that passes on exit 0 alone: $(call equivalence_proved,work folder)
define equivalence_proved
$(call equivalence_run,$(1))
@$(call equivalence_verdict,$(1)); echo "$(1): exit $$(cat $(1)/status) after $$(cat $(1)/seconds) s"
@[ "$$(cat $(1)/status)" = 0 ] || { tail -30 $(1)/equivalence.log; exit 1; }
endef

# A proof on a netlist with a planted fault, which passes only when the prover
# finds a difference, not when it crashes, refuses or runs out of time:
# $(call equivalence_refuted,work folder)
define equivalence_refuted
$(call equivalence_run,$(1))
@$(call equivalence_verdict,$(1)); echo "$(1): exit $$(cat $(1)/status) after $$(cat $(1)/seconds) s"
@[ "$$(cat $(1)/status)" = 1 ] && grep -q '\] Verdict: NOT-EQUIVALENT' $(1)/equivalence.log \
	|| { tail -30 $(1)/equivalence.log; echo "$(1): the planted difference was not found"; exit 1; }
endef

# Equivalence of a placed netlist without its scan outputs with the RTL:
# $(call equivalence,level,netlist,synthesis folder,work folder)
define equivalence
$(call equivalence_job,$(1),$(4),$(RTL_$(1)),$(LIBS_SS) $(MACRO_LIBS),$(3)/stages)
cp $(2) $(4)/in/net.v
$(call equivalence_proved,$(4))
endef

space := $(subst ,, )
comma := ,

# Simulation: $(call simulate,file list,top,log,plusargs[,defines])
# Cells run from their kit models with the timing blocks off, so a netlist
# simulates its function alone, in four states from an unknown start.
SIM_THREADS ?= 4
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) \
	$(foreach define,$(5),-D $(define)) $(4) > $(3) 2>&1

# Synthesis with some modules left as black boxes: $(call synthesize_boxed,level,netlist folder,files,modules)
define synthesize_boxed
mkdir -p $(2)
DESIGN=$(1) SYNTH_DIR=$(2) SDC=constraints/$(1)_func.sdc RTL_FILES="$(3)" BLACKBOXES="$(4)" MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }
endef

# Synthesis with the macros built from their behavioural models, for a proof
# in which the memories' contents take part: $(call synthesize_models,top,netlist folder,files)
# The netlist serves that proof alone, so the period is nominal and no SDC is
# read, and every model's memory fits under the limit of registers.
SYNTH_MODEL_MEMORY_BITS := 16384
define synthesize_models
mkdir -p $(2)
$(SYNTH_TOOL) --top $(1) $(foreach lib,$(LIBS_SS),--lib $(lib)) --period 943 --registers keep --same-polarity --provable \
	--mem-max-bits $(SYNTH_MODEL_MEMORY_BITS) --threads $(THREADS) --stages $(2)/stages -o $(2)/$(1).v $(3) \
	> $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

# A metal-only ECO's patch, resynthesized onto the masters of the spare cells:
# $(call synthesize_patch,patch folder,masters)
define synthesize_patch
ECO_PATCH=$(1)/patch.sv ECO_PATCH_DIR=$(1) ECO_SPARE_MASTERS="$(2)" \
	$(SYNTH_TOOL) tools/eco_patch_synth.tcl > $(1)/patch_synth.log 2>&1 \
	|| { tail -30 $(1)/patch_synth.log; exit 1; }
endef
