# Spare cells, placed and fixed ahead of the design
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/spare_cells.tcl

# Macros and their keep-outs
set halo [dbu $macro_halo]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

place_spare_clusters $blocked

source $flow_dir/save.tcl
