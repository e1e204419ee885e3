# aare_bin final views and reports
source [file join [file dirname [info script]] settings.tcl]
open_stage built

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Parasitics and hand-off views; the kit has one set of extraction rules for every corner.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $build/aare_bin_$corner.spef
}
write_verilog $build/aare_bin.v

# Timing at both corners
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Clock
report_clock_spine
set file [open $reports/clock.rpt w]
with_output_to_variable text report_clock_balance
puts $file $text
close $file

# Buffer tree of the scan enable
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set depth 0
set loads 0
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net level
  set depth [expr {max($depth, $level)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [list [$output getNet] [expr {$level + 1}]] }
      }
    } else {
      incr loads
    }
  }
}
puts "scan_en tree: $buffers buffers, $depth levels, $loads loads"

# Power and static drop at the typical corner
report_power -corner typical > $reports/power.rpt
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_power_mw $master] / 1000.0}] -corner typical
  }
}
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
  set sources $reports/sources_$net_name.txt
  set file [open $sources w]
  # The analysis takes square sources, so each pin shape becomes a row of squares as wide as the strap.
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set size [expr {min($width, $height)}]
      for {set step 0} {($step + 1) * $size <= max($width, $height)} {incr step} {
        set along [expr {($step + 0.5) * $size}]
        set x [expr {$width < $height ? [$box xCenter] : [$box xMin] + $along}]
        set y [expr {$width < $height ? [$box yMin] + $along : [$box yCenter]}]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [microns $x] [microns $y] [microns $size] $volts]
      }
    }
  }
  close $file
  analyze_power_grid -net $net_name -corner typical -vsrc $sources -voltage_file $reports/ir_$net_name.csv \
    -error_file $reports/grid_$net_name.rpt
}

# Routing
drt::check_drc -output_file $reports/drc.rpt

save_stage
