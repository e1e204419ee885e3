# Lane partition, functional mode (ps, fF)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is low in functional operation, and the shift mode times
# the scan paths. The layout flow alone leaves it free, so that hold repair
# sees the scan paths too.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Segment broadcast, in from the south and out to the north
set_input_delay {*}$outside -max 469 [get_ports sb_in_*]
set_input_delay {*}$outside -min 20 [get_ports sb_in_*]
set_output_delay {*}$outside -max 511 [get_ports sb_out_*]
set_output_delay {*}$outside -min -40 [get_ports sb_out_*]

# Segment credits and status, in from the north and out to the south
set_input_delay {*}$outside -max 469 [get_ports sbc_in*]
set_input_delay {*}$outside -min 20 [get_ports sbc_in*]
set_output_delay {*}$outside -max 511 [get_ports sbc_out*]
set_output_delay {*}$outside -min -40 [get_ports sbc_out*]

# Record bus, in from the north and out to the south
set_input_delay {*}$outside -max 469 [get_ports rb_in*]
set_input_delay {*}$outside -min 20 [get_ports rb_in*]
set_output_delay {*}$outside -max 511 [get_ports rb_out*]
set_output_delay {*}$outside -min -40 [get_ports rb_out*]

# Record credits, in from the south and out to the north
set_input_delay {*}$outside -max 469 [get_ports rbc_in*]
set_input_delay {*}$outside -min 20 [get_ports rbc_in*]
set_output_delay {*}$outside -max 511 [get_ports rbc_out*]
set_output_delay {*}$outside -min -40 [get_ports rbc_out*]

# Reset tap and scan on the west edge
set west_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 667 $west_inputs
set_input_delay {*}$outside -min 20 $west_inputs
# The scan inputs come up the top's west channel through 300 um of repeaters, which reach the lane's pins
# well after its mean clock arrival at FF, so the lane takes them as changing 40 ps after it.
set_input_delay {*}$outside -min 40 [get_ports scan_in*]

# The lane index is tied to a constant in the top and never switches, so it
# takes no share of the cycle. Its paths keep a bound of one cycle and no
# hold check.
set_input_delay {*}$outside -max 0 [get_ports lane_id*]
set_input_delay {*}$outside -min 0 [get_ports lane_id*]
set_max_delay 943 -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]
set_output_delay {*}$outside -max 297 [get_ports scan_out*]
# The scan outputs run 300 um and more through the top's repeaters to its pins, which hold them longer
# than any other flight, so the lane keeps them only until its mean clock arrival.
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan-only flights in the functional mode. With scan_en held low no scan flop takes its SI input, so a
# scan input reaches no functional register and a scan output carries no function. Their setup check
# goes in this mode alone, and hold stays. The proof is the scan proof (make scan-proof), which shows the
# final netlist equal to the RTL with scan_en at 0. The timing views are written without it, so that the
# top keeps these arcs for its shift mode.
if {![info exists ::timing_views]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
