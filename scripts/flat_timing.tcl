# Flat timing of aare_bin across both levels, with every partition's routed netlist and parasitics
set out $::env(FLAT_OUT)
set mode $::env(MODE)
set results $::env(TOP_RESULTS)
set views [dict create bin_lane $::env(LANE_VIEWS) bin_compactor $::env(COMPACTOR_VIEWS)]
set instances {u_lane0 bin_lane u_lane1 bin_lane u_lane2 bin_lane u_lane3 bin_lane u_compactor bin_compactor}
file mkdir $out

# Libraries: the kit's cells and the memories; the partitions come as netlists, not as their views
define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }

# Netlists of both levels
read_verilog $results/aare_bin.v
dict for {level folder} $views {
  read_verilog $folder/$level.v
}
link_design aare_bin

# Parasitics: each copy of a partition takes its own extraction, the top its own
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $results/aare_bin_$name.spef
  foreach {instance level} $instances {
    read_spef -corner $corner -path $instance [dict get $views $level]/${level}_$name.spef
  }
}

# Constraints of the top for the mode as the final layout writes them, whose port budgets count from the
# mean clock arrival at the top's own registers as at sign-off; read afresh here, that mean would take in
# every partition's register.
set ::clock_tree_built 1
read_sdc $results/aare_bin_$mode.sdc
set_propagated_clock [all_clocks]
# The memories have only a typical view, so they take 10% either way.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories] == 0} { error "no memory cells found for their derate" }
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Flights: name, then the options that select its paths, the same in both modes
set flights {
  "sb: broadcast register to lane 0"      {-through u_lane0/sb_in_*}
  "sb: lane 0 to lane 1"                  {-through u_lane1/sb_in_*}
  "sb: lane 1 to lane 2"                  {-through u_lane2/sb_in_*}
  "sb: lane 2 to lane 3"                  {-through u_lane3/sb_in_*}
  "sbc: lane 3 to lane 2"                 {-through u_lane2/sbc_in*}
  "sbc: lane 2 to lane 1"                 {-through u_lane1/sbc_in*}
  "sbc: lane 1 to lane 0"                 {-through u_lane0/sbc_in*}
  "sbc: lane 0 to pass controller"        {-through u_lane0/sbc_out*}
  "rb: lane 3 to lane 2"                  {-through u_lane2/rb_in*}
  "rb: lane 2 to lane 1"                  {-through u_lane1/rb_in*}
  "rb: lane 1 to lane 0"                  {-through u_lane0/rb_in*}
  "rb: lane 0 to compactor"               {-through u_compactor/rb_in*}
  "rbc: compactor to lane 0"              {-through u_lane0/rbc_in*}
  "rbc: lane 0 to lane 1"                 {-through u_lane1/rbc_in*}
  "rbc: lane 1 to lane 2"                 {-through u_lane2/rbc_in*}
  "rbc: lane 2 to lane 3"                 {-through u_lane3/rbc_in*}
  "hdr: compactor to port register"       {-through {u_compactor/hdr_valid u_compactor/hdr_data* u_compactor/hdr_ready}}
  "hdr: port register to pins"            {-through {hdr_valid hdr_data* hdr_ready}}
  "lw0: compactor to port register"       {-through u_compactor/lw0_*}
  "lw0: port register to pins"            {-through lw0_*}
  "lw1: compactor to port register"       {-through u_compactor/lw1_*}
  "lw1: port register to pins"            {-through lw1_*}
  "lw2: compactor to port register"       {-through u_compactor/lw2_*}
  "lw2: port register to pins"            {-through lw2_*}
  "lw3: compactor to port register"       {-through u_compactor/lw3_*}
  "lw3: port register to pins"            {-through lw3_*}
  "ctl: pass controller and compactor"    {-through {u_compactor/ctl_* u_compactor/sts_*}}
  "reset taps"                            {-through {u_lane*/rst_n u_compactor/rst_n}}
  "scan inputs of the partitions"         {-through {u_lane*/scan_in* u_compactor/scan_in*}}
  "scan outputs of the partitions"        {-through {u_lane*/scan_out* u_compactor/scan_out*}}
  "segment input"                         {-through {seg_valid seg_data* seg_path_end seg_ready}}
  "register port"                         {-through {reg_*}}
  "scan chains of the top"                {-through {scan_in[10] scan_in[11] scan_out[10] scan_out[11]}}
}

