# aare_bin ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
open_stage built

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Repair only where the routed design misses, then route the touched nets again
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
if {$setup_before < $setup_margin || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $filler_cells
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_worst_slack -max
  report_worst_slack -min
} else {
  puts "ECO: nothing to repair"
}

save_stage
