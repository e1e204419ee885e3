# Out-of-context synthesis of one partition
set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries at the slow corner, RVT and LVT ahead of SLVT, macros last
read_liberty {*}$::env(LIBS_SS) {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Cells that the layout can't use
# DFFHQx4 has no scan twin, and every flop is swapped for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *DC_ASAP7*}

# Partitions that stay black boxes when no views of them exist yet
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)

# Register policy
# Registers stay as written, so that sign-off's RTL check can pair them, and
# none holds its complement, so that the equivalence proof pairs them too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$design.v
