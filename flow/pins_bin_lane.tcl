# Lane pins. A southbound bus leaves slot s at the x where slot s - 1 came in,
# and a northbound one the other way, so every slot runs straight through
# the lane and moves one column at each channel.
set slot_bits 67

# Segment broadcast, straight up the west band
set xs [place_centred [concat [bits sb_in_valid] [bits sb_in_cmd*] [bits sb_in_data*]] $broadcast_column south]
place_at [concat [bits sb_out_valid] [bits sb_out_cmd*] [bits sb_out_data*]] $xs north

# Segment credits and status, four slots of eight bits
set status_in [bits sbc_in*]
set status_out [bits sbc_out*]
set x $status_column
for {set slot 0} {$slot < 4} {incr slot} {
  set xs [place_row [lrange $status_out [expr {8 * $slot}] [expr {8 * $slot + 7}]] $x south]
  set from [expr {($slot + 3) % 4}]
  place_at [lrange $status_in [expr {8 * $from}] [expr {8 * $from + 7}]] $xs north
  set x [expr {[lindex $xs end] + ($pin_pitch_tracks + $slot_gap_tracks) * $m5_pitch}]
}

# Record bus, slot k of rb_out over compactor slice k
set record_in [bits rb_in*]
set record_out [bits rb_out*]
for {set slot 0} {$slot < 4} {incr slot} {
  set xs [place_centred [lrange $record_out [expr {$slot_bits * $slot}] [expr {$slot_bits * $slot + $slot_bits - 1}]] \
    [lindex $record_columns $slot] south]
  set from [expr {($slot + 3) % 4}]
  place_at [lrange $record_in [expr {$slot_bits * $from}] [expr {$slot_bits * $from + $slot_bits - 1}]] $xs north
}

# Record credits, northbound: rbc_out slot i leaves where rbc_in slot i + 1 came in
set credit_in [bits rbc_in*]
set credit_out [bits rbc_out*]
for {set slot 0} {$slot < 4} {incr slot} {
  set xs [place_row [list [lindex $credit_in $slot]] [lindex $credit_columns $slot] south]
  place_at [list [lindex $credit_out [expr {($slot + 3) % 4}]]] $xs north
}

# Clock, reset, strap and scan near the south-west corner
place_west $west_pins $west_start
