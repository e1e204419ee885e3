# Top level aare_bin: synthesis against the partitions' views, layout, hand-off views and checks

TOP_BUILD ?= $(BUILD)/aare_bin
LANE_VIEWS ?= $(BUILD)/bin_lane/views
COMPACTOR_VIEWS ?= $(BUILD)/bin_compactor/views
export LANE_VIEWS COMPACTOR_VIEWS

RTL_aare_bin := rtl/aare_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/top_*.sv)) rtl/aare_bin.sv
TOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(LANE_VIEWS)/bin_lane_$(corner).lib $(COMPACTOR_VIEWS)/bin_compactor_$(corner).lib)
TOP_VIEW_LEFS := $(LANE_VIEWS)/bin_lane.lef $(COMPACTOR_VIEWS)/bin_compactor.lef
TOP_VIEW_CLOCKS := $(foreach corner,SS FF,$(LANE_VIEWS)/bin_lane_$(corner).clock $(COMPACTOR_VIEWS)/bin_compactor_$(corner).clock)
TOP_FLOW := flow/top/settings.tcl flow/top/aare_bin.pins constraints/aare_bin_func.sdc

.PHONY: aare_bin-synth aare_bin-floorplan aare_bin-spares aare_bin-place aare_bin-cts aare_bin-route \
	aare_bin-eco aare_bin-final aare_bin-views aare_bin-check aare_bin-flat

# Synthesis, with the partitions as black boxes by their slow views. Their views take the place of the
# memories' in this recipe alone; without private, make would hand them on to the partitions' own rules.
$(TOP_BUILD)/stamps/synth: $(RTL_aare_bin) constraints/aare_bin_func.sdc tools/synth.tcl $(TOP_VIEW_LIBS) $(TOP_VIEW_LEFS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(TOP_BUILD)/synth/aare_bin.v: private MACRO_LIBS = $(LANE_VIEWS)/bin_lane_SS.lib $(COMPACTOR_VIEWS)/bin_compactor_SS.lib
$(TOP_BUILD)/synth/aare_bin.v: private MACRO_LEFS = $(TOP_VIEW_LEFS)
$(TOP_BUILD)/synth/aare_bin.v: $(TOP_BUILD)/stamps/synth
	$(call synthesize,aare_bin,$(TOP_BUILD)/synth)
aare_bin-synth: $(TOP_BUILD)/synth/aare_bin.v

# Layout stages in order: stage name, script
TOP_STAGES := 1_floorplan:floorplan 2_pins:pins 3_grid:grid 3_spares:spares 4_place:place 5_cts:cts \
	6_route:route 7_fill:fill 8_eco:eco 9_final:final

TOP_STAGE_DEPS_cts := flow/scan_restitch.tcl flow/top/clock_offsets.tcl
TOP_STAGE_DEPS_spares := flow/spare_cells.tcl

# $(call top_stage_rules,stage,previous stage)
define top_stage_rules
$(TOP_BUILD)/stamps/$(call stage_name,$(1)): \
		$(if $(2),$(TOP_BUILD)/$(call stage_name,$(2)).odb,$(TOP_BUILD)/synth/aare_bin.v) \
		flow/top/$(call stage_script,$(1)).tcl $(TOP_STAGE_DEPS_$(call stage_script,$(1))) $(TOP_FLOW) $(TOP_VIEW_LIBS) $(TOP_VIEW_LEFS) \
		$(TOP_VIEW_CLOCKS) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$(TOP_BUILD)/$(call stage_name,$(1)).odb: $(TOP_BUILD)/stamps/$(call stage_name,$(1))
	$$(call layout,aare_bin,top/$(call stage_script,$(1)),$(if $(2),$(TOP_BUILD)/$(call stage_name,$(2)).odb,$(TOP_BUILD)/synth/aare_bin.v),$(TOP_BUILD)/$(call stage_name,$(1)))
	$$(call layout_log_check,$(TOP_BUILD)/logs/$(call stage_name,$(1)).log)
endef
$(foreach i,$(shell seq 1 $(words $(TOP_STAGES))),$(eval $(call top_stage_rules,$(word $(i),$(TOP_STAGES)),$(if $(filter 1,$(i)),,$(word $(shell expr $(i) - 1),$(TOP_STAGES))))))

aare_bin-floorplan: $(TOP_BUILD)/3_grid.odb
aare_bin-spares: $(TOP_BUILD)/3_spares.odb
aare_bin-place: $(TOP_BUILD)/4_place.odb
aare_bin-cts: $(TOP_BUILD)/5_cts.odb
aare_bin-route: $(TOP_BUILD)/6_route.odb
aare_bin-eco: $(TOP_BUILD)/8_eco.odb
# The final stage writes the netlist and the parasitics of each corner
$(TOP_BUILD)/aare_bin.v $(foreach corner,SS TT FF,$(TOP_BUILD)/aare_bin_$(corner).spef): $(TOP_BUILD)/9_final.odb ;
aare_bin-final: $(TOP_BUILD)/9_final.odb

# Hand-off: merged GDS
TOP_CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_BUILD)/views/aare_bin.gds: $(TOP_BUILD)/9_final.odb flow/top/merge_gds.py \
		$(LANE_VIEWS)/bin_lane.gds $(COMPACTOR_VIEWS)/bin_compactor.gds
	mkdir -p $(TOP_BUILD)/views
	klayout -zz -rd routed_def=$(TOP_BUILD)/9_final.def -rd out=$@ -rd tech_lef=$(TECH_LEF) \
		-rd lefs="$(CELL_LEFS) $(TOP_VIEW_LEFS)" \
		-rd gds="$(TOP_CELL_GDS) $(LANE_VIEWS)/bin_lane.gds $(COMPACTOR_VIEWS)/bin_compactor.gds" \
		-rd layer_map=$(KIT)/KLayout/asap7.lyt -r flow/top/merge_gds.py \
		> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# Floorplan pictures of every level for the README, drawn from its GDS at about twice the width that the
