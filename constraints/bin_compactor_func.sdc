# Compactor partition, functional mode (ps, fF)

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

# Record bus from lane 0 and its credits
set_input_delay {*}$outside -max 469 [get_ports rb_in*]
set_input_delay {*}$outside -min 20 [get_ports rb_in*]
set_output_delay {*}$outside -max 511 [get_ports rbc_out*]
set_output_delay {*}$outside -min -40 [get_ports rbc_out*]

# Headers and list-write channels to the port registers in the south channel
set south_outputs [get_ports {hdr_valid hdr_data* lw*_valid lw*_slot* lw*_record*}]
set_output_delay {*}$outside -max 546 $south_outputs
set_output_delay {*}$outside -min -40 $south_outputs
set_input_delay {*}$outside -max 335 [get_ports {hdr_ready lw*_ready}]
set_input_delay {*}$outside -min 20 [get_ports {hdr_ready lw*_ready}]

# Pass controller commands on the west edge
set_input_delay {*}$outside -max 335 [get_ports ctl_*]
set_input_delay {*}$outside -min 20 [get_ports ctl_*]

# Reset tap, scan and status on the west edge
set west_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 667 $west_inputs
set_input_delay {*}$outside -min 20 $west_inputs
set_output_delay {*}$outside -max 297 [get_ports {sts_* scan_out*}]
set_output_delay {*}$outside -min -40 [get_ports {sts_* scan_out*}]

# Scan-only flights in the functional mode. With scan_en held low no scan flop takes its SI input, so a
# scan input reaches no functional register and a scan output carries no function. Their setup check
# goes in this mode alone, and hold stays. The proof is the scan proof (make scan-proof), which shows the
# final netlist equal to the RTL with scan_en at 0. The timing views are written without it, so that the
# top keeps these arcs for its shift mode.
if {![info exists ::timing_views]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
