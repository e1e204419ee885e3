# Cost of the hold margin: the ECO's hold repair, run again on its placed and stitched database at each
# margin in a trial that is taken back, counting the buffers that it inserts. STAGE_IN is the ECO's
# *_placed.odb, HOLD_COST_OUT the table it writes; the margins are in ps.
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

proc buffer_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

set table [open $::env(HOLD_COST_OUT) w]
puts $table "margin_ps hold_buffers hold_wns_ff_ps endpoints_under_margin"
set start [buffer_count]
foreach margin {0 2.5 5 7.5 10 15 20} {
  begin_trial
  set under [llength [find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 100000]]
  repair_timing -hold -hold_margin $margin
  set added [expr {[buffer_count] - $start}]
  puts $table [format "%s %d %.1f %d" $margin $added [worst_slack -min -corner ff] $under]
  flush $table
  end_trial -undo
}
close $table