# README shows. make pictures copies them to doc/images.
# $(call picture_rule,level,width in pixels)
define picture_rule
$(BUILD)/$(1)/views/$(1).png: $(BUILD)/$(1)/views/$(1).gds scripts/layout_picture.py
	klayout -zz -rd gds=$$< -rd png=$$@ -rd width=$(2) -r scripts/layout_picture.py > $(BUILD)/$(1)/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef
$(eval $(call picture_rule,bin_lane,440))
$(eval $(call picture_rule,bin_compactor,440))
$(eval $(call picture_rule,aare_bin,360))
PICTURE_LEVELS := $(LEVELS) aare_bin

.PHONY: pictures
pictures: $(foreach level,$(PICTURE_LEVELS),$(BUILD)/$(level)/views/$(level).png)
	$(foreach level,$(PICTURE_LEVELS),cp $(BUILD)/$(level)/views/$(level).png doc/images/$(level)_layout.png;)

aare_bin-views: $(TOP_BUILD)/views/aare_bin.gds $(TOP_BUILD)/views/aare_bin.png $(TOP_BUILD)/views/aare_bin_spares.csv

# Spare table of the top's final layout
$(TOP_BUILD)/views/aare_bin_spares.csv: $(TOP_BUILD)/9_final.odb scripts/spare_table.py scripts/spare_reach.py
	mkdir -p $(dir $@)
	python3 scripts/spare_table.py $(TOP_BUILD)/9_final.def $@ $(TECH_LEF) $(CELL_LEFS) $(TOP_VIEW_LEFS) \
		--placed-at $(TOP_BUILD)/3_spares.def

# Reach of the spare cells in every level's final layout, and the same check on a copy of the lane's
# final DEF without one cluster, which passes only when the check fails on the reach
SPARE_REACH_DEF_bin_lane := $(BUILD)/bin_lane/bin_lane.def
SPARE_REACH_DEF_bin_compactor := $(BUILD)/bin_compactor/bin_compactor.def
SPARE_REACH_DEF_aare_bin := $(TOP_BUILD)/9_final.def
SPARE_REACH_LEFS_bin_lane := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SPARE_REACH_LEFS_bin_compactor := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SPARE_REACH_LEFS_aare_bin := $(TECH_LEF) $(CELL_LEFS) $(TOP_VIEW_LEFS)
SPARE_REACH_INPUT_bin_lane := $(BUILD)/bin_lane/bin_lane.odb
SPARE_REACH_INPUT_bin_compactor := $(BUILD)/bin_compactor/bin_compactor.odb
SPARE_REACH_INPUT_aare_bin := $(TOP_BUILD)/9_final.odb

