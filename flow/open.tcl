# Opens a stage: both timing corners, the design and its constraints
set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/columns.tcl
source $flow_dir/settings/$design.tcl

set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty -corner ss $lib }
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] { read_liberty -corner ff $lib }

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  if {[file extension $::env(STAGE_IN)] eq ".def"} {
    read_def $::env(STAGE_IN)
  } else {
    read_verilog $::env(STAGE_IN)
    link_design $design
  }
}

set ::scan_enable_free 1
read_sdc $::env(SDC)
if {[info exists clock_tree_built] && $clock_tree_built} { set_propagated_clock [all_clocks] }
# The scan enable is free here only for the hold of the scan paths; in use it
# is static, so its own setup is not repaired.
set_false_path -setup -from [get_ports scan_en]

# Wire values of the kit; the tree runs on M5, well below the kit's clock estimate.
source $::env(KIT)/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
if {[llength $free_cells]} { unset_dont_use $free_cells }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
