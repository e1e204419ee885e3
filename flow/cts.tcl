# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] open.tcl]

# The macros' clock pins come off their net while the tree is built, so that
# they don't get a tree of their own clocked far from the registers. Each
# macro then gets a buffer of its own, a sibling of the nearest leaf buffer of
# the register tree below its clock net, and the strongest one, since a bank's
# two clock pins load it with 50 fF.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The tree builder spends skew on timing unless it is bounded.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
if {$::env(LAYOUT_SKEW_BOUND) ne ""} { lappend tree_options $::env(LAYOUT_SKEW_BOUND) $clock_max_skew }
clock_tree_synthesis {*}$tree_options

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
global_connect

# A clock gate with few registers may be left without a buffer of its own;
# every clock net gets one, so that no tree is left unbuilt.
set added 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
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
detailed_placement

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

source $flow_dir/save.tcl