# $(call spare_reach_rules,level)
define spare_reach_rules
.PHONY: $(1)-spare-reach
$(1)-spare-reach: $(SPARE_REACH_INPUT_$(1)) scripts/spare_reach.py
	mkdir -p $(BUILD)/$(1)/logs
	python3 scripts/spare_reach.py $(SPARE_REACH_DEF_$(1)) $(SPARE_REACH_LEFS_$(1)) > $(BUILD)/$(1)/logs/spare_reach.log 2>&1 \
		|| { cat $(BUILD)/$(1)/logs/spare_reach.log; exit 1; }
	cat $(BUILD)/$(1)/logs/spare_reach.log
endef
$(foreach level,bin_lane bin_compactor aare_bin,$(eval $(call spare_reach_rules,$(level))))

.PHONY: spare-reach spare-reach-negative
spare-reach: bin_lane-spare-reach bin_compactor-spare-reach aare_bin-spare-reach

SPARE_FAULT := $(BUILD)/bin_lane/spare_reach_negative
spare-reach-negative: $(SPARE_REACH_INPUT_bin_lane) scripts/spare_reach.py tests/faults/remove_spare_cluster.py
	mkdir -p $(SPARE_FAULT)
	python3 tests/faults/remove_spare_cluster.py $(SPARE_REACH_DEF_bin_lane) $(SPARE_FAULT)/fault.def
	python3 scripts/spare_reach.py $(SPARE_FAULT)/fault.def $(SPARE_REACH_LEFS_bin_lane) > $(SPARE_FAULT)/reach.log 2>&1; \
		status=$$?; cat $(SPARE_FAULT)/reach.log; \
		[ $$status = 1 ] && grep -q '^spare reach FAIL' $(SPARE_FAULT)/reach.log \
		|| { echo "spare-reach-negative: the check did not find the missing cluster (exit $$status)"; exit 1; }
	@echo "spare-reach-negative PASS"

# Cells of every level from synthesis to the final layout, by cause, as tables for the README
$(BUILD)/cell_counts.rst: scripts/cell_counts.py $(foreach level,$(LEVELS) aare_bin,$(BUILD)/$(level)/synth/$(level).v) \
		$(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).odb) $(TOP_BUILD)/9_final.odb
	python3 scripts/cell_counts.py $(BUILD) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_VIEW_LEFS) > $@.new
	mv $@.new $@
.PHONY: cell-counts
cell-counts: $(BUILD)/cell_counts.rst
	cat $<

# Hold buffers of every level by endpoint class and by the stage that added them
$(BUILD)/hold_classes.txt: scripts/hold_classes.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).odb) $(TOP_BUILD)/9_final.odb
	{ $(foreach level,$(LEVELS),echo "$(level)"; python3 scripts/hold_classes.py $(BUILD)/$(level)/6_final.def \
		cts=$(BUILD)/$(level)/3_cts.def groute=$(BUILD)/$(level)/4_1_groute.def eco=$(BUILD)/$(level)/5_eco.def hold=$(BUILD)/$(level)/5_hold.def &&) \
	  echo aare_bin && python3 scripts/hold_classes.py $(TOP_BUILD)/9_final.def cts=$(TOP_BUILD)/5_cts.def \
		route=$(TOP_BUILD)/6_route.def eco=$(TOP_BUILD)/8_eco.def; } > $@.new
	mv $@.new $@
.PHONY: hold-classes
hold-classes: $(BUILD)/hold_classes.txt
	cat $<

