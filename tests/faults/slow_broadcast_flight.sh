# Plants a deliberate fault for the sign-off's fault check: 600 ps more on the top's last buffer before
# u_lane0/sb_in_valid at the slow corner, so that the broadcast flight to lane 0 misses in flat timing.
set -e
sdc=${1:-build/aare_bin}/aare_bin_func.sdc
cp "$sdc" "$sdc.fault"
cat >> "$sdc.fault" <<'END'
set fault_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_lane0/sb_in_valid]] -filter "direction == output"]
set fault_cell [get_cells -of_objects $fault_driver]
set_assigned_delay -cell -corner slow -max -from [get_pins -of_objects $fault_cell -filter "direction == input"] \
  -to $fault_driver 600
END
mv "$sdc.fault" "$sdc"
