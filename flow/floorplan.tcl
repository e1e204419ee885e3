# Floorplan: a die of the partitions' common width, tall enough for the cells at the planned utilization
source [file join [file dirname [info script]] open.tcl]

# Cell area of the scanned netlist, and macro area with its keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
      set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
      set width [microns [$twin getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Height in whole pairs of rows, so that both rails end alike
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {($macro_area + $cell_area / $utilization) / $core_width}]
set die_height [expr {max($core_height + 2 * $core_margin, $least_die_height)}]
set die_height [expr {ceil($die_height / 0.54 - 1e-6) * 0.54}]
# Since the RTL freeze the outline stands as frozen, and the utilization that it gives is reported.
if {[info exists frozen_die_height]} {
  set die_height $frozen_die_height
}
set free_area [expr {$core_width * ($die_height - 2 * $core_margin) - $macro_area}]
puts [format "cells %.1f um2, macros with keep-out %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * $cell_area / $free_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(KIT)/openRoad/make_tracks.tcl

source $flow_dir/save.tcl
