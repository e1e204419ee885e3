# aare_bin placement
source [file join [file dirname [info script]] settings.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port registers under their compactor slices, in a region a little wider than the stream's pins. The
# placer keeps other cells out of regions, so the space between them stays open for the rest of the top.
set compactor [$block findInst u_compactor]
set south_top [[$compactor getBBox] yMin]
set stages {u_port_hdr hdr_ u_port_lw0 lw0_ u_port_lw1 lw1_ u_port_lw2 lw2_ u_port_lw3 lw3_}
set spans {}
foreach {stage prefix} $stages {
  set x_low ""
  set x_high ""
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
    if {$x_high eq "" || [$box xMax] > $x_high} { set x_high [$box xMax] }
  }
  lappend spans [list $x_low $x_high]
}
set index 0
foreach {stage prefix} $stages {
  lassign [lindex $spans $index] x_low x_high
  set margin [expr {round($port_region_margin * $dbu)}]
  set west [expr {$x_low - $margin}]
  if {$index > 0} {
    set west [expr {max($west, ([lindex $spans $index-1 1] + $x_low) / 2)}]
  }
  set east [expr {$x_high + $margin}]
  if {$index < [llength $spans] - 1} {
    set east [expr {min($east, ($x_high + [lindex $spans $index+1 0]) / 2)}]
  }
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region $west 0 $east $south_top
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "${stage}.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "no cells found for $stage" }
  puts [format "%-11s %4d cells in x %.1f to %.1f um" $stage $members [microns $west] [microns $east]]
  incr index
}

# Flights from one partition straight to the next are single wires across a channel that has no rows,
# so repair must leave them alone rather than hang repeaters on them from distant rows.
set partition_nets 0
set wide_flights {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set between 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} { set between 0; break }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr partition_nets
    set x_low ""
    set x_high ""
    foreach iterm $iterms {
      set x [[$iterm getBBox] xCenter]
      if {$x_low eq "" || $x < $x_low} { set x_low $x }
      if {$x_high eq "" || $x > $x_high} { set x_high $x }
    }
    if {$x_high - $x_low > $wide_flight_span * $dbu} { lappend wide_flights [$net getName] }
  }
}
puts "$partition_nets nets run from partition to partition"

# A slot that wraps from the east column back to the west one runs most of a partition's width from a
# driver sized for a short hop, so it gets wires of twice the width.
create_ndr -name wide_flight -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach name $wide_flights {
  assign_ndr -ndr wide_flight -net $name
}
puts "[llength $wide_flights] flights longer than $wide_flight_span um across get wide wires"

# Ties next to their loads, so that lane 3's are placed in the north channel
repair_tie_fanout -separation 0.5

global_placement -timing_driven -density $place_density

# Scan chains 10 and 11 by location: chain 10 loops through the south channel east of the west channel,
# chain 11 through the west channel, each out along one half of its channel and back along the other.
set west_edge [[$compactor getBBox] xMin]
foreach loop {south_out south_back west_out west_back} { set $loop {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $south_top && $x > $west_edge} {
    lappend [expr {$y < $south_top / 2 ? "south_out" : "south_back"}] [list $inst $x]
  } else {
    lappend [expr {$x < $west_edge / 2 ? "west_out" : "west_back"}] [list $inst $y]
  }
}

proc stitch_chain {chain outward back} {
  set block [ord::get_db_block]
  set flops [concat [lsort -real -index 1 $outward] [lsort -real -decreasing -index 1 $back]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach link $flops {
    set flop [lindex $link 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # The RTL ties the top's scan outputs low; the chain's last flop takes over the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { $input connect $previous }
      }
    }
  }
  puts "scan chain $chain: [llength $flops] flops"
}
stitch_chain 10 $south_out $south_back
stitch_chain 11 $west_out $west_back

# Buffering and legal places. Every input gets a buffer of its own, which the repairs leave in place; the
# outputs come from the port stages' registers and the partitions' buffered pins.
buffer_ports -inputs
set_opt_config {*}$::env(LAYOUT_KEEP_PORT_BUFFERS)
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage
