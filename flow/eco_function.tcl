# Functional ECO on the routed partition: the database takes on the new
# netlist, new cells are placed beside their connections, new flops join the
# scan chains by location, and only the touched nets are routed again.
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(KIT)/rcx_patterns.rules
set figures_file [open $::env(STAGE_OUT).eco w]
proc figure {name value} {
  puts $::figures_file "$name $value"
  puts "ECO $name $value"
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
  write_spef $::env(STAGE_OUT).spef
  read_spef $::env(STAGE_OUT).spef
}

proc timing {when} {
  figure setup_wns_ss_$when [format %.1f [worst_slack -max -corner ss]]
  figure setup_tns_ss_$when [format %.1f [total_negative_slack -max -corner ss]]
  figure hold_wns_ff_$when [format %.1f [worst_slack -min -corner ff]]
  figure hold_tns_ff_$when [format %.1f [total_negative_slack -min -corner ff]]
}

proc is_filler {inst} {
  regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]
}

# Buffers and the inverter pairs of repair carry a scan link.
proc is_buffer {inst} {
  regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

# The scan path from a flop's output net to the next SI pin, as the load pins
# along it, nearest first
proc scan_path {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list $iterm] }
    if {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set rest [scan_path $next]
      if {[llength $rest]} { return [concat [list $iterm] $rest] }
    }
  }
  return {}
}

# The cell behind a net's loads: SI pins, reached through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} { return [list $iterm $inst] }
    if {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [llength [scan_load $next]]} { return [list $iterm [lindex [scan_load $next] 1]] }
    }
  }
  return {}
}

# Base timing, on its own extraction
extract
timing before

set before [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Scan chains of the base, walked from their scan_in pins
proc chain_order {chain} {
  set order {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set load [scan_load $net]
    if {![llength $load]} break
    set flop [lindex $load 1]
    lappend order [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [chain_order $chain]
  figure chain_${chain}_before [llength $order]
  foreach name $order { dict set chain_of $name $chain }
}

# New netlist
remove_fillers
global_route -start_incremental
# The layout tool's own command takes on the new netlist (a hook of the tools).
source $::env(LAYOUT_ECO_NETLIST_HOOK)

set added {}
set removed {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
figure cells_before [dict size $before]
figure cells_removed [llength $removed]
figure cells_added_netlist [llength $added]

# New clock gates
# A new entry row's gate takes the clock leaf of the row four below it in the
# same bank, so that its flops see the arrival of their neighbours'. Its flops
# get their leaf buffers once they are placed.
set new_gates {}
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*g_row\\\[)([0-9]+)(\\\].*)$} [$inst getName] -> head row tail]} {
    error "new clock gate [$inst getName] has no twin"
  }
  set twin [$block findInst "$head[expr {$row % 4}]$tail"]
  $inst swapMaster [$twin getMaster]
  set leaf [[$twin findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  lappend new_gates $inst
}
figure clock_gates_added [llength $new_gates]

# The base's cells are locked for legalization, then take their own status
# again (the macros are fixed).
proc hold_base {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} continue
    if {$status eq "restore"} {
      $inst setPlacementStatus [lindex [dict get $::before $name] 3]
    } else {
      $inst setPlacementStatus $status
    }
  }
}

# Repair nudges a few of the base's cells to make room; they go back to their
# places, and legalization moves the new cells instead.
proc restore_base {} {
  set restored 0
  dict for {name entry} $::before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $entry master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  return $restored
}

# Placement of the new cells beside their connections, the others held
# The new netlist's cells start at the centre of their connections. The rows of
# the header unit are full, so a global placement of the new cells alone, with
# the base's cells fixed, spreads them by density and routing demand before
# they are legalized; legalizing from the centres alone left 8% of the die
# over its routing capacity.
# A site kept free beside each new cell leaves the router room, since the
# header unit's rows were full before the ECO.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
hold_base LOCKED
global_placement -skip_initial_place -routability_driven -density $place_density
detailed_placement
hold_base restore
check_placement

