# aare_bin routing
source [file join [file dirname [info script]] settings.tcl]
open_stage built
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan runs between the top's pins near the south-west corner and the partitions' west edges reach
# 330 um and set the tightest flights, so their wires, repeaters included, get twice the width and spacing.
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
set scan_runs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [lsearch -exact $scan_runs $net] < 0} {
      lappend scan_runs $net
      set next "NULL"
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {![string match BUF* [[$other_inst getMaster] getName]]} continue
        if {[string match scan_in* $pin] && [$other isOutputSignal]} { set next [buffer_input $other_inst] }
        if {[string match scan_out* $pin] && [$other isInputSignal]} { set next [buffer_output $other_inst] }
      }
      set net $next
    }
  }
}
foreach net $scan_runs {
  assign_ndr -ndr wide_flight -net [$net getName]
}
puts "[llength $scan_runs] nets of the scan runs get wide wires"

# Global route, then repair on its estimates. A few gcell edges over their tracks are left to the
# detailed router, and the final stage's check must find no violation.
global_route -congestion_report_file $build/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Detailed route on M2 to M7; M1 serves pin access only
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage
