# Pin placement by query, on the edges that the interface gives
source [file join [file dirname [info script]] open.tcl]

set die [$block getDieArea]
set die_top [microns [$die yMax]]
set core_left [microns [[$block getCoreArea] xMin]]

# Tracks of the pin layers
set m5_pitch 0.048
set m5_offset 0.012
set m4_pitch 0.048
set m4_offset 0.012
set pin_step [expr {$pin_pitch_tracks * $m5_pitch}]

# Bits of a port pattern, lowest first
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  if {![llength $names]} { error "no port matches $pattern" }
  lsort -dictionary $names
}

# An M5 track is free when no strap and its spacing lie within a pin's reach of it.
proc free_track {x} {
  dict with ::strap_m5 {}
  set from [expr {$x - $::core_left - $offset}]
  set set_width [expr {2 * $width + $spacing}]
  set into [expr {$from - floor($from / $pitch) * $pitch}]
  expr {$into > $set_width + 0.05 && $into < $pitch - 0.05}
}

# Places the bits in order from the track nearest x eastwards, skipping tracks
# under straps; returns the x of every bit.
proc place_row {names x edge} {
  set track [expr {round(($x - $::m5_offset) / $::m5_pitch)}]
  set placed {}
  foreach name $names {
    while {![free_track [expr {$::m5_offset + $track * $::m5_pitch}]]} { incr track }
    set pin_x [expr {$::m5_offset + $track * $::m5_pitch}]
    set pin_y [expr {$edge eq "north" ? $::die_top - $::pin_length / 2 : $::pin_length / 2}]
    place_pin -pin_name $name -layer M5 -location [list $pin_x $pin_y] -pin_size [list 0.024 $::pin_length]
    lappend placed $pin_x
    incr track $::pin_pitch_tracks
  }
  return $placed
}

# Centres a bus on x: its first bit goes half its span to the west.
proc place_centred {names x edge} {
  set span [expr {[llength $names] * $::pin_step}]
  place_row $names [expr {$x - $span / 2.0}] $edge
}

# Places the bits on the x already taken by the bits of another bus.
proc place_at {names xs edge} {
  foreach name $names pin_x $xs {
    set pin_y [expr {$edge eq "north" ? $::die_top - $::pin_length / 2 : $::pin_length / 2}]
    place_pin -pin_name $name -layer M5 -location [list $pin_x $pin_y] -pin_size [list 0.024 $::pin_length]
  }
}

# West pins from the south corner upwards, on M4
proc place_west {patterns start} {
  set track [expr {round(($start - $::m4_offset) / $::m4_pitch)}]
  foreach pattern $patterns {
    foreach name [bits $pattern] {
      set pin_y [expr {$::m4_offset + $track * $::m4_pitch}]
      place_pin -pin_name $name -layer M4 -location [list [expr {$::pin_length / 2}] $pin_y] \
        -pin_size [list $::pin_length 0.024]
      incr track $::pin_pitch_tracks
    }
  }
}

source $flow_dir/pins_$design.tcl

# Every port has its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

source $flow_dir/save.tcl
