# aare_bin timing view of one corner, in a session of its own so that no other corner's delays leak into it
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)
set final [file dirname $::env(STAGE_IN)]

foreach file [corner_libraries $corner] { read_liberty $file }
read_db $::env(STAGE_IN)

# Functional constraints without the driving cells, which the model would count into every arc
unset ::scan_enable_free
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $final/aare_bin_$corner.spef

write_timing_model -library_name aare_bin_$corner -cell_name aare_bin $::env(STAGE_OUT).lib

if {$corner eq "SS"} {
  # Every layer that the block uses, the supply layers too, is closed over it but for the pins.
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(STAGE_OUT)]/aare_bin.lef
}
