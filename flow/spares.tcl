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

# Clock entry keep-out, where the tree's root stands beside the clock port. The cover is checked against
# it rather than built around it: taking its sample points out moved six of the lane's clusters, and its
# tree came out 30 ps longer (run record r28).
set entry [[$block findBTerm clk] getBBox]
set reach [dbu $clock_entry_keepout]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$entry xMin] - $reach && [$box xMin] < [$entry xMax] + $reach &&
      [$box yMax] > [$entry yMin] - $reach && [$box yMin] < [$entry yMax] + $reach} {
    error "[$inst getName] stands within $clock_entry_keepout um of the clock port"
  }
}

source $flow_dir/save.tcl
