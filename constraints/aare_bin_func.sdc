# aare_bin, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is low in functional operation, as the partitions' own
# functional constraints hold it, and the shift mode times the scan paths.
# The layout flow alone leaves it free, so that hold repair sees the scan
# paths too.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [get_ports seg_ready]
set_load -pin_load 10 [get_ports {hdr_valid hdr_data[*]}]
set_load -pin_load 10 [get_ports {lw*_valid lw*_slot[*] lw*_record[*]}]
set_load -pin_load 6 [get_ports {reg_ack reg_rdata[*]}]
set_load -pin_load 6 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Segment input, from the abutting flattener
set segment_in [get_ports {seg_valid seg_data[*] seg_path_end}]
set_input_delay {*}$outside -max 380 $segment_in
set_input_delay {*}$outside -min 0 $segment_in
set_output_delay {*}$outside -max 380 [get_ports seg_ready]
set_output_delay {*}$outside -min 0 [get_ports seg_ready]

# Headers, to the list memory across a channel
set_input_delay {*}$outside -max 470 [get_ports hdr_ready]
set_input_delay {*}$outside -min 0 [get_ports hdr_ready]
set_output_delay {*}$outside -max 470 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]

# List-write channels 0 to 3
set_input_delay {*}$outside -max 470 [get_ports {lw*_ready}]
set_input_delay {*}$outside -min 0 [get_ports {lw*_ready}]
set list_write_out [get_ports {lw*_valid lw*_slot[*] lw*_record[*]}]
set_output_delay {*}$outside -max 470 $list_write_out
set_output_delay {*}$outside -min 0 $list_write_out

# Register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 520 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 520 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Reset and scan pins
set side_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 520 $side_in
set_input_delay {*}$outside -min 0 $side_in
set_output_delay {*}$outside -max 520 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan-only flights in the functional mode. With scan_en held low no scan flop takes its SI input, so a
# scan input reaches no functional register and a scan output carries no function, here or in a
# partition. Their setup check goes in this mode alone, and hold stays. The proof is the scan proof
# (make scan-proof), which shows each level's final netlist equal to its RTL with scan_en at 0.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
