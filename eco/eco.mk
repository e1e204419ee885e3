# Functional ECO stage on the routed compactor of this build, out of the default build
#
# Release 1.2 was this stage: a header queue of 32 entries applied to the routed compactor of release 1.1
# (run record r18). Release 1.3 folded that change into rtl/, tb/ and tests/ and rebuilds every level
# from RTL; release 1.2 itself rebuilds from its commit (README, Releases). The stage stays for the next
# ECO on a routed base: its RTL and bench changes are patches in ECO_PATCH_FILES, applied to a copy of
# rtl/, tb/ and tests/. The new RTL is synthesized with the release's settings, and
# flow/eco_function.tcl applies the difference to the routed compactor. The top keeps its layout and
# takes the new compactor's views for its final stage, its merged GDS, flat timing and sign-off.
# signoff/bin_compactor_eco.toml and signoff/aare_bin_eco.toml sign the result off; make eco-frozen
# writes the [frozen] table of the ECO at hand, which that toml compares.

ECO_PATCH_FILES ?= $(sort $(wildcard eco/patches/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_SUMS := $(BUILD)/eco/src.sha256
ECO_RTL_SUMS := $(BUILD)/eco/rtl.sha256
ECO_RTL_bin_compactor := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_bin_compactor))
COMPACTOR_ECO := $(BUILD)/bin_compactor_eco
ECO_VIEWS := $(COMPACTOR_ECO)/views
TOP_ECO := $(BUILD)/aare_bin_eco
ECO_VIEW_FILES := $(ECO_VIEWS)/bin_compactor.gds $(ECO_VIEWS)/bin_compactor.lef $(ECO_VIEWS)/bin_compactor.v \
	$(foreach corner,SS TT FF,$(ECO_VIEWS)/bin_compactor_$(corner).lib $(ECO_VIEWS)/bin_compactor_$(corner).spef) \
	$(ECO_VIEWS)/bin_compactor_func.sdc $(ECO_VIEWS)/bin_compactor_shift.sdc

.PHONY: eco-src bin_compactor_eco-synth bin_compactor_eco-eco bin_compactor_eco-final bin_compactor_eco-views \
	aare_bin_eco-final aare_bin_eco-views eco-top

# The top's merged GDS alone, for the call of make below
.PHONY: aare_bin-gds
aare_bin-gds: $(TOP_BUILD)/views/aare_bin.gds

# The rules below build the ECO itself; the call of make for the top's targets leaves them out.
ifndef ECO_TOP_CALL

