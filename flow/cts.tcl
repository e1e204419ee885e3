# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] open.tcl]

# The macros' clocks come off the tree while it is built, so that they don't
# get a tree of their own clocked far from the registers. A macro pin behind a
# clock gate of its own (the RTL gates each macro port's clock with its enable)
# takes that gate's clock input off the net; a pin on the clock net itself
# comes off directly. Both are hung on the tree once it stands (below).
set macro_clocks [dict create]
set macro_gates {}
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate_clock [$driver findITerm CLK]
      lappend macro_gates [list $driver [$gate_clock getNet] [[$iterm getMTerm] getName]]
      $gate_clock disconnect
    } else {
      dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_gates] macro clock gates and [dict size $macro_clocks] macros off the tree"

# The tree builder spends skew on timing unless it is bounded.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
if {$::env(LAYOUT_SKEW_BOUND) ne ""} { lappend tree_options $::env(LAYOUT_SKEW_BOUND) $clock_max_skew }
if {[info exists clock_leaf_buffers]} { lappend tree_options -sink_clustering_buffer $clock_leaf_buffers }
clock_tree_synthesis {*}$tree_options

# Root at the clock port, in the keep-out that the spare cells leave free there. The tree builder may
# place it inside the core (16 um in from the lane's port in release 1.4), and the port's own driver then
# runs the first wire.
set clock_port [$block findBTerm clk]
set root ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} { set root [$iterm getInst] }
}
if {$root ne ""} {
  set port_box [$clock_port getBBox]
  lassign [$root getLocation] root_x root_y
  set core [$block getCoreArea]
  $root setLocation [$core xMin] [expr {[$port_box yCenter] - [[$root getMaster] getHeight] / 2}]
  puts [format "clock root %s moved from (%.2f, %.2f) to the port" [$root getName] [microns $root_x] [microns $root_y]]
}

# Leaf nets below a clock net: through the tree's buffers, not through clock gates
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set clocks_registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} { lappend leaves $current }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getAvgXY] }
  }
  return {0 1 1}
}

dict for {name pins} $macro_clocks {
  lassign [lindex $pins 0] first_pin net
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign [driver_place $leaf] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent $net
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  if {$best ne ""} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block $master ${name}_clkbuf]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach pair $pins { [lindex $pair 0] connect $macro_net }
}

# A macro's clock gate hangs on the tree above the leaf buffer nearest to it:
# on the net macro_clock_depth (by the macro's clock pin) tree buffers below
# the clock port, or with a depth of -1 beside that leaf buffer (-2 one buffer
# above it, and so on). A shallow net clocks the macro ahead
# of the registers around it, where its inputs have the setup slack to spare,
# and their hold then needs no delay cells (run record r22).
proc net_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  return [[$driver findITerm A] getNet]
}
foreach pair $macro_gates {
  lassign $pair gate net macro_pin
  set depth [dict get $macro_clock_depth $macro_pin]
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  if {!$found} { lassign [$gate getLocation] gate_x gate_y }
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign [driver_place $leaf] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set target $net
  if {$best ne ""} {
    set ancestors {}
    for {set above [net_parent $best]} {$above ne ""} {set above [net_parent $above]} {
      set ancestors [linsert $ancestors 0 $above]
    }
    set index [expr {$depth >= 0 ? $depth : [llength $ancestors] + $depth + 1}]
    set index [expr {max(0, min($index, [llength $ancestors] - 1))}]
    if {[llength $ancestors]} { set target [lindex $ancestors $index] }
  }

  # The kit's weakest gate took 80 to 110 ps at FF into a macro's clock pin, and a shallow net reaches it
  # over a long wire: the gate takes a stronger cell and a buffer of its own beside it.
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] [$gate getName]_clkbuf]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $target
  set gate_net [odb::dbNet_create $block [$gate getName]_clk]
  $gate_net setSigType CLOCK
  [$buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] connect $gate_net
  puts "[$gate getName]: clock from [$target getName]"
}
global_connect

# A clock gate with few registers may be left without a buffer of its own;
# every clock net gets one, so that no tree is left unbuilt.
set added 0
set gate_names [lmap pair $macro_gates {[lindex $pair 0] getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # A macro's own gate drives its pin directly.
  if {[$inst getName] in $gate_names} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name gate_clkbuf_$added -net_name gate_clknet_$added
    incr added
  }
}
puts "$added clock gates given a buffer"

source $flow_dir/scan_restitch.tcl
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
restitch_chains $chains
detailed_placement

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(LAYOUT_HOLD_MISSED_ONLY)
detailed_placement
check_placement

source $flow_dir/save.tcl
