# Resynthesis of a metal-only ECO's patch onto the spare cells' masters alone, for the least area
read_liberty {*}$::env(LIBS_SS)
set_dont_use *
unset_dont_use $::env(ECO_SPARE_MASTERS)

read_rtl -top eco_patch $::env(ECO_PATCH)

# The patch's registers stay as written, each on one spare flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -goal area

report_cell_usage > $::env(ECO_PATCH_DIR)/cells.rpt
write_netlist -noattr $::env(ECO_PATCH_DIR)/patch.v
