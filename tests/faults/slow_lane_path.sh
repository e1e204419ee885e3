# Plants a deliberate fault for the sign-off's fault check: a delay of 200 ps at the slow corner on the cell that
# drives a register of lane 2's setup stage, a path inside the partition that no bus flight crosses, so
# that flat timing's worst setup of the whole design misses.
set -e
sdc=${1:-build/aare_bin}/aare_bin_func.sdc
cp "$sdc" "$sdc.fault"
cat >> "$sdc.fault" <<'END'
set fault_end [lindex [get_pins -quiet {u_lane2/u_setup.s2_*/D}] 0]
if {$fault_end eq ""} { error "no register of lane 2's setup stage" }
set fault_driver [get_pins -of_objects [get_nets -of_objects $fault_end] -filter "direction == output"]
set fault_cell [get_cells -of_objects $fault_driver]
set_assigned_delay -cell -corner slow -max -from [get_pins -of_objects $fault_cell -filter "direction == input"] \
  -to $fault_driver 200
END
mv "$sdc.fault" "$sdc"
