# aare_bin clock tree
source [file join [file dirname [info script]] settings.tcl]
open_stage

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is priced on M5, where the spine runs up the west channel.
set_wire_rc -clock -layer M5

# Partitions and the west channel
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set channel_east [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
set spine_x [expr {[microns $channel_east] / 2.0}]

# The top's own registers get their tree first, with the partitions off the clock net. The tree builder
# balances the register block, input queue, port stages and pass controller among themselves, gated
# branches too, and its depth is close to a partition's own tree, so the top's tree and the partitions'
# clk pins hang on the spine at one depth.
foreach inst $partitions { [$inst findITerm clk] disconnect }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set top_tree_inputs [$clock_net getITerms]
puts "top tree: [llength $top_tree_inputs] input pins on the clock net"

# Taps: each partition's clk pin and the top tree's root, from south to north
set taps {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  lappend taps [list [$inst getName] [microns [lindex [$pin getAvgXY] 2]] [list $pin]]
}
lappend taps [list top [microns [lindex [[lindex $top_tree_inputs 0] getAvgXY] 2]] $top_tree_inputs]
foreach iterm $top_tree_inputs { $iterm disconnect }
set taps [lsort -real -index 1 $taps]

proc spine_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net named as an instance reads as that instance's pin in a SPEF, so the nets take a suffix.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Partition taps within one span would share a branch buffer at their middle. The top's tree has a branch
# of its own, so that each partition's branch can be sized against it.
set branches {}
set group {}
foreach tap $taps {
  if {[lindex $tap 0] eq "top"} {
    lappend branches [list $tap]
    continue
  }
  if {[llength $group] && [lindex $tap 1] - [lindex $group 0 1] > $spine_branch_span} {
    lappend branches $group
    set group {}
  }
  lappend group $tap
}
lappend branches $group
set branches [lsort -real -index {0 1} $branches]

# Spine: a root at the clock pin, repeaters up the channel to a center buffer, and a branch buffer for
# each group of taps, all in the middle of the west channel
set heights [lmap group $branches {expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0}}]
set center_y [expr {([lindex $heights 0] + [lindex $heights end]) / 2.0}]
set port_y [microns [[$clock_port getBBox] yCenter]]
set root_net [spine_buffer clkspine_root $spine_cell $spine_x $port_y $clock_net]
set net $root_net
set repeaters [expr {max(0, int(ceil(($center_y - $port_y) / $spine_repeater_span)) - 1)}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set y [expr {$port_y + $index * ($center_y - $port_y) / ($repeaters + 1)}]
  set net [spine_buffer clkspine_repeater$index $spine_cell $spine_x $y $net]
}
set center_net [spine_buffer clkspine_center $spine_cell $spine_x $center_y $net]

set branch_names {}
foreach group $branches y $heights {
  set name clkspine_branch[llength $branch_names]
  set net [spine_buffer $name $spine_cell $spine_x $y $center_net]
  foreach tap $group {
    foreach iterm [lindex $tap 2] { $iterm connect $net }
  }
  lappend branch_names $name
  puts [format "%s at %.1f um: %s" $name $y [join [lmap tap $group {lindex $tap 0}]]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance: a partition's mean arrival is its clk pin's late arrival plus the mean clock arrival at its
# registers that its slow view gives, derated there. Each branch buffer takes the size that brings its
# partitions' means nearest the aim, a set time from the top registers' mean. The timing model alone
# gives only the shortest and longest clock paths, and the macros' early clocks pull the shortest well
# below the registers' (run record r22).
proc clock_mean {file} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp {register_clock_mean_ps ([0-9.]+)} $text -> mean]} { error "no register_clock_mean_ps in $file" }
  return $mean
}

proc top_mean_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set middles {}
foreach inst $partitions {
  set level [[$inst getMaster] getName]
  dict set middles [$inst getName] [clock_mean [dict get $partition_views $level]/${level}_SS.clock]
  puts [format "%s: mean clock path %.1f ps" [$inst getName] [dict get $middles [$inst getName]]]
}
proc partition_gaps {names} {
  set top_mean [top_mean_arrival]
  lmap name $names {
    expr {[get_property [get_pins $name/clk] arrival_max_rise] + [dict get $::middles $name] - $top_mean}
  }
}

# Each partition's branch takes its input from the root's net or the center's, and the size that brings
# its partitions' means nearest the aim without passing it, since balance buffers below can only delay.
# The compactor's own tree is about 50 ps deeper than a lane's, so it is the one that can want the root.
foreach name $branch_names group $branches {
  set members [lmap tap $group {lindex $tap 0}]
  if {"top" in $members} continue
  set branch [$block findInst $name]
  set best {}
  foreach source [list $root_net $center_net] {
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $source
    foreach cell $spine_branch_cells {
      replace_cell $name $cell
      estimate_parasitics -placement
      set gaps [partition_gaps $members]
      set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {$gap - $spine_aim > $spine_balance_least ? 1000 + $gap : abs($gap - $spine_aim)}}]]
      puts [format "  %s from %s as %s: %s ps from the top's mean" $name [$source getName] $cell \
        [join [lmap gap $gaps {format %.1f $gap}]]]
      if {![llength $best] || $worst < [lindex $best 2]} { set best [list $source $cell $worst] }
    }
  }
  lassign $best source cell worst
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $source
  replace_cell $name $cell
  puts [format "%s from %s as %s: within %.1f ps of the aim" $name [$source getName] $cell $worst]
}
estimate_parasitics -placement

# A partition still early by more than the least step gets balance buffers beside its clk pin, each of
# the size that leaves its mean nearest the aim.
foreach inst $partitions {
  set name [$inst getName]
  set added {}
  while {[llength $added] < $spine_balance_buffers} {
    set gap [lindex [partition_gaps [list $name]] 0]
    if {$spine_aim - $gap <= $spine_balance_least} break
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $spine_balance_cells 0] -load_pins [get_pins $name/clk] \
      -buffer_name clkbalance_$name -net_name clkbalance_${name}_net]]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    [$block findInst $buffer] setLocation [expr {$pin_x - round($spine_balance_offset * [$block getDefUnits])}] $pin_y
    set best {}
    foreach cell $spine_balance_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set left [expr {abs([lindex [partition_gaps [list $name]] 0] - $spine_aim)}]
      if {![llength $best] || $left < [lindex $best 1]} { set best [list $cell $left] }
    }
    if {[lindex $best 1] >= abs($gap - $spine_aim)} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer [lindex $best 0]
    estimate_parasitics -placement
    lappend added [lindex $best 0]
  }
  if {[llength $added]} { puts "$name: balance buffers [join $added]" }
}
estimate_parasitics -placement
puts [format "top registers: mean late clock arrival %.1f ps" [top_mean_arrival]]
foreach inst $partitions {
  set name [$inst getName]
  puts [format "%-12s clk pin %.1f ps, mean %.1f ps from the top's" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [lindex [partition_gaps [list $name]] 0]]
}

# The top's own chains, leaf by leaf as in the partitions
source [file join [file dirname [info script]] .. scan_restitch.tcl]
restitch_chains {10 11}
detailed_placement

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
