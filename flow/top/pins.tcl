# aare_bin pins, in the order of the pin file
source [file join [file dirname [info script]] settings.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Ports of a group, a bus from bit 0 upwards
proc group_ports {words} {
  set block [ord::get_db_block]
  set names {}
  foreach word $words {
    if {[string match {*\[\*\]} $word]} {
      set base [string range $word 0 end-3]
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> name bit] && $name eq $base} {
          lappend bits $bit
        }
      }
      if {![llength $bits]} { error "pin file: no port matches $word" }
      foreach bit [lsort -integer $bits] { lappend names "$base\[$bit\]" }
    } else {
      if {[$block findBTerm $word] eq "NULL"} { error "pin file: no port $word" }
      lappend names $word
    }
  }
  return $names
}

# Track origin and step of a layer across its direction
proc track_step {layer_name across} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [expr {$across eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

set groups {}
set file [open $pin_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend groups [list [lindex $line 0] [lindex $line 1] [group_ports [lrange $line 2 end]]]
}
close $file

set placed {}
set compactor [$block findInst u_compactor]
set next(south) [expr {round($pin_west_start * $dbu)}]
set next(west) [expr {round($pin_west_start * $dbu)}]
set gap [expr {round($pin_group_gap * $dbu)}]
foreach group $groups {
  lassign $group edge layer names
  lassign [track_step $layer [expr {$edge eq "south" ? "x" : "y"}]] origin step
  set pitch [expr {$pin_pitch_tracks * $step}]
  set span [expr {([llength $names] - 1) * $pitch}]

  # A group with pins of the same names on the compactor is centred under them.
  set start $next($edge)
  if {$edge eq "south"} {
    set sum 0
    set count 0
    foreach name $names {
      set iterm [$compactor findITerm $name]
      if {$iterm eq "NULL"} continue
      set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
      incr count
    }
    if {$count} {
      set start [expr {max($start, $sum / $count - $span / 2)}]
    }
  }
  set start [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
  set limit [expr {$edge eq "south" ? [$die xMax] : [$die yMax]}]
  if {$start + $span > $limit} { error "pins of [lindex $names 0] run past the $edge edge" }

  foreach name $names {
    set at [expr {double($start) / $dbu}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $at 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $at] -force_to_die_boundary
    }
    lappend placed $name
    set start [expr {$start + $pitch}]
  }
  set next($edge) [expr {$start - $pitch + $gap}]
  puts [format "%-5s %-4s %4d pins from %s to %s, ending at %.3f um" $edge $layer [llength $names] \
    [lindex $names 0] [lindex $names end] [expr {double($start - $pitch) / $dbu}]]
}

# Every port must be in the pin file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] is not in the pin file" }
}

save_stage