# Floorplan targets of the top, on the routed database
aare_bin-check: $(TOP_BUILD)/9_final.odb scripts/check_top_floorplan.py
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/9_final.def flow/top/aare_bin.pins $(CELL_LEFS) $(TOP_VIEW_LEFS) \
		> $(TOP_BUILD)/logs/check.log 2>&1 || { cat $(TOP_BUILD)/logs/check.log; exit 1; }
	cat $(TOP_BUILD)/logs/check.log

# SLVT share of every level's placed cells and of the chip's
.PHONY: slvt-share
slvt-share: $(BUILD)/bin_lane/bin_lane.odb $(BUILD)/bin_compactor/bin_compactor.odb $(TOP_BUILD)/9_final.odb \
		scripts/slvt_share.py
	python3 scripts/slvt_share.py $(BUILD) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_VIEW_LEFS)

# Constraints of each mode as the final layout resolves their reference register, for flat timing and the hand-off
$(TOP_BUILD)/aare_bin_%.sdc: $(TOP_BUILD)/9_final.odb flow/top/modes.tcl constraints/aare_bin_%.sdc
	$(call layout,aare_bin,top/modes,$(TOP_BUILD)/9_final.odb,$(TOP_BUILD)/aare_bin_$*,SDC=constraints/aare_bin_$*.sdc)
TOP_MODE_SDC := $(TOP_BUILD)/aare_bin_func.sdc $(TOP_BUILD)/aare_bin_shift.sdc

# Abstract and timing views of the top, each corner in a session of its own
TOP_VIEWS_SDC := $(TOP_BUILD)/views/aare_bin_views.sdc
$(TOP_VIEWS_SDC): constraints/aare_bin_func.sdc
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@
top_view = $(call layout,aare_bin,top/views,$(TOP_BUILD)/9_final.odb,$(TOP_BUILD)/views/aare_bin_$(1),CORNER=$(1) VIEWS_SDC=$(TOP_VIEWS_SDC))
TOP_VIEW_INPUTS := $(TOP_BUILD)/9_final.odb flow/top/views.tcl flow/top/settings.tcl $(TOP_VIEWS_SDC)
$(TOP_BUILD)/views/aare_bin_SS.lib $(TOP_BUILD)/views/aare_bin.lef &: $(TOP_VIEW_INPUTS)
	$(call top_view,SS)
$(TOP_BUILD)/views/aare_bin_TT.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,TT)
$(TOP_BUILD)/views/aare_bin_FF.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,FF)

# Flat timing across both levels with extracted parasitics, every bus flight at SS and FF
TOP_FLAT_INPUTS := $(TOP_BUILD)/9_final.odb scripts/flat_timing.tcl $(TOP_MODE_SDC) \
	$(LANE_VIEWS)/bin_lane.v $(LANE_VIEWS)/bin_lane_SS.spef $(LANE_VIEWS)/bin_lane_FF.spef \
	$(COMPACTOR_VIEWS)/bin_compactor.v $(COMPACTOR_VIEWS)/bin_compactor_SS.spef $(COMPACTOR_VIEWS)/bin_compactor_FF.spef
aare_bin-flat: $(TOP_FLAT_INPUTS)
	mkdir -p $(TOP_BUILD)/flat
	failed=0; for mode in func shift; do \
		MODE=$$mode FLAT_OUT=$(TOP_BUILD)/flat TOP_RESULTS=$(TOP_BUILD) $(LAYOUT_TOOL) -exit scripts/flat_timing.tcl \
			> $(TOP_BUILD)/flat/flat_$$mode.log 2>&1 || failed=1; \
		cat $(TOP_BUILD)/flat/flights_$$mode.rpt || failed=1; \
	done; exit $$failed

# Offsets of the clock tree stage's estimate of each partition's register clock mean from flat timing's,
# measured on this build. make clock-offsets writes them to the file that the top's clock tree stage reads
# (CLOCK_OFFSETS_LABEL names the run in its header), and clock-offsets-compare sets them beside the
# committed ones.
CLOCK_OFFSETS := flow/top/clock_offsets.tcl
CLOCK_OFFSETS_LABEL ?= this build
.PHONY: clock-offsets clock-offsets-compare
clock-offsets: aare_bin-flat scripts/clock_offsets.py
	python3 scripts/clock_offsets.py write $(TOP_BUILD)/5_cts.gaps $(TOP_BUILD)/flat/flights_func.rpt \
		$(CLOCK_OFFSETS) "$(CLOCK_OFFSETS_LABEL)"
	cat $(CLOCK_OFFSETS)
