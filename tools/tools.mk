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

# One layout stage: $(call layout,level,script,input,output stem[,more environment])
layout = mkdir -p $(dir $(4))logs && DESIGN=$(1) STAGE_IN=$(3) STAGE_OUT=$(4) SDC=constraints/$(1)_func.sdc $(5) \
	$(LAYOUT_TOOL) -exit flow/$(2).tcl > $(dir $(4))logs/$(notdir $(4)).log 2>&1 \
	|| { tail -40 $(dir $(4))logs/$(notdir $(4)).log; exit 1; }

# The layout tool only warns of an SDC object that matches nothing.
LAYOUT_UNMATCHED := \[WARNING STA-[0-9]+\] .* not found
define layout_log_check
! grep -E '$(LAYOUT_UNMATCHED)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# Equivalence of a placed netlist with the RTL: $(call equivalence,level,netlist,synthesis folder,work folder)
# The prover refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
define equivalence
rm -rf $(4) && mkdir -p $(4)/in
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(RTL_$(1)) \
	> $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
cp $(2) $(4)/in/net.v
cp -r $(3)/stages $(4)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
	|| { tail -30 equivalence.log; exit 1; }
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
