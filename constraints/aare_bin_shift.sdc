# aare_bin, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The tester steps scan_en between shift and capture at the scan clock. It changes the enable within
# the 2 ns input budget after a rising edge and holds it for at least one scan period, so the enable's own
# paths to the SE pins and the clock gates are timed here at one period (specification, Test).

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 6 [all_outputs]

# Every pin
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set timed_in [get_ports {rst_n scan_en seg_valid seg_data[*] seg_path_end hdr_ready lw*_ready reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 2000 $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