# Patched copy of the sources, rewritten only when the sources or the patches change
$(BUILD)/eco/stamps/src: $(sort $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv tb/*.mk) $(shell find tests/cases -type f)) $(ECO_PATCH_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO_SUMS): $(BUILD)/eco/stamps/src
	@[ -n "$(ECO_PATCH_FILES)" ] || { echo "eco: no patch in eco/patches (ECO_PATCH_FILES)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCH_FILES),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
	cd $(ECO_SRC) && sha256sum $$(find rtl -type f | sort) > $(CURDIR)/$(ECO_RTL_SUMS)
	cd $(ECO_SRC) && sha256sum $$(find rtl tb tests -type f | sort) > $(CURDIR)/$@
$(ECO_RTL_SUMS): $(ECO_SUMS) ;
eco-src: $(ECO_SUMS)

# Synthesis of the new RTL with the release's script, constraints and libraries
$(COMPACTOR_ECO)/stamps/synth: $(ECO_RTL_SUMS) constraints/bin_compactor_func.sdc tools/synth.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(COMPACTOR_ECO)/synth/bin_compactor.v: $(COMPACTOR_ECO)/stamps/synth
	$(call synthesize_boxed,bin_compactor,$(COMPACTOR_ECO)/synth,$(ECO_RTL_bin_compactor),)
bin_compactor_eco-synth: $(COMPACTOR_ECO)/synth/bin_compactor.v

# The new netlist with scan as the routed base has it
$(COMPACTOR_ECO)/target.v: $(COMPACTOR_VIEWS)/bin_compactor.v $(COMPACTOR_ECO)/synth/bin_compactor.v scripts/eco_target.py
	python3 scripts/eco_target.py $(COMPACTOR_VIEWS)/bin_compactor.v $(COMPACTOR_ECO)/synth/bin_compactor.v \
		$@ $(COMPACTOR_ECO)/registers.txt

# The ECO stage on the routed base, then fill, checks and extraction by the partition's final stage
$(COMPACTOR_ECO)/stamps/7_eco_function: $(BUILD)/bin_compactor/bin_compactor.odb $(COMPACTOR_ECO)/target.v \
		flow/eco_function.tcl tools/eco_netlist.tcl flow/settings/bin_compactor.tcl $(FLOW_COMMON) \
		constraints/bin_compactor_func.sdc FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(COMPACTOR_ECO)/7_eco_function.odb: $(COMPACTOR_ECO)/stamps/7_eco_function
	$(call layout,bin_compactor,eco_function,$(BUILD)/bin_compactor/bin_compactor.odb,$(COMPACTOR_ECO)/7_eco_function,ECO_NETLIST=$(COMPACTOR_ECO)/target.v)
	$(call layout_log_check,$(COMPACTOR_ECO)/logs/7_eco_function.log)
bin_compactor_eco-eco: $(COMPACTOR_ECO)/7_eco_function.odb

$(COMPACTOR_ECO)/stamps/8_final: $(COMPACTOR_ECO)/7_eco_function.odb flow/final.tcl flow/settings/bin_compactor.tcl \
		$(FLOW_COMMON) constraints/bin_compactor_func.sdc FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(COMPACTOR_ECO)/8_final.odb: $(COMPACTOR_ECO)/stamps/8_final
	$(call layout,bin_compactor,final,$(COMPACTOR_ECO)/7_eco_function.odb,$(COMPACTOR_ECO)/8_final)
	$(call layout_log_check,$(COMPACTOR_ECO)/logs/8_final.log)
$(COMPACTOR_ECO)/bin_compactor.odb: $(COMPACTOR_ECO)/8_final.odb
	cp $(COMPACTOR_ECO)/8_final.odb $@
	cp $(COMPACTOR_ECO)/8_final.def $(COMPACTOR_ECO)/bin_compactor.def
bin_compactor_eco-final: $(COMPACTOR_ECO)/bin_compactor.odb

# Hand-off views of the new compactor, each corner in a session of its own
$(COMPACTOR_ECO)/stamps/views: $(COMPACTOR_ECO)/bin_compactor.odb flow/views.tcl flow/settings/bin_compactor.tcl \
		$(FLOW_COMMON) constraints/bin_compactor_func.sdc FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^))
$(ECO_VIEWS)/bin_compactor_TT.lib: $(COMPACTOR_ECO)/stamps/views
	mkdir -p $(ECO_VIEWS)
	sed '/set_driving_cell/d' constraints/bin_compactor_func.sdc > $(ECO_VIEWS)/bin_compactor_views.sdc
	$(foreach corner,SS FF TT,$(call layout,bin_compactor,views,$(COMPACTOR_ECO)/bin_compactor.odb,$(ECO_VIEWS)/bin_compactor_$(corner),CORNER=$(corner) VIEWS_SDC=$(ECO_VIEWS)/bin_compactor_views.sdc) &&) true
$(ECO_VIEWS)/bin_compactor_SS.lib $(ECO_VIEWS)/bin_compactor_FF.lib $(ECO_VIEWS)/bin_compactor.lef \
		$(ECO_VIEWS)/bin_compactor.v $(foreach corner,SS TT FF,$(ECO_VIEWS)/bin_compactor_$(corner).spef): \
		$(ECO_VIEWS)/bin_compactor_TT.lib ;
$(ECO_VIEWS)/bin_compactor.gds: $(COMPACTOR_ECO)/bin_compactor.odb flow/merge_gds.py
	mkdir -p $(ECO_VIEWS)
	klayout -zz -rd def_file=$(COMPACTOR_ECO)/bin_compactor.def -rd gds_file=$@ -r flow/merge_gds.py \
		> $(COMPACTOR_ECO)/logs/gds.log 2>&1 || { tail -20 $(COMPACTOR_ECO)/logs/gds.log; exit 1; }
$(ECO_VIEWS)/bin_compactor_func.sdc $(ECO_VIEWS)/bin_compactor_shift.sdc: $(ECO_VIEWS)/bin_compactor_%.sdc: \
		$(COMPACTOR_ECO)/bin_compactor.odb $(ECO_VIEWS)/bin_compactor_TT.lib flow/modes.tcl constraints/bin_compactor_%.sdc
	$(call layout,bin_compactor,modes,$(COMPACTOR_ECO)/bin_compactor.odb,$(ECO_VIEWS)/bin_compactor_$*,SDC=constraints/bin_compactor_$*.sdc)
bin_compactor_eco-views: $(ECO_VIEW_FILES) $(COMPACTOR_ECO)/frozen.toml

# Floorplan targets of the ECO's placement, before its repair, as the partition's own check reads its
# placed stage
.PHONY: bin_compactor_eco-check eco-frozen
$(COMPACTOR_ECO)/7_eco_function_placed.odb: $(COMPACTOR_ECO)/7_eco_function.odb ;
bin_compactor_eco-check: $(COMPACTOR_ECO)/7_eco_function_placed.odb
	$(call layout,bin_compactor,check_floorplan,$(COMPACTOR_ECO)/7_eco_function_placed.odb,$(COMPACTOR_ECO)/check_floorplan)

# The sign-off's [frozen] table: the cells that the ECO removed and the clock tree's new cells are its
# only exceptions. The sign-off compares signoff/bin_compactor_eco.frozen.toml with the one built here;
# make eco-frozen copies it there.
$(COMPACTOR_ECO)/frozen.toml: $(BUILD)/bin_compactor/bin_compactor.odb $(COMPACTOR_ECO)/8_final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/bin_compactor/6_final.def $(COMPACTOR_ECO)/8_final.def \
		build/bin_compactor/6_final.def $@
eco-frozen: $(COMPACTOR_ECO)/frozen.toml
	cp $< signoff/bin_compactor_eco.frozen.toml

# Picture of the compactor with the ECO's cells drawn apart
$(ECO_VIEWS)/bin_compactor_eco.png: $(ECO_VIEWS)/bin_compactor.gds $(COMPACTOR_ECO)/bin_compactor.def \
		$(BUILD)/bin_compactor/bin_compactor.odb scripts/eco_picture.py
	klayout -zz -rd gds=$(ECO_VIEWS)/bin_compactor.gds -rd eco_def=$(COMPACTOR_ECO)/bin_compactor.def \
		-rd base_def=$(BUILD)/bin_compactor/6_final.def -rd png=$@ -rd width=880 -r scripts/eco_picture.py \
		> $(COMPACTOR_ECO)/logs/picture.log 2>&1 || { tail -20 $(COMPACTOR_ECO)/logs/picture.log; exit 1; }

# The top: the layout of the base, whose final stage runs again on the new compactor's views
$(TOP_ECO)/8_eco.odb: $(TOP_BUILD)/8_eco.odb
	mkdir -p $(TOP_ECO)
	cp $(TOP_BUILD)/8_eco.odb $@
	cp $(TOP_BUILD)/8_eco.def $(TOP_ECO)/8_eco.def
$(TOP_ECO)/stamps/9_final: $(TOP_ECO)/8_eco.odb flow/top/final.tcl $(TOP_FLOW) $(ECO_VIEWS)/bin_compactor_TT.lib \
		$(LANE_VIEWS)/bin_lane_TT.lib FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^) $(foreach corner,SS FF,$(ECO_VIEWS)/bin_compactor_$(corner).lib) \
		$(ECO_VIEWS)/bin_compactor.lef)
$(TOP_ECO)/9_final.odb: $(TOP_ECO)/stamps/9_final
	$(call layout,aare_bin,top/final,$(TOP_ECO)/8_eco.odb,$(TOP_ECO)/9_final,COMPACTOR_VIEWS=$(ECO_VIEWS))
	$(call layout_log_check,$(TOP_ECO)/logs/9_final.log)
aare_bin_eco-final: $(TOP_ECO)/9_final.odb

# The top's other targets run in a call of make of their own, on the ECO's folders. The files
# built above are taken as they stand there (-o), so that make does not walk back through the top's
# stages of the base.
ECO_TOP_MAKE = $(MAKE) --no-print-directory ECO_TOP_CALL=1 TOP_BUILD=$(TOP_ECO) COMPACTOR_VIEWS=$(ECO_VIEWS) \
	VERIF_BUILD=$(BUILD)/verif_eco DESIGN_JSON=designs/aare_bin_eco.json TB_DIR=$(ECO_SRC)/tb \
	$(foreach file,$(ECO_VIEW_FILES) $(TOP_ECO)/9_final.odb $(TOP_ECO)/8_eco.odb,-o $(file))
eco-top-%: $(ECO_VIEW_FILES) $(TOP_ECO)/9_final.odb
	$(ECO_TOP_MAKE) $*
aare_bin_eco-views: eco-top-aare_bin-gds

# Pictures of the ECO's layouts: the top and the compactor as the README shows them, and the compactor
# with the ECO's cells drawn apart
$(ECO_VIEWS)/bin_compactor.png: $(ECO_VIEWS)/bin_compactor.gds scripts/layout_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=440 -r scripts/layout_picture.py > $(COMPACTOR_ECO)/logs/picture.log 2>&1 \
		|| { tail -20 $(COMPACTOR_ECO)/logs/picture.log; exit 1; }
.PHONY: eco-pictures
eco-pictures: eco-top-aare_bin-gds $(ECO_VIEWS)/bin_compactor.png $(ECO_VIEWS)/bin_compactor_eco.png
	klayout -zz -rd gds=$(TOP_ECO)/views/aare_bin.gds -rd png=$(TOP_ECO)/views/aare_bin.png -rd width=360 \
		-r scripts/layout_picture.py > $(TOP_ECO)/logs/picture.log 2>&1 || { tail -20 $(TOP_ECO)/logs/picture.log; exit 1; }
	cp $(TOP_ECO)/views/aare_bin.png doc/images/aare_bin_layout.png
	cp $(ECO_VIEWS)/bin_compactor.png doc/images/bin_compactor_layout.png
	cp $(ECO_VIEWS)/bin_compactor_eco.png doc/images/bin_compactor_eco.png

# Equivalence of the ECO's final netlist, with scan_en held at 0 and the scan outputs off, with the new
# RTL. The same proof against the base's RTL must find a difference.
ECO_PROOF := $(COMPACTOR_ECO)/proof
ECO_PROOF_OLD := $(COMPACTOR_ECO)/proof_release_1_1
.PHONY: eco-proof eco-proof-old-rtl
eco-proof: $(ECO_VIEWS)/bin_compactor.v $(COMPACTOR_ECO)/synth/bin_compactor.v scripts/remove_port.py
	$(call equivalence_job,bin_compactor,$(ECO_PROOF),$(ECO_RTL_bin_compactor),$(LIBS_SS) $(MACRO_LIBS),$(COMPACTOR_ECO)/synth/stages)
	python3 scripts/remove_port.py scan_out $(ECO_VIEWS)/bin_compactor.v $(ECO_PROOF)/in/net.v
	$(call equivalence_proved,$(ECO_PROOF))
	@echo "eco-proof PASS"
eco-proof-old-rtl: $(ECO_VIEWS)/bin_compactor.v $(BUILD)/bin_compactor/synth/bin_compactor.v scripts/remove_port.py
	$(call equivalence_job,bin_compactor,$(ECO_PROOF_OLD),$(RTL_bin_compactor),$(LIBS_SS) $(MACRO_LIBS),$(BUILD)/bin_compactor/synth/stages)
	python3 scripts/remove_port.py scan_out $(ECO_VIEWS)/bin_compactor.v $(ECO_PROOF_OLD)/in/net.v
	$(call equivalence_refuted,$(ECO_PROOF_OLD))
	@echo "eco-proof-old-rtl PASS"

endif

# Cost of the hold margin, from the ECO's own hold repair at several margins (not part of the sign-off)
.PHONY: eco-hold-cost
eco-hold-cost: $(COMPACTOR_ECO)/7_eco_function_placed.odb scripts/hold_margin_cost.tcl
	$(call layout,bin_compactor,../scripts/hold_margin_cost,$(COMPACTOR_ECO)/7_eco_function_placed.odb,$(COMPACTOR_ECO)/hold_margin_cost,HOLD_COST_OUT=$(COMPACTOR_ECO)/hold_margin_cost.txt)
	cat $(COMPACTOR_ECO)/hold_margin_cost.txt

# The ECO's base: the compactor's routed DEF, the top's layout and the lane's hand-off views must equal
# the checksums in ECO_BASE_SUMS, written from a build of the base's tag in a fresh clone.
ECO_BASE_SUMS ?= eco/base.sha256
.PHONY: eco-base-check
eco-base-check: $(BUILD)/bin_compactor/bin_compactor.odb $(TOP_BUILD)/9_final.odb $(LANE_VIEWS)/bin_lane_TT.lib \
		$(LANE_VIEWS)/bin_lane_func.sdc $(LANE_VIEWS)/bin_lane_shift.sdc
	sha256sum -c $(ECO_BASE_SUMS)
	@echo "eco-base-check PASS"
