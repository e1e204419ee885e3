# Metal-only ECO stage on a routed level, out of the default build
#
# A change of a level's RTL is a patch in eco/metal/ (METAL_ECO_PATCH_level), applied to a copy of rtl/.
# The copy is synthesized with the release's script, scripts/eco_difference.py finds the logic to add on
# top of the routed base, cut at base nets of the same function, and the patch is resynthesized onto the
# masters of the base's spare cells alone. scripts/eco_spares.py proves the patch, maps each of its cells
# onto the nearest free spare of its type within METAL_ECO_REACH um, or refuses, and writes the
# rewiring. flow/eco_metal*.tcl rewire the routed database, route the touched nets again while every other net is
# held, and write the netlist, DEF and parasitics; the GDS is merged from that DEF. signoff/level_metal_eco.toml judges it.

METAL_ECO_LEVELS := bin_lane bin_compactor
METAL_ECO_PATCH_bin_lane ?= eco/metal/bin_lane_fault.patch
METAL_ECO_PATCH_bin_compactor ?= eco/metal/bin_compactor_fault.patch
# Reach of a patch cell to its spare, in um between cell centres. The spares stand within 30 um of every
# placeable site, so a lone cell always finds one; the rest of the reach is for a patch that takes
# several spares of one type from one place.
METAL_ECO_REACH ?= 45
# The refusal check runs the mapping with this reach, too small for any patch.
METAL_ECO_REFUSAL_REACH ?= 2
METAL_ECO_IGNORED := scan_out*
# The resynthesis may use a plain flop for a spare scan flop, whose scan pins then stay on their ties.
METAL_ECO_FLOP := DFFHQNx1_ASAP7_75t_R
METAL_ECO_SIGNOFF_ITEMS := frozen,equiv,slack,electrical

# $(call metal_eco_rules,level)
define metal_eco_rules
$(1)_METAL_ECO := $(BUILD)/$(1)_metal_eco
$(1)_METAL_ECO_RTL := $$(patsubst rtl/%,$$($(1)_METAL_ECO)/src/rtl/%,$$(RTL_$(1)))

.PHONY: $(1)-metal-eco-src $(1)-metal-eco-synth $(1)-metal-eco-patch $(1)-metal-eco $(1)-metal-eco-refusal \
	$(1)-metal-eco-signoff

