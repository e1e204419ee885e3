# Metal-only ECO on the routed level: free spare cells take the patch's connections, only the touched
# nets are routed again, and the level's final steps write the netlist, DEF and parasitics. No cell is
# added, moved, resized or removed, and the fill stays as it is.
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(KIT)/rcx_patterns.rules
set figures_file [open $::env(STAGE_OUT).eco w]
proc figure {name value} {
  puts $::figures_file "$name $value"
  puts "ECO $name $value"
}

proc timing {when} {
  figure setup_wns_ss_$when [format %.1f [worst_slack -max -corner ss]]
  figure setup_tns_ss_$when [format %.1f [total_negative_slack -max -corner ss]]
  figure hold_wns_ff_$when [format %.1f [worst_slack -min -corner ff]]
  figure hold_tns_ff_$when [format %.1f [total_negative_slack -min -corner ff]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return [$wire getLength]
}

# Base timing on the base's own parasitics
read_spef $::env(ECO_BASE_SPEF)
timing before

set places [dict create]
set lengths [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  dict set lengths [$net getName] [wire_length $net]
}

# Rewiring
source $::env(ECO_EDITS)
global_route -start_incremental
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach edit $eco_edits {
  lassign $edit action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  if {$action eq "disconnect"} {
    $iterm disconnect
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO: no net $net_name" }
    $iterm connect $net
  }
}
figure edits [llength $eco_edits]
figure nets_created [llength $eco_nets]

# The touched nets lose their wires; every other net keeps its own.
set touched {}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend touched $net
}
figure nets_touched [llength $touched]
global_route -end_incremental

# Macro pin access, as the grid stage sets it up and the final stage takes it away again: M5 is blocked
# over a narrow strip along each macro's pin edge, so that the router enters the M4 pins from the side.
set pin_edge_reach [dbu 0.05]
set pin_depth [dbu 0.024]
set m5 [[[ord::get_db] getTech] findLayer M5]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set west [expr {[$box xMin] - $pin_edge_reach}]
    set east [expr {[$box xMin] + $pin_depth + $pin_edge_reach}]
  } else {
    set west [expr {[$box xMax] - $pin_depth - $pin_edge_reach}]
    set east [expr {[$box xMax] + $pin_edge_reach}]
  }
  lappend strips [odb::dbObstruction_create $block $m5 $west [$box yMin] $east [$box yMax]]
}

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(STAGE_OUT).drc.rpt
set report [open $::env(STAGE_OUT).drc.rpt]
figure route_violations [regexp -all {violation type:} [read $report]]
close $report
foreach strip $strips { odb::dbObstruction_destroy $strip }

# What changed beyond the rewiring
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} { error "ECO: cell $name was added" }
  lassign [dict get $places $name] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
figure cells_changed $moved
set added 0.0
set others 0
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
  set after [wire_length $net]
  if {$net in $touched} {
    set added [expr {$added + $after - $before}]
  } elseif {$after != $before} {
    incr others
  }
}
figure wire_added_um [format %.1f [microns $added]]
figure untouched_nets_changed $others

# Final steps of the level, without fill or placement
drt::check_drc -output_file $::env(STAGE_OUT).check.rpt

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
timing after

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

close $figures_file
set save_netlists 1
source $flow_dir/save.tcl
