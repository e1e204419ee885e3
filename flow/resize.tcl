# Buffering and sizing for slew, load and fanout, then legal places
source [file join [file dirname [info script]] open.tcl]

# A buffer at every port, which the repairs then leave in place
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

set save_netlists 1
source $flow_dir/save.tcl