clock-offsets-compare: aare_bin-flat scripts/clock_offsets.py
	python3 scripts/clock_offsets.py compare $(TOP_BUILD)/5_cts.gaps $(TOP_BUILD)/flat/flights_func.rpt \
		$(CLOCK_OFFSETS) | tee $(TOP_BUILD)/flat/clock_offsets.txt

# Scan enable at the SE pins of every level in the sign-off's shift mode, after make signoff; flat timing's
# own table of it stands in flat/flights_shift.rpt.
.PHONY: scan-enable
scan-enable:
	python3 scripts/scan_enable_signoff.py $(foreach level,bin_lane bin_compactor aare_bin,$(level)=$(BUILD)/signoff_$(level)) \
		| tee $(BUILD)/scan_enable.txt
	sed -n '/^SE pins/,/^$$/p' $(TOP_BUILD)/flat/flights_shift.rpt | tee -a $(BUILD)/scan_enable.txt

# Scan proof: every level's final netlist equals its RTL with scan_en held at 0 and the scan outputs off
# both sides, so no scan input reaches a functional register or port in the functional mode. The
# functional constraints cut setup on the scan-only flights on the strength of it. At the top the
# partitions are black boxes, compared at their pins, and the synthesis stages give no hints, since
# they instantiate the partitions without defining them.
SCAN_PROOF_LEVELS := bin_lane bin_compactor aare_bin
SCAN_PROOF_NETLIST_bin_lane := $(LANE_VIEWS)/bin_lane.v
SCAN_PROOF_NETLIST_bin_compactor := $(COMPACTOR_VIEWS)/bin_compactor.v
SCAN_PROOF_NETLIST_aare_bin := $(TOP_BUILD)/aare_bin.v
SCAN_PROOF_RTL_bin_lane := $(RTL_bin_lane)
SCAN_PROOF_RTL_bin_compactor := $(RTL_bin_compactor)
SCAN_PROOF_RTL_aare_bin := $(RTL_aare_bin) $(filter-out $(RTL_aare_bin) $(RTL_bin_lane),$(RTL_bin_compactor)) \
	$(filter-out $(RTL_aare_bin),$(RTL_bin_lane))
SCAN_PROOF_LIBS_bin_lane := $(LIBS_SS) $(MACRO_LIBS)
SCAN_PROOF_LIBS_bin_compactor := $(LIBS_SS) $(MACRO_LIBS)
SCAN_PROOF_LIBS_aare_bin := $(LIBS_SS)
SCAN_PROOF_HINTS_bin_lane := $(BUILD)/bin_lane/synth/stages
SCAN_PROOF_HINTS_bin_compactor := $(BUILD)/bin_compactor/synth/stages
SCAN_PROOF_BOXES_aare_bin := bin_lane bin_compactor

# $(call scan_proof_rules,level)
define scan_proof_rules
.PHONY: $(1)-scan-proof
$(1)-scan-proof: $(SCAN_PROOF_NETLIST_$(1)) $(SCAN_PROOF_RTL_$(1)) $(if $(SCAN_PROOF_HINTS_$(1)),$(BUILD)/$(1)/synth/$(1).v) \
		scripts/remove_port.py
	$$(call equivalence_job,$(1),$(BUILD)/$(1)/scan_proof,$(SCAN_PROOF_RTL_$(1)),$(SCAN_PROOF_LIBS_$(1)),$(SCAN_PROOF_HINTS_$(1)),$(SCAN_PROOF_BOXES_$(1)))
	python3 scripts/remove_port.py scan_out $(SCAN_PROOF_NETLIST_$(1)) $(BUILD)/$(1)/scan_proof/in/net.v
	$$(call equivalence_proved,$(BUILD)/$(1)/scan_proof)
endef
$(foreach level,$(SCAN_PROOF_LEVELS),$(eval $(call scan_proof_rules,$(level))))