# Worst slack of one side at one corner, and its path in the detail report
proc flight_slack {options delay corner detail} {
  set selection {}
  foreach {option pattern} $options {
    set pins [get_pins -quiet $pattern]
    set ports [get_ports -quiet $pattern]
    if {[llength $pins] + [llength $ports] == 0} { error "flight pins $pattern match nothing" }
    lappend selection $option [concat $pins $ports]
  }
  set ends [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "unconstrained" }
  set worst [lindex $ends 0]
  with_output_to_variable text [list report_checks {*}$selection -path_delay $delay -corner $corner \
    -format full_clock_expanded -digits 1]
  puts $detail $text
  return [format "%.1f" [get_property $worst slack]]
}

# The shift mode leaves scan_en free, since the tester steps it between shift and capture at the scan clock
set scan_enable_flights {
  "scan_en at the shift clock"            {-from scan_en}
}

# The functional mode cuts setup on the scan-only flights (its scan exception, whose proof is the scan
# proof). There, and only there, their setup side stands as cut rather than unconstrained. Their hold side
# and both sides in the shift mode are timed as every other flight's.
set scan_exception_flights {"scan inputs of the partitions" "scan outputs of the partitions" "scan chains of the top"}

# One flight's line in the table, and the number of its sides that miss or are unconstrained
proc time_flight {name options} {
  global detail table mode scan_exception_flights
  puts $detail "==== $name, setup at the slow corner"
  set setup [flight_slack $options max slow $detail]
  if {$mode eq "func" && $name in $scan_exception_flights && $setup eq "unconstrained"} {
    set setup "scan exception"
  }
  puts $detail "==== $name, hold at the fast corner"
  set hold [flight_slack $options min fast $detail]
  puts $table [format "%-40s %12s %12s" $name $setup $hold]
  set missed 0
  foreach slack [list $setup $hold] {
    if {$slack eq "scan exception"} continue
    if {![string is double -strict $slack] || $slack < 0} { incr missed }
  }
  return $missed
}

set detail [open $out/flights_paths_$mode.rpt w]
set table [open $out/flights_$mode.rpt w]
puts $table "Flights in the $mode mode"
puts $table [format "%-40s %12s %12s" "flight" "setup SS ps" "hold FF ps"]
set missed 0
foreach {name options} $flights {
  incr missed [time_flight $name $options]
}
if {$mode eq "shift"} {
  foreach {name options} $scan_enable_flights {
    incr missed [time_flight $name $options]
  }
}

# Clock arrival at the registers of each level: late at the slow corner, early at the fast one
puts $table ""
puts $table [format "%-12s %8s %22s %22s %10s" "registers" "count" "SS late mean (range)" "FF early mean (range)" "no clock"]
# Registers behind a clock gate that tied inputs and the mode's constants hold off (lane 3's inputs from
# the north) get no clock, and are counted apart.
set arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_lane[0-3]|u_compactor)/} $name -> instance] ? $instance : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e9 || abs($early) > 1e9} {
    dict incr unclocked $level
    continue
  }
  dict lappend arrivals $level [list $late $early]
}
set means {}
foreach level {top u_compactor u_lane0 u_lane1 u_lane2 u_lane3} {
  if {![dict exists $arrivals $level]} { error "no clocked register at $level" }
  set late [lmap pair [dict get $arrivals $level] { lindex $pair 0 }]
  set early [lmap pair [dict get $arrivals $level] { lindex $pair 1 }]
  set count [llength $late]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
  dict set means $level [list $late_mean $early_mean]
  puts $table [format "%-12s %8d %8.1f (%5.1f-%5.1f) %8.1f (%5.1f-%5.1f) %10d" $level $count \
    $late_mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    $early_mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}]]
}

