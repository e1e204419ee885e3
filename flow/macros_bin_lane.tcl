# Lane macros in a row along each of the east and west edges: the record
# store at the edge and low down, since records leave southward, then the
# counter banks inward of it, flanking the walkers. West macros are mirrored
# so that every macro's pins face the middle, which stays free for the
# feedthroughs.
lassign [master_size $store_master] store_width store_height
lassign [master_size $bank_master] bank_width bank_height

set west_edge $core_left
set east_edge $core_right
proc next_west {name width y} {
  place $name $::west_edge $y MY
  set ::west_edge [expr {$::west_edge + $width + $::bank_gap}]
}
proc next_east {name width y} {
  place $name [expr {$::east_edge - $width}] $y R0
  set ::east_edge [expr {$::east_edge - $width - $::bank_gap}]
}

set store_bottom [expr {$core_bottom + $store_south_gap}]
set stores [macros_of $store_master]
for {set i 0} {$i < [llength $stores]} {incr i} {
  if {$i % 2 == 0} {
    next_west [lindex $stores $i] $store_width $store_bottom
  } else {
    next_east [lindex $stores $i] $store_width $store_bottom
  }
}

set bank_bottom [expr {$core_bottom + ($core_top - $core_bottom - $bank_height) / 2.0}]
set banks [macros_of $bank_master]
for {set i 0} {$i < [llength $banks]} {incr i} {
  if {$i % 2 == 0} {
    next_west [lindex $banks $i] $bank_width $bank_bottom
  } else {
    next_east [lindex $banks $i] $bank_width $bank_bottom
  }
}
if {$store_bottom + $store_height > $core_top} {
  error "the record stores reach [expr {$store_bottom + $store_height}] um, above the core"
}
