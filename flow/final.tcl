# Fill, final checks and figures
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# The M5 strips along the macros' pin edges only steer the router.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}

filler_placement $filler_cells
global_connect
check_placement

# Router's own check on the finished wires
drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# Threshold mix of the logic, without taps, fillers, decaps and spare cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [string match spare_* [$inst getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr flavours $flavour }
}
puts "cells by threshold: $flavours"

set save_netlists 1
source $flow_dir/save.tcl
set figures [open $stage_out.figures a]
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / $total}]]
close $figures
