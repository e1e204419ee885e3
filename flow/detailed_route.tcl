# Detailed route on M2 to M6, as the global route; the cells keep M1 to themselves
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $::env(STAGE_OUT).drc.rpt
estimate_parasitics -global_routing

source $flow_dir/save.tcl