.PHONY: scan-proof scan-proof-negative
.NOTPARALLEL: scan-proof
scan-proof: $(foreach level,$(SCAN_PROOF_LEVELS),$(level)-scan-proof)
	@echo "scan-proof PASS"

# The same proof on a copy of the lane's final netlist in which a scan input feeds a functional
# register; it passes only when the proof finds the difference.
SCAN_FAULT := $(BUILD)/bin_lane/scan_proof_negative
scan-proof-negative: $(SCAN_PROOF_NETLIST_bin_lane) $(RTL_bin_lane) $(BUILD)/bin_lane/synth/bin_lane.v \
		scripts/remove_port.py tests/faults/scan_input_to_function.py
	$(call equivalence_job,bin_lane,$(SCAN_FAULT),$(RTL_bin_lane),$(SCAN_PROOF_LIBS_bin_lane),$(SCAN_PROOF_HINTS_bin_lane))
	python3 tests/faults/scan_input_to_function.py $(SCAN_PROOF_NETLIST_bin_lane) $(SCAN_FAULT)/fault.v
	python3 scripts/remove_port.py scan_out $(SCAN_FAULT)/fault.v $(SCAN_FAULT)/in/net.v
	$(call equivalence_refuted,$(SCAN_FAULT))
	@echo "scan-proof-negative PASS"

