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
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
if {$::env(LAYOUT_SKEW_BOUND) ne ""} { lappend tree_options $::env(LAYOUT_SKEW_BOUND) $clock_max_skew }
clock_tree_synthesis {*}$tree_options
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
  # The partitions' own trees run deeper than the top's, so the top's registers take a delay of their
  # own, and every partition can then hang on the center like them, at both corners alike.
  if {[lindex $group 0 0] eq "top"} {
    set index 0
    set die_middle [expr {[microns [[$block getDieArea] yCenter]]}]
    foreach step $spine_top_delay {
      lassign $step cell offset
      set delay_y [expr {$y < $die_middle ? $y + $offset : $y - $offset}]
      set net [spine_buffer ${name}_delay[incr index] $cell $spine_x $delay_y $net]
    }
  }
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
proc clock_mean {file key} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp "$key (\[0-9.\]+)" $text -> mean]} { error "no $key in $file" }
  return $mean
}

# Means at SS, late, and at FF, early, as flat timing gives them, over the clocked registers alone, since
# spare flops hold their clock pin on a tie cell
proc top_mean_arrival {property} {
  set arrivals {}
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend arrivals [get_property $pin $property]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set middles {}
foreach inst $partitions {
  set level [[$inst getMaster] getName]
  set folder [dict get $partition_views $level]
  dict set middles [$inst getName] [list [clock_mean $folder/${level}_SS.clock register_clock_mean_ps] \
    [clock_mean $folder/${level}_FF.clock register_clock_early_mean_ps]]
  puts [format "%s: mean clock path %.1f ps at SS, %.1f ps at FF" [$inst getName] {*}[dict get $middles [$inst getName]]]
}

# Gaps of the partitions' means from the top's, at SS and at FF
proc partition_gaps {names} {
  set top_late [top_mean_arrival arrival_max_rise]
  set top_early [top_mean_arrival arrival_min_rise]
  lmap name $names {
    lassign [dict get $::middles $name] late early
    set pin [get_pins $name/clk]
    list [expr {[get_property $pin arrival_max_rise] + $late - $top_late}] \
      [expr {[get_property $pin arrival_min_rise] + $early - $top_early}]
  }
}

# A partition's pair of gaps as flat timing would give them, and their distance from the top's mean. The
# offsets between this stage's estimate and flat timing are measured on a finished build (make
# clock-offsets).
source [file join [file dirname [info script]] clock_offsets.tcl]
proc flat_gaps {name gap} {
  lmap value $gap offset [dict get $::spine_flat_offset $name] {expr {$value + $offset}}
}
proc aim_miss {name gap} {
  tcl::mathfunc::max {*}[lmap value [flat_gaps $name $gap] {expr {abs($value)}}]
}

# Each partition's branch takes its input from the root's net or the center's, and the size that brings
# its partitions' means nearest the top's at both corners, as flat timing would give them, without passing it at either, since balance
# buffers below can only delay. The branches are chosen twice over, since each choice loads the spine
# that the others hang on.
proc branch_miss {members} {
  set worst 0
  foreach name $members gap [partition_gaps $members] {
    set miss [expr {[tcl::mathfunc::min {*}[flat_gaps $name $gap]] > $::spine_balance_least ? 1000 + [tcl::mathfunc::max {*}$gap] : [aim_miss $name $gap]}]
    set worst [expr {max($worst, $miss)}]
  }
  return $worst
}
proc format_gaps {gaps} {
  join [lmap gap $gaps {format "%.1f/%.1f" {*}$gap}]
}
foreach pass {1 2} {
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
        set worst [branch_miss $members]
        puts [format "  %s from %s as %s: %s ps from the top's mean at SS/FF" $name [$source getName] $cell \
          [format_gaps [partition_gaps $members]]]
        if {![llength $best] || $worst < [lindex $best 2]} { set best [list $source $cell $worst] }
      }
    }
    lassign $best source cell worst
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $source
    replace_cell $name $cell
    puts [format "%s from %s as %s: within %.1f ps of the aim (pass %d)" $name [$source getName] $cell $worst $pass]
  }
}
estimate_parasitics -placement

# A partition still early gets balance buffers beside its clk pin, each of the size that brings its means
# nearest the aim, while they bring it nearer.
foreach inst $partitions {
  set name [$inst getName]
  set added {}
  while {[llength $added] < $spine_balance_buffers} {
    set before [aim_miss $name [lindex [partition_gaps [list $name]] 0]]
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $spine_balance_cells 0] -load_pins [get_pins $name/clk] \
      -buffer_name clkbalance_$name -net_name clkbalance_${name}_net]]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    [$block findInst $buffer] setLocation [expr {$pin_x - round($spine_balance_offset * [$block getDefUnits])}] $pin_y
    set best {}
    foreach cell $spine_balance_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set left [aim_miss $name [lindex [partition_gaps [list $name]] 0]]
      puts [format "  %s balance buffer %d as %s: %.1f ps from the aim, %.1f before" $name [expr {[llength $added] + 1}] $cell $left $before]
      if {![llength $best] || $left < [lindex $best 1]} { set best [list $cell $left] }
    }
    if {[lindex $best 1] >= $before} {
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
puts [format "top registers: mean clock arrival %.1f ps late at SS, %.1f ps early at FF" \
  [top_mean_arrival arrival_max_rise] [top_mean_arrival arrival_min_rise]]
set gaps_file [open $::env(STAGE_OUT).gaps w]
puts $gaps_file "# partition, gap of its register mean from the top's at SS and at FF in this stage's estimate (ps)"
foreach inst $partitions {
  set name [$inst getName]
  set gap [lindex [partition_gaps [list $name]] 0]
  puts [format "%-12s clk pin %.1f ps, means %s ps from the top's at SS/FF, as flat timing would give %s" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [format_gaps [list $gap]] [format_gaps [list [flat_gaps $name $gap]]]]
  puts $gaps_file [format "%s %.2f %.2f" $name {*}$gap]
}
close $gaps_file

# The top's own chains, leaf by leaf as in the partitions
source [file join [file dirname [info script]] .. scan_restitch.tcl]
restitch_chains {10 11}
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc_free_scan_enable
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
detailed_placement
check_placement -verbose

report_clock_balance
report_clock_spine
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage
