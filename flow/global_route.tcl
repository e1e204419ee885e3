# Global route and timing repair on its wires
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $::env(STAGE_OUT).congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

source $flow_dir/save.tcl
