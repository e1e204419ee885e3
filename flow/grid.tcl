# Taps and power grid
source [file join [file dirname [info script]] open.tcl]

# Taps, with rows cut clear of the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over the macros too; the top joins the M6 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict with strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m6 {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros take the M5 straps on their M4 supply pins.
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Macro pin access
# The macros' M4 pins lie 24 nm from the ends of their own M4 supply stripes,
# so a via dropped onto a pin from M5 breaks the spacing rules there. M5 is
# blocked over a narrow strip along each pin edge, and the router enters the
# pins on M4 from the side.
set pin_edge_reach [dbu 0.05]
set pin_depth [dbu 0.024]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set west [expr {[$box xMin] - $pin_edge_reach}]
    set east [expr {[$box xMin] + $pin_depth + $pin_edge_reach}]
  } else {
    set west [expr {[$box xMax] - $pin_depth - $pin_edge_reach}]
    set east [expr {[$box xMax] + $pin_edge_reach}]
  }
  odb::dbObstruction_create $block $m5 $west [$box yMin] $east [$box yMax]
}

# Every supply pin on its net, and each net whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

source $flow_dir/save.tcl
