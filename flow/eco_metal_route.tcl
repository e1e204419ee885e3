# Metal-only ECO, second step, in a scratch session on the rewired DEF: every net but the touched ones is
# held as special wiring, which the router neither moves nor rips up, and the touched nets are routed.
# Only their wires leave this session (scripts/eco_splice.py).
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_EDITS)
set touched [dict create]
foreach name $eco_touched_nets { dict set touched $name 1 }

# Held nets
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [$shape getTechVia] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $item kind layer x1 y1 x2 y2
      odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  incr held
}
puts "ECO held nets $held"

# Macro pin access, as the grid stage sets it up: M5 is blocked over a narrow strip along each macro's
# pin edge, so that the router enters the M4 pins from the side.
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

global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(STAGE_OUT).drc.rpt
write_def $::env(STAGE_OUT).def
