# Metal-only ECO on the routed level, first step: free spare cells take the patch's connections and the
# touched nets lose their wires. No cell is added, moved, resized or removed, and the fill stays.
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set figures_file [open $::env(STAGE_OUT).eco w]
proc figure {name value} {
  puts $::figures_file "$name $value"
  puts "ECO $name $value"
}

# Base timing on the base's own parasitics
read_spef $::env(ECO_BASE_SPEF)
figure setup_wns_ss_before [format %.1f [worst_slack -max -corner ss]]
figure hold_wns_ff_before [format %.1f [worst_slack -min -corner ff]]

# Rewiring
source $::env(ECO_EDITS)
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
# The spares and their tie nets are dont_touch; the hold is lifted for the edit and put back after it.
set held {}
foreach edit $eco_edits {
  lassign $edit action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  set net [expr {$action eq "disconnect" ? [$iterm getNet] : [$block findNet $net_name]}]
  if {$net eq "NULL"} { error "ECO: no net $net_name for $inst_name $pin" }
  foreach object [list $inst $net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$action eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
}
foreach object $held { $object setDoNotTouch 1 }
figure edits [llength $eco_edits]
figure nets_created [llength $eco_nets]

# The touched nets lose their wires; every other net keeps its own.
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
figure nets_touched [llength $eco_touched_nets]

close $figures_file
write_def $::env(STAGE_OUT).def
