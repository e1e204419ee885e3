# Aare-BIN partitions: synthesis, layout and hand-off views

THREADS ?= 8
BUILD := build
LEVELS := bin_lane bin_compactor

.PHONY: all ci FORCE
all: $(foreach level,$(LEVELS),$(level)-views)

# Kit
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(VTS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export THREADS KIT LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS

# RTL of each partition
RTL_COMMON := rtl/sram_1rw_256x64.sv rtl/sram_1r1w_128x64.sv rtl/clock_gate.sv
RTL_bin_lane := rtl/aare_pkg.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/bin_lane.sv $(RTL_COMMON)
RTL_bin_compactor := rtl/aare_pkg.sv $(sort $(wildcard rtl/cmp_*.sv)) rtl/bin_compactor.sv $(RTL_COMMON)

include tools/tools.mk

# A stage runs again when the content of its inputs changes, not their dates:
# each stage's stamp holds the checksums of its inputs and is rewritten only
# when they differ.
define stamp
mkdir -p $(dir $(1))
sha256sum $(2) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/open.tcl flow/save.tcl flow/settings/columns.tcl

# Layout stages in order: stage name, script
STAGES := 1_1_floorplan:floorplan 1_2_macros:macros 1_3_pins:pins 1_4_scan:scan_swap \
	1_5_grid:grid 1_6_spares:spares 2_1_place:place 2_2_stitch:scan_stitch 2_3_resize:resize \
	3_cts:cts 4_1_groute:global_route 4_2_droute:detailed_route 5_eco:eco 5_hold:eco_hold 6_final:final
# Scripts that a stage sources beside its own
STAGE_DEPS_cts := flow/scan_restitch.tcl
STAGE_DEPS_spares := flow/spare_cells.tcl
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = $(word 2,$(subst :, ,$(1)))

# $(call level_rules,level)
define level_rules
$(BUILD)/$(1)/stamps/synth: $(RTL_$(1)) constraints/$(1)_func.sdc tools/synth.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/1_5_grid.odb
$(1)-spares: $(BUILD)/$(1)/1_6_spares.odb
$(1)-place: $(BUILD)/$(1)/2_3_resize.odb
$(1)-cts: $(BUILD)/$(1)/3_cts.odb
$(1)-route: $(BUILD)/$(1)/4_2_droute.odb
$(1)-eco: $(BUILD)/$(1)/5_eco.odb
$(1)-final: $(BUILD)/$(1)/$(1).odb
$(1)-views: $(BUILD)/$(1)/views/$(1).gds $(BUILD)/$(1)/views/$(1)_TT.lib $(BUILD)/$(1)/views/$(1)_spares.csv
.PHONY: $(1)-synth $(1)-floorplan $(1)-spares $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/6_final.odb
	cp $(BUILD)/$(1)/6_final.odb $$@
	cp $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/$(1).def
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# $(call stage_rules,level,stage,previous stage)
define stage_rules
$(BUILD)/$(1)/stamps/$(call stage_name,$(2)): $(if $(3),$(BUILD)/$(1)/$(call stage_name,$(3)).odb,$(BUILD)/$(1)/synth/$(1).v) \
		flow/$(call stage_script,$(2)).tcl $(wildcard flow/$(call stage_script,$(2))_$(1).tcl) $(STAGE_DEPS_$(call stage_script,$(2))) \
		flow/settings/$(1).tcl $(FLOW_COMMON) constraints/$(1)_func.sdc FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/$(call stage_name,$(2)).odb: $(BUILD)/$(1)/stamps/$(call stage_name,$(2))
	$$(call layout,$(1),$(call stage_script,$(2)),$(if $(3),$(BUILD)/$(1)/$(call stage_name,$(3)).odb,$(BUILD)/$(1)/synth/$(1).v),$(BUILD)/$(1)/$(call stage_name,$(2)))
	$$(call layout_log_check,$(BUILD)/$(1)/logs/$(call stage_name,$(2)).log)
endef
stage_chain = $(foreach i,$(shell seq 1 $(words $(STAGES))),$(eval $(call stage_rules,$(1),$(word $(i),$(STAGES)),$(if $(filter 1,$(i)),,$(word $(shell expr $(i) - 1),$(STAGES))))))
$(foreach level,$(LEVELS),$(call stage_chain,$(level)))

# Hand-off views, each corner in a session of its own
# $(call view_rules,level)
define view_rules
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/$(1).odb flow/views.tcl flow/settings/$(1).tcl $(FLOW_COMMON) \
		constraints/$(1)_func.sdc FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/views/$(1)_TT.lib: $(BUILD)/$(1)/stamps/views
	mkdir -p $(BUILD)/$(1)/views
	sed '/set_driving_cell/d' constraints/$(1)_func.sdc > $(BUILD)/$(1)/views/$(1)_views.sdc
	$$(call layout,$(1),views,$(BUILD)/$(1)/$(1).odb,$(BUILD)/$(1)/views/$(1)_SS,CORNER=SS VIEWS_SDC=$(BUILD)/$(1)/views/$(1)_views.sdc)
	$$(call layout,$(1),views,$(BUILD)/$(1)/$(1).odb,$(BUILD)/$(1)/views/$(1)_FF,CORNER=FF VIEWS_SDC=$(BUILD)/$(1)/views/$(1)_views.sdc)
	$$(call layout,$(1),views,$(BUILD)/$(1)/$(1).odb,$(BUILD)/$(1)/views/$(1)_TT,CORNER=TT VIEWS_SDC=$(BUILD)/$(1)/views/$(1)_views.sdc)

# The session of the last corner writes the other corners' views before it
$(BUILD)/$(1)/views/$(1)_SS.lib $(BUILD)/$(1)/views/$(1)_FF.lib $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v \
		$(BUILD)/$(1)/views/$(1)_SS.clock $(BUILD)/$(1)/views/$(1)_FF.clock \
		$(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).spef): $(BUILD)/$(1)/views/$(1)_TT.lib ;

