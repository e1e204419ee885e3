# Hold at FF on the routed database, in a session of that corner alone. With both corners loaded, the
# port budgets count from another register than in a session of one corner, as sign-off times them: in
# release 1.5.1's first build the lane's record-bus inputs read +10.0 ps of hold here and +6.7 ps at
# sign-off (run record r33).
set clock_tree_built 1
set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/columns.tcl
source $flow_dir/settings/$design.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::scan_enable_free 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(KIT)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[llength $free_cells]} { unset_dont_use $free_cells }
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the ECO stage's own extraction
read_spef [file rootname $::env(STAGE_IN)].spef
report_worst_slack -min
set block [ord::get_db_block]
proc cell_list {} { lsort [lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName]}] }
set cells_before [cell_list]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
set cells_after [cell_list]
puts "cells at FF alone: [llength $cells_before] before, [llength $cells_after] after"

# Only a changed design needs placing and routing again.
if {$cells_after ne $cells_before} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(STAGE_OUT).drc.rpt
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
  write_spef $::env(STAGE_OUT).spef
  read_spef $::env(STAGE_OUT).spef
  report_worst_slack -min
} else {
  global_route -end_incremental
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
