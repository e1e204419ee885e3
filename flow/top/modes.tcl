# aare_bin constraints of one mode, written from the final layout with the reference register of the port budgets
source [file join [file dirname [info script]] settings.tcl]

# The written constraints hold scan_en as the mode does.
unset ::scan_enable_free
open_stage built
write_sdc $::env(STAGE_OUT).sdc