# Spare table of the final layout
$(BUILD)/$(1)/views/$(1)_spares.csv: $(BUILD)/$(1)/$(1).odb scripts/spare_table.py scripts/spare_reach.py
	mkdir -p $(BUILD)/$(1)/views
	python3 scripts/spare_table.py $(BUILD)/$(1)/$(1).def $$@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--placed-at $(BUILD)/$(1)/1_6_spares.def

$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/$(1).odb flow/merge_gds.py FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/stamps/gds
	mkdir -p $(BUILD)/$(1)/views
	klayout -zz -rd def_file=$(BUILD)/$(1)/$(1).def -rd gds_file=$$@ -r flow/merge_gds.py \
		> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# CI: each partition through placement with its checks, the floorplan check,
# the equivalence proof of the placed netlist against the RTL, and the early
# sign-off of its constraints and taps on the placed layout
# $(call ci_rules,level)
define ci_rules
.PHONY: ci-$(1)
ci-$(1): $(BUILD)/$(1)/2_3_resize.odb
	$$(call layout,$(1),check_floorplan,$(BUILD)/$(1)/2_3_resize.odb,$(BUILD)/$(1)/check_floorplan)
	$$(call equivalence,$(1),$(BUILD)/$(1)/2_3_resize.noscan.v,$(BUILD)/$(1)/synth,$(BUILD)/$(1)/equivalence)
	signoff run signoff/$(1).toml -j $(THREADS) --early $(BUILD)/$(1)/2_3_resize.def --out $(BUILD)/signoff_early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))
ci: ci-function $(foreach level,$(LEVELS),ci-$(level)) ci-aare_bin

# Floorplan check of any stage: make bin_lane-check STAGE=3_cts
STAGE ?= 2_3_resize
%-check: FORCE
	$(call layout,$*,check_floorplan,$(BUILD)/$*/$(STAGE).odb,$(BUILD)/$*/check_floorplan)

# Environment of the flow's scripts, for a session by hand: eval $$(make -s env)
.PHONY: env
env:
	@$(foreach name,THREADS KIT LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS LAYOUT_SKEW_BOUND LAYOUT_EXTRACT_PAST_FAULTS LAYOUT_HOLD_MISSED_ONLY,echo "export $(name)='$($(name))';";)

FORCE:

# Top level, kept apart while it is written
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif

# Netlist simulations
include tb/checks.mk

# Equivalence proofs of mutants
include tests/mutants.mk

# Equivalence proofs of the macros' clock gates
include tests/macro_gates.mk

# Continuous integration beyond the partitions
include ci.mk

# Functional ECO stage, out of the default build
include eco/eco.mk

# Metal-only ECO stage on the spare cells, out of the default build
include eco/metal.mk
