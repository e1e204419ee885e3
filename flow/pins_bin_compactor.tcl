# Compactor pins: the record bus and its credits on the north edge at the
# lanes' columns, headers and list-write channels on the south edge under
# their units, the rest near the south-west corner.
set slot_bits 67

set record_in [bits rb_in*]
set credit_out [bits rbc_out*]
for {set slot 0} {$slot < 4} {incr slot} {
  place_centred [lrange $record_in [expr {$slot_bits * $slot}] [expr {$slot_bits * $slot + $slot_bits - 1}]] \
    [lindex $record_columns $slot] north
  place_row [list [lindex $credit_out $slot]] [lindex $credit_columns $slot] north
}

place_centred [concat [bits hdr_valid] [bits hdr_ready] [bits hdr_data*]] $header_column south

set core_right [microns [[$block getCoreArea] xMax]]
set edges [slice_edges [expr {$core_left + $header_width}] $core_right]
for {set channel 0} {$channel < 4} {incr channel} {
  set middle [expr {([lindex $edges $channel] + [lindex $edges [expr {$channel + 1}]]) / 2.0}]
  place_centred [concat [bits lw${channel}_valid] [bits lw${channel}_ready] [bits lw${channel}_slot*] \
    [bits lw${channel}_record*]] $middle south
}

place_west $west_pins $west_start
