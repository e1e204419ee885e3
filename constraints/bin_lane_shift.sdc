# Lane partition, scan shift (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The tester steps scan_en between shift and capture at the scan clock. It changes the enable within
# the 2 ns input budget after a rising edge and holds it for at least one scan period, so the enable's own
# paths to the SE pins and the clock gates are timed here at one period (specification, Test).

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they take twice the derate.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
# Lane 0 drives its status over the compactor to the pass controller.
set_load 12 [get_ports sbc_out*]

# Port budgets count from the mean clock arrival at the lane's registers.
# The top's clock spine keeps each partition within 20 ps of the top's own registers at SS and FF, the
# skew that these budgets leave between the two sides of a flight.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [get_ports {rst_n scan_en lane_id* scan_in* sb_in_* sbc_in* rb_in* rbc_in*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 20 $inputs
# The scan inputs come up the top's west channel through 300 um of repeaters, as in the functional mode.
set_input_delay {*}$outside -min 40 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min -40 [all_outputs]
# The scan outputs run 300 um and more through the top's repeaters, as in the functional mode.
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The lane index is tied to a constant in the top and never switches, so as in the functional mode its
# paths keep a bound of one cycle and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]