# Each partition's mean from the top registers' mean. The port budgets leave 20 ps of skew between the
# levels, which fails the run; release 1.5's aims of 10 ps and of a top mean of 600 ps at SS are judged
# and printed beside it.
set skew_limit 20.0
set skew_aim 10.0
set skew_missed 0
set top_mean_aim 600.0
lassign [dict get $means top] top_late top_early
puts $table ""
puts $table [format "%-12s %10s %10s %22s %14s" "clock mean" "SS ps" "FF ps" "limit 20 ps (budgets)" "aim 10 ps"]
foreach level {u_compactor u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [dict get $means $level] late early
  set worst [expr {max(abs($late - $top_late), abs($early - $top_early))}]
  set verdict [expr {$worst <= $skew_limit ? "met" : "MISSED"}]
  if {$verdict ne "met"} { incr skew_missed }
  puts $table [format "%-12s %+10.1f %+10.1f %22s %14s" $level [expr {$late - $top_late}] \
    [expr {$early - $top_early}] $verdict [expr {$worst <= $skew_aim ? "met" : "missed"}]]
}
puts $table [format "top registers' mean at SS %.1f ps, aim %.0f ps: %s" $top_late $top_mean_aim \
  [expr {$top_late <= $top_mean_aim ? "met" : "missed"}]]

# Scan enable at the SE pins of the scan flops and clock gates of each level, late at SS
if {$mode eq "shift"} {
  puts $table ""
  puts $table [format "%-12s %8s %18s %12s %12s" "SE pins" "count" "latest at SS ps" "setup SS ps" "hold FF ps"]
  foreach {level pattern} {top */SE u_compactor u_compactor/*/SE u_lane0 u_lane0/*/SE u_lane1 u_lane1/*/SE
      u_lane2 u_lane2/*/SE u_lane3 u_lane3/*/SE} {
    # Spare cells hold their SE pins on a tie cell.
    set pins [get_pins -quiet [lmap pin [get_pins -quiet $pattern] {
      set name [get_full_name $pin]
      if {[string match *spare_* $name]} continue
      set name
    }]]
    if {![llength $pins]} { error "no SE pins at $level" }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {
      expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
    }]]
    if {$latest > 1e9} { error "an SE pin at $level has no arrival from scan_en" }
    set sides {}
    foreach {delay corner} {max slow min fast} {
      set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -corner $corner \
        -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} { error "scan_en reaches no SE pin at $level" }
      lappend sides [format "%.1f" [get_property [lindex $ends 0] slack]]
    }
    puts $table [format "%-12s %8d %18.1f %12s %12s" $level [llength $pins] $latest {*}$sides]
    foreach slack $sides { if {$slack < 0} { incr missed } }
  }
}

# Whole design, both corners: every path of every level with the clock that the top delivers. Setup
# keeps the 15 ps that each level's sign-off keeps; hold is met at zero.
set design_bars {max 15.0 min 0.0}
set design_missed 0
puts $table ""
foreach {corner delay} {slow max fast min} {
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $table "worst $side slack at the $corner corner: no path"
    incr design_missed
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set bar [dict get $design_bars $delay]
  set verdict [expr {[string is double -strict $slack] && $slack >= $bar ? "met" : "MISSED"}]
  if {$verdict ne "met"} { incr design_missed }
  puts $table [format "worst %s slack at the %s corner: %.1f ps at %s, bar %.1f ps: %s" $side $corner \
    $slack [get_full_name [get_property $worst endpoint]] $bar $verdict]
}
close $detail
puts $table "$missed flight sides missed or unconstrained"
puts $table "$design_missed whole-design sides missed"
puts $table "$skew_missed partition clock means over the budgets' 20 ps"
close $table
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $out/setup_slow_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $out/hold_fast_$mode.rpt

if {$missed || $design_missed || $skew_missed} { exit 1 }
