# aare_bin floorplan
source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(STAGE_IN)
link_design aare_bin
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops in place of the top's own flops; SI is stitched after the first placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped for scan flops"

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Partition footprints
set compactor [$block findInst u_compactor]
set compactor_width [microns [[$compactor getMaster] getWidth]]
set compactor_height [microns [[$compactor getMaster] getHeight]]
set lane_master [[$block findInst [lindex $lane_order 0]] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set partition_width [expr {max($compactor_width, $lane_width)}]
puts [format "compactor %.3f x %.3f um, lane %.3f x %.3f um" $compactor_width $compactor_height $lane_width $lane_height]

# Outline from the stack of partitions and channels. Where the stack is taller than 2.5 times the
# widest die that the channel limit allows, the channels between partitions give up the difference.
set between $channel_between
set stack [expr {$channel_south + $compactor_height + 4 * $lane_height + 4 * $between + $channel_north}]
set tallest [expr {$aspect_ratio * ($partition_width + 2 * $channel_limit - 0.1)}]
if {$stack > $tallest} {
  set between [expr {$between - ($stack - $tallest) / 4.0}]
  set stack $tallest
}
if {$between < $channel_between_least} {
  error "the stack of partitions needs channels of $between um between them, under $channel_between_least um"
}
# The die is a whole number of sites wide, so that the rows reach the east edge.
set site_step 0.054
set x [snap_up $channel_west $snap_x]
set die_width [expr {max($stack / $aspect_ratio, $x + $partition_width)}]
set die_width [expr {ceil($die_width / $site_step - 1e-6) * $site_step}]
set die_height [expr {round($die_width * $aspect_ratio * 1000.0) / 1000.0}]

# Width beyond the partitions goes to the west channel up to its plan, the rest to the east, and
# height beyond the stack widens the channels between partitions.
if {$die_width - $x - $partition_width > $channel_limit} {
  set x [snap_up [expr {$die_width - $partition_width - $channel_limit}] $snap_x]
}
set spare [expr {$die_height - $stack}]
set between [expr {min($between + $spare / 4.0, $channel_limit)}]
puts [format "die %.3f x %.3f um, stack %.3f um, west channel %.3f um, channels between partitions %.3f um" \
  $die_width $die_height $stack $x $between]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions, south to north, all R0
set y [snap_down $channel_south $snap_y]
foreach name [list u_compactor {*}$lane_order] {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y + [microns [[$inst getMaster] getHeight]]}]
  puts [format "%-12s at (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y [expr {$x + [microns [[$inst getMaster] getWidth]]}] $top]
  set y [snap_down [expr {$top + $between + 1e-6}] $snap_y]
}
set stack_top $top
set channel_east [expr {$die_width - $x - $partition_width}]
if {$channel_east > $channel_limit || $channel_east < 0} {
  error "east channel of $channel_east um is outside 0 to $channel_limit um"
}
# Partitions too short for the outline leave a north channel over the limit. The layout goes on so
# that its timing can be read, and the floorplan check reports the miss.
set channel_north_built [expr {$die_height - $stack_top}]
if {$channel_north_built > $channel_limit} {
  puts "WARNING: north channel of [format %.3f $channel_north_built] um is over $channel_limit um; the partitions are too short for the outline"
}

# Rows only in the south, west and north channels
set site_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set partition_x [microns [[$compactor getBBox] xMin]]
set compactor_y [microns [[$compactor getBBox] yMin]]
set south_rows [expr {int(floor(($compactor_y - $row_halo) / $site_height))}]
set north_first [expr {int(ceil(($stack_top + $row_halo) / $site_height))}]
set all_rows [expr {int(floor($die_height / $site_height))}]
set full_sites [expr {int(floor($die_width / $site_width))}]
set west_sites [expr {int(floor(($partition_x - $row_halo) / $site_width))}]
for {set index 0} {$index < $all_rows} {incr index} {
  if {$index < $south_rows || $index >= $north_first} {
    set sites $full_sites
  } else {
    set sites $west_sites
  }
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site 0 [expr {round($index * $site_height * $dbu)}] $orient HORIZONTAL \
    $sites [expr {round($site_width * $dbu)}]
}

# Keep the top's cells and wires off the partitions
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  # Obstructions stop short of the edge so that the partition's pins stay reachable from the channel.
  set inset [expr {round(1.0 * $dbu)}]
  foreach layer_name $partition_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
save_stage
