# aare_bin spare cells, placed and fixed in the channels ahead of the design
source [file join [file dirname [info script]] settings.tcl]
open_stage
source [file join [file dirname [info script]] .. spare_cells.tcl]

# Partitions and the rows' distance from them
set block [ord::get_db_block]
set halo [spare_dbu $row_halo]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

place_spare_clusters $blocked

save_stage
