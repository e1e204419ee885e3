# Hand-off views of one corner, in a session of its own, so that no other
# corner's delays leak into its timing model
set design $::env(DESIGN)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
set views [file dirname $::env(STAGE_OUT)]
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_IN)

# Constraints without the driving cells, which the model would count into every arc
set ::clock_tree_built 1
# The top times the scan flights and the scan enable in its shift mode through these views, so they keep
# the arcs that the functional mode's scan exceptions and its constant scan_en would drop.
set ::timing_views 1
set ::scan_enable_free 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Mean clock arrival at the registers' clock pins, derated as the SDC does and counted as flat timing
# counts it, for the top's clock balance. The timing model gives only the shortest and longest clock
# paths, and the macros' early clocks pull the shortest well below the registers' (run record r22).
# Only clocked registers count, since spare flops hold their clock pin on a tie cell.
set late {}
set early {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set clock_file [open $views/${design}_$corner.clock w]
puts $clock_file [format "register_clock_mean_ps %.2f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $clock_file [format "register_clock_early_mean_ps %.2f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
puts $clock_file "registers [llength $late]"
close $clock_file

if {$corner eq "SS"} {
  # The top crosses the partition on M7 alone.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
