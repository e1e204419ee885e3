# Metal-only ECO, last step, on the spliced DEF: the level's final checks and extraction, without fill or
# placement, and the netlist, DEF and database
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

drt::check_drc -output_file $::env(STAGE_OUT).drc.rpt

extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules {*}$::env(LAYOUT_EXTRACT_PAST_FAULTS)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set save_netlists 1
source $flow_dir/save.tcl
