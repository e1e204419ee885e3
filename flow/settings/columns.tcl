# Bus columns that the lanes and the compactor share, in um from the west edge
# Each lane's own traffic takes slot 0, and slot k reaches the compactor over
# slice k. Slots 0 to 2 and the broadcast run down the lane's macro-free
# middle; slot 3 runs over the lane's eastern counter bank on M5, since the
# middle is too narrow for a fourth column over its own compactor slice.
set broadcast_column 47.5
set status_column 51.6
set record_columns {62.0 82.0 102.0 127.5}
set credit_columns {57.0 77.0 97.0 122.5}

# Pins of a bus stand on every other track, with a gap of four tracks between slots.
set pin_pitch_tracks 2
set slot_gap_tracks 4
set pin_length 0.24

# Width of every partition, a multiple of the top's grid of 0.576 um
set die_width 153.216
set core_margin 0.54

# M5 and M6 straps, which the pins keep clear of
# The top feeds each partition through its M6 straps, and a compactor strap carries up to 8.4 mA
# into the top's M7 at the crossings. At 0.288 um the last half micron of M6 and its V6 array took
# 8.5 mV of the top's 20.4 mV (run t10), so the straps take the widest width of M6's width table.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.544 spacing 0.096 pitch 5.4 offset 0.513}

# Compactor slice k spans the halfway points between its record column and
# its neighbours', from the header unit to the east edge.
proc slice_edges {west east} {
  set edges [list $west]
  foreach left [lrange $::record_columns 0 end-1] right [lrange $::record_columns 1 end] {
    lappend edges [expr {($left + $right) / 2.0}]
  }
  lappend edges $east
}
