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

# Every input port meets the core at one buffer or inverter. The setup repair of the placed stage may split a port's
# net and leave a register on it beside the port's buffer; a buffer then goes in behind the port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [$master getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer \
    -net_name port_buffer_net
  puts "input port [$bterm getName] given a buffer before [llength $loads] loads"
  incr port_buffers
}
puts "$port_buffers input ports given a buffer"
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