# Patched copy of rtl/
$$($(1)_METAL_ECO)/stamps/src: $$(sort $$(wildcard rtl/*.sv)) $$(METAL_ECO_PATCH_$(1)) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$$($(1)_METAL_ECO)/src/rtl.sha256: $$($(1)_METAL_ECO)/stamps/src
	rm -rf $$($(1)_METAL_ECO)/src
	mkdir -p $$($(1)_METAL_ECO)/src
	cp -r rtl $$($(1)_METAL_ECO)/src/
	patch -p1 -s -d $$($(1)_METAL_ECO)/src < $$(METAL_ECO_PATCH_$(1))
	cd $$($(1)_METAL_ECO)/src && sha256sum $$$$(find rtl -type f | sort) > rtl.sha256
$(1)-metal-eco-src: $$($(1)_METAL_ECO)/src/rtl.sha256

# Synthesis of the changed RTL with the release's script, constraints and libraries
$$($(1)_METAL_ECO)/stamps/synth: $$($(1)_METAL_ECO)/src/rtl.sha256 constraints/$(1)_func.sdc tools/synth.tcl FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^))
$$($(1)_METAL_ECO)/synth/$(1).v: $$($(1)_METAL_ECO)/stamps/synth
	$$(call synthesize_boxed,$(1),$$($(1)_METAL_ECO)/synth,$$($(1)_METAL_ECO_RTL),)
$(1)-metal-eco-synth: $$($(1)_METAL_ECO)/synth/$(1).v

# Difference against the routed base, and the patch resynthesized onto the spares' masters
$$($(1)_METAL_ECO)/patch/patch.sv: $(BUILD)/$(1)/$(1).odb $$($(1)_METAL_ECO)/synth/$(1).v \
		scripts/eco_difference.py scripts/eco_logic.py
	mkdir -p $$($(1)_METAL_ECO)/patch
	python3 scripts/eco_difference.py $(BUILD)/$(1)/6_final.def $$($(1)_METAL_ECO)/synth/$(1).v $(1) \
		$$($(1)_METAL_ECO)/patch "$$(METAL_ECO_IGNORED)" $$(LIBS_SS) $$(MACRO_LIBS) \
		> $$($(1)_METAL_ECO)/patch/difference.log 2>&1 || { tail -20 $$($(1)_METAL_ECO)/patch/difference.log; exit 1; }
	tail -1 $$($(1)_METAL_ECO)/patch/difference.log
$$($(1)_METAL_ECO)/patch/patch.v: $$($(1)_METAL_ECO)/patch/patch.sv tools/eco_patch_synth.tcl
	$$(call synthesize_patch,$$($(1)_METAL_ECO)/patch,$$$$(sed -n 's/^ *- spare_[0-9]*_[a-z0-9]*_[0-9]* \([A-Za-z0-9_]*\) .*/\1/p' \
		$(BUILD)/$(1)/6_final.def | grep -v '^TIE' | sort -u) $$(METAL_ECO_FLOP))
	grep -A20 'port bits' $$($(1)_METAL_ECO)/patch/cells.rpt | grep '_ASAP7_' || true
$(1)-metal-eco-patch: $$($(1)_METAL_ECO)/patch/patch.v

# Proof of the patch and its spares, with the rewiring; exit code 3 is a refusal
$$($(1)_METAL_ECO)/patch/edits.tcl: $$($(1)_METAL_ECO)/patch/patch.v scripts/eco_spares.py scripts/eco_logic.py
	python3 scripts/eco_spares.py $(BUILD)/$(1)/6_final.def $$($(1)_METAL_ECO)/synth/$(1).v $(1) \
		$$($(1)_METAL_ECO)/patch $$(METAL_ECO_REACH) $$(CELL_LEFS) $$(MACRO_LEFS) $$(LIBS_SS) $$(MACRO_LIBS)

# The layout stage on the routed base: rewiring, the route of the touched nets in a scratch session that
# holds every other net, the splice of their wires into the rewired DEF, and the final steps; then the GDS
$$($(1)_METAL_ECO)/7_3_final.odb: $$($(1)_METAL_ECO)/patch/edits.tcl flow/eco_metal.tcl flow/eco_metal_route.tcl \
		flow/eco_metal_final.tcl scripts/eco_splice.py flow/settings/$(1).tcl $$(FLOW_COMMON) constraints/$(1)_func.sdc
	$$(call layout,$(1),eco_metal,$(BUILD)/$(1)/6_final.odb,$$($(1)_METAL_ECO)/7_1_rewire,ECO_EDITS=$$($(1)_METAL_ECO)/patch/edits.tcl ECO_BASE_SPEF=$(BUILD)/$(1)/6_final.spef)
	$$(call layout,$(1),eco_metal_route,$$($(1)_METAL_ECO)/7_1_rewire.def,$$($(1)_METAL_ECO)/7_2_route,ECO_EDITS=$$($(1)_METAL_ECO)/patch/edits.tcl)
	python3 scripts/eco_splice.py $(BUILD)/$(1)/6_final.def $$($(1)_METAL_ECO)/7_1_rewire.def \
		$$($(1)_METAL_ECO)/7_2_route.def $$($(1)_METAL_ECO)/patch/edits.tcl $$($(1)_METAL_ECO)/7_2_splice.def \
		$$($(1)_METAL_ECO)/7_2_splice.figures
	$$(call layout,$(1),eco_metal_final,$$($(1)_METAL_ECO)/7_2_splice.def,$$($(1)_METAL_ECO)/7_3_final)
	$$(foreach step,7_1_rewire 7_2_route 7_3_final,$$(call layout_log_check,$$($(1)_METAL_ECO)/logs/$$(step).log) &&) true
	cat $$($(1)_METAL_ECO)/7_1_rewire.eco $$($(1)_METAL_ECO)/7_2_splice.figures $$($(1)_METAL_ECO)/7_3_final.figures
	echo "router's violations $$$$(grep -c 'violation type' $$($(1)_METAL_ECO)/7_2_route.drc.rpt), \
		final check's $$$$(grep -c 'violation type' $$($(1)_METAL_ECO)/7_3_final.drc.rpt)"
$$($(1)_METAL_ECO)/$(1).gds: $$($(1)_METAL_ECO)/7_3_final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$$($(1)_METAL_ECO)/7_3_final.def -rd gds_file=$$@ -r flow/merge_gds.py \
		> $$($(1)_METAL_ECO)/logs/gds.log 2>&1 || { tail -20 $$($(1)_METAL_ECO)/logs/gds.log; exit 1; }
$(1)-metal-eco: $$($(1)_METAL_ECO)/$(1).gds

# Refusal check: the mapping with a reach that no spare meets must stop with exit code 3 and say why
$(1)-metal-eco-refusal: $$($(1)_METAL_ECO)/patch/patch.v scripts/eco_spares.py scripts/eco_logic.py
	rm -rf $$($(1)_METAL_ECO)/refusal
	mkdir -p $$($(1)_METAL_ECO)/refusal
	cp $$($(1)_METAL_ECO)/patch/difference.json $$($(1)_METAL_ECO)/patch/patch.sv $$($(1)_METAL_ECO)/patch/patch.v \
		$$($(1)_METAL_ECO)/refusal/
	status=0; python3 scripts/eco_spares.py $(BUILD)/$(1)/6_final.def $$($(1)_METAL_ECO)/synth/$(1).v $(1) \
		$$($(1)_METAL_ECO)/refusal $$(METAL_ECO_REFUSAL_REACH) $$(CELL_LEFS) $$(MACRO_LEFS) $$(LIBS_SS) $$(MACRO_LIBS) \
		> $$($(1)_METAL_ECO)/refusal/refusal.log 2>&1 || status=$$$$?; \
	cat $$($(1)_METAL_ECO)/refusal/refusal.log; \
	if [ $$$$status = 3 ] && grep -q '^refused: ' $$($(1)_METAL_ECO)/refusal/refusal.log; then \
		echo "$(1)-metal-eco-refusal PASS: the stage refused at a reach of $$(METAL_ECO_REFUSAL_REACH) um"; \
	else echo "$(1)-metal-eco-refusal FAIL: exit $$$$status at a reach of $$(METAL_ECO_REFUSAL_REACH) um, no refusal"; exit 1; fi

# Sign-off of the rehearsal, in a folder of its own
$(1)-metal-eco-signoff: $$($(1)_METAL_ECO)/$(1).gds
	signoff run signoff/$(1)_metal_eco.toml -j $$(THREADS) --only $$(METAL_ECO_SIGNOFF_ITEMS) \
		--out $$($(1)_METAL_ECO)/signoff > $$($(1)_METAL_ECO)/signoff.log 2>&1; \
	status=$$$$?; tail -1 $$($(1)_METAL_ECO)/signoff.log; exit $$$$status
endef
$(foreach level,$(METAL_ECO_LEVELS),$(eval $(call metal_eco_rules,$(level))))
