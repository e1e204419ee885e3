# ECO on the routed database: repairs the setup, hold and slew misses that
# extraction shows, and routes only what the repair touched.
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(KIT)/rcx_patterns.rules

# Extraction goes on past the router's last shorts, which stay listed in its report.
proc extract {} {
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
  write_spef $::env(STAGE_OUT).spef
  read_spef $::env(STAGE_OUT).spef
}

extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The repair moves and adds cells; their nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUT).drc.rpt

extract
report_worst_slack -max
report_worst_slack -min

source $flow_dir/save.tcl
