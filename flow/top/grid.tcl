# aare_bin power grid
source [file join [file dirname [info script]] settings.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the channels, mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
# Cut pitches keep the V6, V7 and V8 arrays to the kit's cut spacing, the stacks from the rails too.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions join the mesh from their M6 straps. Over them M7 carries few signals, so a second set of
# M7 pairs midway between the mesh's takes their current up with half the run along their straps.
define_pdn_grid -name partitions -macro -cells {bin_lane bin_compactor} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch [dict get $strap_m7 pitch] -offset [expr {[dict get $strap_m7 offset] + [dict get $strap_m7 pitch] / 2}] \
  -starts_with POWER

# One more strap stands in the middle of each gap between those pairs, VDD and VSS in turn, since the
# V6 arrays and the M6 runs to the nearest M7 strap still took a fifth of the top's drop (run t11).
set pair_width [expr {2 * [dict get $strap_m7 width] + [dict get $strap_m7 spacing]}]
set gap_middle [expr {($pair_width + [dict get $strap_m7 pitch] / 2) / 2}]
set gap_offset [expr {[dict get $strap_m7 offset] + $gap_middle - [dict get $strap_m7 width] / 2}]
add_pdn_stripe -grid partitions -layer M7 -width [dict get $strap_m7 width] \
  -spacing [expr {[dict get $strap_m7 pitch] / 2 - [dict get $strap_m7 width]}] \
  -pitch [dict get $strap_m7 pitch] -offset $gap_offset -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

pdngen

# Supply pins stand for pads on a 50 um grid for each rail. Both rails share the rows, VSS sits half a
# pitch east of VDD, and the pads together are centred on the die. A pad's pin takes in every M9 strap
# of its rail that the pad covers.
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set half_pitch [expr {$pad_pitch / 2}]
set first_x [expr {($die_width - (floor($die_width / $half_pitch) - 1) * $half_pitch) / 2}]
set first_y [expr {($die_height - (floor($die_height / $pad_pitch) - 1) * $pad_pitch) / 2}]
foreach {net_name shift} [list VDD 0.0 VSS $half_pitch] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
  set straps [lsort -unique $straps]
  set pads 0
  set half_width [expr {round($pad_length * $dbu / 2)}]
  for {set pad_x [expr {$first_x + $shift}]} {$pad_x < $die_width} {set pad_x [expr {$pad_x + $pad_pitch}]} {
    set covered {}
    foreach strap $straps {
      set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
      if {abs($middle - $pad_x * $dbu) <= $half_width} { lappend covered $strap }
    }
    if {![llength $covered]} { error "no $net_name strap under the pad at x = $pad_x um" }
    for {set pad_y $first_y} {$pad_y < $die_height} {set pad_y [expr {$pad_y + $pad_pitch}]} {
      set half [expr {min($half_width, round($pad_y * $dbu), round(($die_height - $pad_y) * $dbu))}]
      set center [expr {round($pad_y * $dbu)}]
      set bpin [odb::dbBPin_create $bterm]
      foreach strap $covered {
        odb::dbBox_create $bpin $m9 [lindex $strap 0] [expr {$center - $half}] [lindex $strap 1] [expr {$center + $half}]
      }
      $bpin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "$net_name: $pads supply pins on M9"
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage
