# Holds a placed partition to its floorplan and scan targets: utilization,
# keep-outs, pin sides and layers, macro orientation, chains and routing layers.
source [file join [file dirname [info script]] open.tcl]

set faults {}
proc fault {text} { lappend ::faults $text; puts "FAULT: $text" }

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dbu $macro_halo]

# Utilization of the area outside the macros' keep-outs
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set free_area [expr {$free_area - ([$master getWidth] + 2 * $halo) * double([$master getHeight] + 2 * $halo)}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {$cell_area / $free_area}]
puts [format "utilization %.1f %% (planned %.0f %%, ceiling %.0f %%)" [expr {100 * $placed}] \
  [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
if {$placed > $utilization_ceiling} { fault "utilization [format %.3f $placed] over $utilization_ceiling" }
if {$placed < $utilization - 0.02} { fault "utilization [format %.3f $placed] under the planned $utilization" }

# Macros: fixed, inside the core, on the manufacturing grid, pins facing open core
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fault "$name is off the manufacturing grid" }
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} { fault "$name has orientation $orientation, which turns its pins off the side" }
  # The pins are on the west side in R0 and on the east side in MY.
  set reach [dbu 2.0]
  if {$orientation eq "R0"} {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} { fault "$name faces the edge of the die" }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $front 2] && [$other_box xMax] > [lindex $front 0] &&
        [$other_box yMin] < [lindex $front 3] && [$other_box yMax] > [lindex $front 1]} {
      fault "$name faces [$other getName] within 2 um"
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fault "$name overlaps [$other getName]"
    }
  }
}

# Keep-outs: no standard cell within the halo of a macro
foreach macro $macros {
  set box [$macro getBBox]
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr inside
      set example "[$inst getName] ([[$inst getMaster] getName]) at [$cell xMin] [$cell yMin]"
    }
  }
  if {$inside} { fault "$inside cells inside the keep-out of [$macro getName], such as $example" }
}

# Pin sides and layers
set expected_layer {north M5 south M5 west M4 east M4}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  if {$side eq ""} { fault "$name has no side in the settings"; continue }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set at [switch $side {
        north { expr {[$pin_box yMax] == [$die yMax]} }
        south { expr {[$pin_box yMin] == [$die yMin]} }
        west { expr {[$pin_box xMin] == [$die xMin]} }
        east { expr {[$pin_box xMax] == [$die xMax]} }
      }]
      if {!$at} { fault "$name is not on the $side edge" }
      if {$layer ne [dict get $expected_layer $side]} { fault "$name is on $layer" }
    }
  }
}

# Scan chains from scan_in to scan_out through every scan flop once. Repair
# may put buffers and inverters on a chain, so the search goes through them.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} continue
    if {$current eq [$port getNet]} { return 1 }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set first ""
  set last ""
  while {![reaches_port $net $out]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain forks or breaks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on two chains"; break }
    dict set on_chain [$inst getName] $chain
    if {$first eq ""} { set first $inst }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  puts "chain $chain: $length flops"
  # Both ends lie in the western fifth of the die, beside the scan ports.
  foreach end [list $first $last] {
    if {$end ne "" && [lindex [$end getLocation] 0] > [$die xMin] + [$die dx] / 5} {
      fault "chain $chain ends at [$end getName], away from the west edge"
    }
  }
}
# Spare flops stay off the chains until an ECO takes one.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set spare [string match spare_* [$inst getName]]
  if {!$spare && ![dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on no chain" }
  if {$spare && [dict exists $on_chain [$inst getName]]} { fault "spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]" }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains differ in length: $lengths"
}

# Routing layers: the settings and any routed wire stay on M1 to M6.
foreach range [list $signal_layers $clock_layers] {
  if {[lindex [split $range -] end] ni {M1 M2 M3 M4 M5 M6}} { fault "routing range $range reaches above M6" }
}
set def_file [file rootname $::env(STAGE_IN)].def
if {[file exists $def_file]} {
  set text [read [open $def_file]]
  if {[regexp {\n\s*(\+ ROUTED|NEW) (M7|M8|M9) } $text -> kind layer]} { fault "a wire runs on $layer" }
}

if {[llength $faults]} { error "[llength $faults] floorplan faults" }
puts "floorplan check passed"
