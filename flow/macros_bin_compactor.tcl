# Compactor macros: the two offset banks of slice k back to back in the middle
# of the slice, slices 0 to 3 west to east after the header unit and under
# their record columns, each bank's pins towards its own half of the slice.
lassign [master_size $bank_master] bank_width bank_height

set banks [macros_of $bank_master]
set edges [slice_edges [expr {$core_left + $header_width}] $core_right]
set y [expr {$core_bottom + ($core_top - $core_bottom - $bank_height) / 2.0}]
for {set i 0} {$i < [llength $banks]} {incr i} {
  set slice [expr {$i / 2}]
  set middle [expr {([lindex $edges $slice] + [lindex $edges [expr {$slice + 1}]]) / 2.0}]
  set left [expr {round(($middle - $bank_width) / 0.048) * 0.048}]
  if {$i % 2 == 0} {
    place [lindex $banks $i] $left $y R0
  } else {
    place [lindex $banks $i] [expr {$left + $bank_width}] $y MY
  }
}
