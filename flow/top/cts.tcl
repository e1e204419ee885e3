# aare_bin clock tree
source [file join [file dirname [info script]] settings.tcl]
open_stage

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is priced on M5, where its trunk runs up the west channel.
set_wire_rc -clock -layer M5

# Rows lie only in the channels, so the tree's trunk is a spine up the west channel with a branch to each
# partition's clk pin.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# The tree builder lines up each partition's latest register with the top's registers, but the budgets
# count from mean arrivals. A partition's mean is taken as its clk pin's arrival plus the middle of its
# view's clock tree paths, derated late, and buffers on its clk pin bring that mean near its aim, a set
# time before the top's mean.
proc clock_tree_middle {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set middle 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)," $text -> first]} {
      error "no $kind in $file"
    }
    set middle [expr {$middle + $first / 2.0}]
  }
  return $middle
}

# Late arrival of the clock's rising edge at a partition's clk pin, at the slow corner
proc pin_clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin_name"
  }
  return $late
}

estimate_parasitics -placement
set top_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  lappend top_arrivals [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
puts [format "top registers: mean late clock arrival %.1f ps" $top_mean]
set late_derate 1.05
foreach name [list u_compactor {*}$lane_order] {
  set level [[[$block findInst $name] getMaster] getName]
  set middle [expr {$late_derate * [clock_tree_middle [dict get $partition_views $level]/${level}_SS.lib]}]
  set gap [expr {$top_mean - [pin_clock_arrival $name/clk] - $middle}]
  set added {}
  while {[llength $added] < $clock_balance_buffers && $gap - $clock_balance_aim > $clock_balance_least} {
    set buffer [insert_buffer -buffer_cell [lindex $clock_balance_cells 0] -load_pins [get_pins $name/clk] \
      -buffer_name clkbalance_$name -net_name clkbalance_$name]
    set buffer_name [get_full_name $buffer]

    # Of the balance cells, the one that leaves the gap nearest the aim stays
    set best {}
    foreach cell $clock_balance_cells {
      replace_cell $buffer_name $cell
      estimate_parasitics -placement
      set left [expr {$top_mean - [pin_clock_arrival $name/clk] - $middle}]
      puts [format "%-12s %s on clk leaves %.1f ps" $name $cell $left]
      if {![llength $best] || abs($left - $clock_balance_aim) < abs([lindex $best 1] - $clock_balance_aim)} {
        set best [list $cell $left]
      }
    }
    if {abs([lindex $best 1] - $clock_balance_aim) >= abs($gap - $clock_balance_aim)} {
      remove_buffers [list $buffer_name]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer_name [lindex $best 0]
    estimate_parasitics -placement
    lappend added [lindex $best 0]
    set gap [expr {$top_mean - [pin_clock_arrival $name/clk] - $middle}]
  }
  puts [format "%-12s mean late clock arrival %.1f ps, %.1f ps before the top's, buffers added: %s" $name \
    [expr {$top_mean - $gap}] $gap [expr {[llength $added] ? [join $added] : "none"}]]
}

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_balance
report_clock_spine
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
