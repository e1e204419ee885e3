# Saves a stage: database, DEF and its figures
set stage_out $::env(STAGE_OUT)
write_db $stage_out.odb
write_def $stage_out.def

# Cells of the design and spare cells with their ties apart; the area counts both.
set cell_area 0.0
set cells 0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_cells } else { incr cells }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set free_area [expr {$free_area - ([microns [$master getWidth]] + 2 * $macro_halo) * ([microns [$master getHeight]] + 2 * $macro_halo)}]
}
set die [$block getDieArea]
set figures [open $stage_out.figures w]
puts $figures "cells $cells"
puts $figures "spare_cells $spare_cells"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
puts $figures [format "setup_wns_ss %.1f" [worst_slack -max -corner ss]]
puts $figures [format "setup_tns_ss %.1f" [total_negative_slack -max -corner ss]]
puts $figures [format "hold_wns_ff %.1f" [worst_slack -min -corner ff]]
puts $figures [format "hold_tns_ff %.1f" [total_negative_slack -min -corner ff]]
close $figures

# Netlists of a placed stage: the design, and a copy without the scan outputs
# for the equivalence proof, which compares the functional ports alone
if {[info exists save_netlists] && $save_netlists} {
  write_verilog $stage_out.v
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
  write_verilog $stage_out.noscan.v
}