# Budgets of a partition: its constraints of each mode, written from its final layout with the register
# that the port budgets count from. One lane set serves all four placements.
# $(call budget_rules,level,views folder)
define budget_rules
$(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc: $(2)/$(1)_%.sdc: $(BUILD)/$(1)/$(1).odb $(2)/$(1)_TT.lib flow/modes.tcl \
		constraints/$(1)_%.sdc
	$$(call layout,$(1),modes,$(BUILD)/$(1)/$(1).odb,$(2)/$(1)_$$*,SDC=constraints/$(1)_$$*.sdc)
endef
$(eval $(call budget_rules,bin_lane,$(LANE_VIEWS)))
$(eval $(call budget_rules,bin_compactor,$(COMPACTOR_VIEWS)))

# The pins as the final layout placed them from the pin file
$(TOP_BUILD)/views/aare_bin_pins.csv: $(TOP_BUILD)/9_final.odb flow/top/aare_bin.pins scripts/pin_table.py
	mkdir -p $(dir $@)
	python3 scripts/pin_table.py $(TOP_BUILD)/9_final.def flow/top/aare_bin.pins $@

# Hand-off to chip integration: the top's views, the partitions' abstracts and budgets, the pin file with
# the pins as placed, the specification, the bus plan and the interface description, and the integration
# notes as the folder's README, which must name every file
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(TOP_BUILD)/views/aare_bin.gds $(TOP_BUILD)/views/aare_bin.lef \
	$(foreach corner,SS TT FF,$(TOP_BUILD)/views/aare_bin_$(corner).lib $(TOP_BUILD)/aare_bin_$(corner).spef) \
	$(TOP_BUILD)/aare_bin.v $(TOP_MODE_SDC) flow/top/aare_bin.pins $(TOP_BUILD)/views/aare_bin_pins.csv \
	$(TOP_BUILD)/views/aare_bin_spares.csv
partition_handoff = $(2)/$(1).lef $(2)/$(1).v $(foreach corner,SS TT FF,$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	$(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc $(2)/$(1)_spares.csv
HANDOFF_PARTITIONS := $(call partition_handoff,bin_lane,$(LANE_VIEWS)) $(call partition_handoff,bin_compactor,$(COMPACTOR_VIEWS))
HANDOFF_DOCUMENTS := doc/spec.rst doc/bus_plan.rst doc/interface.rst
.PHONY: handoff
handoff: $(HANDOFF_TOP) $(HANDOFF_PARTITIONS) $(HANDOFF_DOCUMENTS) doc/integration.rst
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP) $(HANDOFF_PARTITIONS) $(HANDOFF_DOCUMENTS) $(HANDOFF)/
	cp doc/integration.rst $(HANDOFF)/README.rst
	cd $(HANDOFF) && for file in *; do \
		grep -qF "\`\`$$file\`\`" README.rst || { echo "handoff: README.rst does not name $$file"; exit 1; }; \
	done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Sign-off of every level of the release, built from the sources, then the project's own checks. Each
# level's verdict stands in build/signoff_LEVEL.log; the target fails unless every level says SIGNOFF PASS
# and every check passes. The two partitions' runs go side by side on half the cores each, since each
# takes about 12 GB, and the top's run follows, as it reads their reports. The checks run through make on
# a line of their own, so that make -n only prints the sign-off commands.
SIGNOFF_PARTITIONS := bin_lane bin_compactor
SIGNOFF_TOP := aare_bin
SIGNOFF_BUILT := bin_lane-views bin_compactor-views aare_bin-views
PARTITION_SIGNOFF_THREADS ?= 7
# Own checks, as make targets: flat timing, the floorplan checks of every level, the SLVT share of every
# level and of the chip, the scan proof behind
# the functional mode's scan exceptions with its planted fault, and the netlist simulations of the scan
# chains, of unknown outputs after reset and of the latency bounds, the open corner case of the
# crossing rule and the reach of the spare cells with its missing cluster, then two reports: the clock
# offsets that this build measures against the committed ones, and the scan enable at the SE pins of every
# level. A partition's floorplan check reads its placed stage, since the utilization bar is a placement
# figure and fill cells count as cells after routing.
SIGNOFF_CHECKS := aare_bin-flat aare_bin-check bin_lane-check bin_compactor-check slvt-share \
	bin_lane-scan-proof bin_compactor-scan-proof aare_bin-scan-proof scan-proof-negative \
	scan-sim xcheck latency-netlist corner_crossing \
	bin_lane-spare-reach bin_compactor-spare-reach aare_bin-spare-reach spare-reach-negative \
	clock-offsets-compare scan-enable
# make signoff SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt

# $(call signoff_level,level,threads): one level's run, its verdict printed and a miss noted
signoff_level = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_$(1) \
		> $(BUILD)/signoff_$(1).log 2>&1; \
	echo "$(1): $$(tail -1 $(BUILD)/signoff_$(1).log)"; \
	tail -1 $(BUILD)/signoff_$(1).log | grep -q '^SIGNOFF PASS' || echo "$(1)" >> $(SIGNOFF_MISSES)

.PHONY: signoff
signoff: $(SIGNOFF_BUILT)
	rm -f $(SIGNOFF_MISSES)
	$(foreach level,$(SIGNOFF_PARTITIONS),( $(call signoff_level,$(level),$(PARTITION_SIGNOFF_THREADS)) ) & ) wait
	$(call signoff_level,$(SIGNOFF_TOP),$(THREADS))
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || echo "$$check" >> $(SIGNOFF_MISSES); \
	done
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "not signed off:" $$(cat $(SIGNOFF_MISSES)); exit 1; fi
	@echo "signed off: every level and every check passed"

# Release bars, after a recorded run, at the levels that have nothing open (make signoff-release
# RELEASE_LEVELS="bin_lane bin_compactor"); the release compares each level's figures with the record.
RELEASE_LEVELS ?= $(SIGNOFF_LEVELS_ALL)
SIGNOFF_LEVELS_ALL := $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOP)
.PHONY: signoff-release
signoff-release:
	rm -f $(BUILD)/signoff_release_misses.txt
	$(foreach level,$(RELEASE_LEVELS),( signoff run signoff/$(level).toml -j $(PARTITION_SIGNOFF_THREADS) --release \
		--out $(BUILD)/signoff_release_$(level) > $(BUILD)/signoff_release_$(level).log 2>&1; \
		echo "$(level): $$(tail -1 $(BUILD)/signoff_release_$(level).log)"; \
		tail -1 $(BUILD)/signoff_release_$(level).log | grep -q '^SIGNOFF PASS' \
		|| echo $(level) >> $(BUILD)/signoff_release_misses.txt ) & ) wait
	@if [ -s $(BUILD)/signoff_release_misses.txt ]; then echo "release bars missed:" $$(cat $(BUILD)/signoff_release_misses.txt); exit 1; fi
