# aare_bin filler cells
source [file join [file dirname [info script]] settings.tcl]
open_stage built

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
