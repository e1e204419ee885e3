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

proc top_mean_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Clock tree registers and partitions below a net, through the tree's buffers and gates
proc tree_cone {net} {
  set registers 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr partitions
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {$output ne "" && [regexp {^(BUF|ICG)} [$master getName]]} {
      lassign [tree_cone $output] below_registers below_partitions
      incr registers $below_registers
      incr partitions $below_partitions
    } else {
      incr registers
    }
  }
  list $registers $partitions
}

# The input pin of the highest tree buffer that drives every register of the top and no partition
proc top_tree_input {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set all [lindex [tree_cone $net] 0]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
      }
      if {$output eq ""} continue
      lassign [tree_cone $output] registers partitions
      if {$registers == $all} { set next [list $iterm $output $partitions] }
    }
    if {$next eq ""} { return "" }
    lassign $next iterm net partitions
    if {!$partitions} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
}

estimate_parasitics -placement
set top_mean [top_mean_arrival]
puts [format "top registers: mean late clock arrival %.1f ps" $top_mean]
set late_derate 1.05
set middles {}
set gaps {}
foreach name [list u_compactor {*}$lane_order] {
  set level [[[$block findInst $name] getMaster] getName]
  dict set middles $name [expr {$late_derate * [clock_tree_middle [dict get $partition_views $level]/${level}_SS.lib]}]
  dict set gaps $name [expr {$top_mean - [pin_clock_arrival $name/clk] - [dict get $middles $name]}]
}

# Where even the latest partition is short of the aim, a buffer at the head of the top's own registers'
# subtree delays them all alike. Of the balance cells, the one that brings that partition nearest the
# aim stays.
set latest [tcl::mathfunc::min {*}[dict values $gaps]]
set head [top_tree_input]
if {$clock_balance_aim - $latest > $clock_balance_least && $head ne ""} {
  set buffer_name [get_full_name [insert_buffer -buffer_cell [lindex $clock_balance_cells 0] -load_pins [get_pins $head] \
    -buffer_name clkbalance_top -net_name clkbalance_top]]
  set best {}
  foreach cell $clock_balance_cells {
    replace_cell $buffer_name $cell
    estimate_parasitics -placement
    set left [expr {$latest + [top_mean_arrival] - $top_mean}]
    puts [format "top registers: %s at %s leaves the latest partition %.1f ps early" $cell $head $left]
    if {![llength $best] || abs($left - $clock_balance_aim) < abs([lindex $best 1] - $clock_balance_aim)} {
      set best [list $cell $left]
    }
  }
  if {abs([lindex $best 1] - $clock_balance_aim) >= abs($latest - $clock_balance_aim)} {
    remove_buffers [list $buffer_name]
  } else {
    replace_cell $buffer_name [lindex $best 0]

    # The tree's own cell behind it takes the size that brings the latest partition nearer still
    set head_cell [lindex [split $head /] 0]
    set sizes [list [get_property [get_cells $head_cell] ref_name]]
    foreach cell $clock_buffers {
      replace_cell $head_cell $cell
      estimate_parasitics -placement
      set left [expr {$latest + [top_mean_arrival] - $top_mean}]
      puts [format "top registers: %s as %s leaves the latest partition %.1f ps early" $head_cell $cell $left]
      if {abs($left - $clock_balance_aim) < abs([lindex $best 1] - $clock_balance_aim)} {
        set best [list [lindex $best 0] $left]
        set sizes [list $cell]
      }
    }
    replace_cell $head_cell [lindex $sizes 0]
  }
  estimate_parasitics -placement
  set top_mean [top_mean_arrival]
  puts [format "top registers: mean late clock arrival %.1f ps" $top_mean]
} elseif {$head eq ""} {
  puts "top registers: no tree buffer drives them all apart from the partitions"
}

foreach name [list u_compactor {*}$lane_order] {
  set middle [dict get $middles $name]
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