# New flops join the chain of their nearest old flop, on the chain that has
# taken fewer so far, right behind that flop. A chain's last flop is passed
# over, so that the chains keep their ends at the scan outputs.
set old_flops {}
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_ends [lindex [chain_order $chain] end] }
dict for {name chain} $chain_of {
  if {$name in $chain_ends} continue
  lassign [[$block findInst $name] getLocation] x y
  lappend old_flops [list $name $chain $x $y]
}
set taken [lrepeat $scan_chains 0]
set new_flops {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
foreach inst $new_flops {
  lassign [$inst getLocation] fx fy
  set chain [lsearch -exact $taken [tcl::mathfunc::min {*}$taken]]
  set best {}
  set best_distance {}
  foreach flop $old_flops {
    lassign $flop name flop_chain x y
    if {$flop_chain != $chain} continue
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set ahead [$block findInst $best]
  set ahead_net [[$ahead findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  # The path is cut behind the last cell that it shares with the function,
  # since repair may have buffered the flop's output for both.
  set path [scan_path $ahead_net]
  set iterm [lindex $path 0]
  foreach load $path {
    set loads 0
    foreach other [[$load getNet] getITerms] { if {![$other isOutputSignal]} { incr loads } }
    if {$loads > 1} { set iterm $load }
  }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $ahead_net
  $iterm disconnect
  $iterm connect $own_net
  lset taken $chain [expr {[lindex $taken $chain] + 1}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  figure chain_${chain}_after [llength [chain_order $chain]]
}

# Leaf buffers of the new clock gates
# The old rows' flops sit close together behind one buffer; the new ones are
# spread over tens of microns, so each gate drives a leaf buffer for every
# group of at most eight of its flops, split in halves along the longer side
# of their spread until the groups are small enough, as the tree builder's
# leaves of about ten registers are.
proc clock_groups {pins} {
  if {[llength $pins] <= $::clock_leaf_size} { return [list $pins] }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]]] [clock_groups [lrange $sorted $half end]]]
}
set clock_leaf_size 8
set clock_leaf_buffer BUFx8_ASAP7_75t_R
set clock_leaves 0
foreach gate $new_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set name [string map {\\ "" . _ \[ _ \] _} [$gate getName]]
  foreach group [clock_groups $sinks] {
    set xs [lmap pin $group {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $group {lindex [[$pin getInst] getLocation] 1}]
    set center [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                     [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    insert_buffer -load_pins [get_pins [lmap pin $group {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]] \
      -buffer_cell $clock_leaf_buffer -location $center \
      -buffer_name ${name}_clock -net_name ${name}_clock_net
    incr clock_leaves
  }
}
figure clock_leaf_buffers $clock_leaves
hold_base LOCKED
detailed_placement
hold_base restore
check_placement

# The placed and stitched ECO before repair, for the study of the hold margin's cost
write_db $::env(STAGE_OUT)_placed.odb

# Local repair of the new logic and the paths through it
# The base's cells keep their sizes and places; repair sizes new cells and
# buffers nets.
proc hold_base_sizes {value} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[dict exists $::before [$inst getName]]} { $inst setDoNotTouch $value }
  }
}
hold_base_sizes 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 {*}$::env(LAYOUT_REPAIR_KEEP_PLACES)
repair_timing -hold -hold_margin $eco_hold_margin
figure base_cells_put_back [restore_base]
hold_base LOCKED
detailed_placement
hold_base restore
check_placement
hold_base_sizes 0

# Macro pin access, as the grid stage sets it up and the final stage takes it
# away again: M5 is blocked over a narrow strip along each macro's pin edge,
# so that the router enters the M4 pins from the side.
set pin_edge_reach [dbu 0.05]
set pin_depth [dbu 0.024]
set m5 [[[ord::get_db] getTech] findLayer M5]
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
  odb::dbObstruction_create $block $m5 $west [$box yMin] $east [$box yMax]
}

# Routing of the touched nets
# The router goes on from its own wires when a call ends with violations left.
proc route {} {
  set report $::env(STAGE_OUT).drc.rpt
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report
    set violations [regexp -all {violation type:} [read [set file [open $report]]]]
    close $file
    figure route_call_${call}_violations $violations
    if {$violations == 0} break
  }
}
# The router keeps off cells under dont_touch, so the hold on the base's cells
# ends before it.
global_route -end_incremental
route

# A second round on the extracted wires for what routing left
extract
timing routed
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
  global_route -start_incremental
  hold_base_sizes 1
  repair_timing -setup -setup_margin 0 {*}$::env(LAYOUT_REPAIR_KEEP_PLACES)
  repair_timing -hold -hold_margin $eco_hold_margin
  figure base_cells_put_back_routed [restore_base]
  hold_base LOCKED
  detailed_placement
  hold_base restore
  check_placement
  hold_base_sizes 0
  global_route -end_incremental
  route
}

# Figures after; the final stage puts the filler back

set added_final 0
set moved 0
set resized 0
set area_added 0.0
set window {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added_final
    set master [$inst getMaster]
    set area_added [expr {$area_added + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    if {$window eq {}} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  } else {
    lassign [dict get $before $name] master location orient status
    if {[$inst getLocation] ne $location} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
  }
}
set removed_final 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed_final }
}
figure cells_added $added_final
figure cells_removed_final $removed_final
figure cells_moved $moved
figure cells_resized $resized
figure cell_area_added_um2 [format %.1f $area_added]
figure placement_window_um [join [lmap value $window {format %.2f [microns $value]}] " "]

extract
timing after

close $figures_file
source $flow_dir/save.tcl
