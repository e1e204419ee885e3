# aare_bin routing
source [file join [file dirname [info script]] settings.tcl]
open_stage built

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, then repair on its estimates. A few gcell edges over their tracks are left to the
# detailed router, and the final stage's check must find no violation.
global_route -congestion_report_file $build/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Detailed route on M2 to M7; M1 serves pin access only
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage
