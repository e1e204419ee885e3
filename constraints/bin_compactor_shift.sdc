# Compactor partition, scan shift (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The tester steps scan_en between shift and capture at the scan clock. It changes the enable within
# the 2 ns input budget after a rising edge and holds it for at least one scan period, so the enable's own
# paths to the SE pins and the clock gates are timed here at one period (specification, Test).

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The offset banks have a typical view only, so they take twice the derate.
set macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports rbc_out*]
set_load 3 [get_ports {hdr_valid hdr_data* lw*_valid lw*_slot* lw*_record* sts_* scan_out*}]

# Port budgets count from the mean clock arrival at the compactor's registers.
# The top's clock spine keeps each partition within 20 ps of the top's own registers at SS and FF, the
# skew that these budgets leave between the two sides of a flight.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [get_ports {rst_n scan_en ctl_* scan_in* rb_in* hdr_ready lw*_ready}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
