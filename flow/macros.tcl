# Macro placement by query
source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Macro pins sit on M4 tracks when the origin lies on the 0.048 um grid upright.
proc snap {value} { expr {round($value / 0.048) * 0.048} }
proc grid {value} { expr {round($value * 1000) / 1000.0} }

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list [grid $x] [snap $y]] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

source $flow_dir/macros_$design.tcl

source $flow_dir/save.tcl
