# Scan chains stitched by location. Each chain takes its share of the scan
# flops, from south to north, and runs east through the lower half of its band
# and back west through the upper half, so that it starts and ends on the west
# edge beside its ports.
source [file join [file dirname [info script]] open.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [microns $x] [microns $y]]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]

# A strip in columns of two um, each column walked up or down in turn
proc strip_order {members eastward} {
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr {int(floor([lindex $flop 1] / 2.0))}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} { set keys [lreverse $keys] }
  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set middle [expr {(2 * $chain + 1) * $count / (2 * $scan_chains)}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set lower [lrange $flops $first [expr {$middle - 1}]]
  set upper [lrange $flops $middle $last]
  set order [concat [strip_order $lower 1] [strip_order $upper 0]]

  # The chain's first scan input comes from its port.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The port was tied low in the RTL; the chain's last flop now drives it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  $scan_out connect $net
  puts "chain $chain: [llength $order] flops"
}

# Nothing may be left unconstrained or unclocked. Spare flops hold their clock pin on a tie cell, so
# they are unclocked on purpose, and a warning that lists only their clock pins is let pass, as the
# sign-off's own check of clock pins does.
with_output_to_variable report { check_setup -verbose }
set problems {}
set warning ""
foreach line [concat [split $report "\n"] [list "Warning: There end"]] {
  if {[string match "Warning: There *" $line]} {
    if {$warning ne "" && !([string match "*unclocked register*" $warning] && $only_spares)} { lappend problems $warning }
    set warning $line
    set only_spares 1
  } elseif {$warning ne "" && [string trim $line] ne "" && ![string match {spare_*/CLK} [string trim $line]]} {
    set only_spares 0
  }
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  error "the constraints leave paths untimed"
}

source $flow_dir/save.tcl
