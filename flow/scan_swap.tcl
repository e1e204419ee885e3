# Scan flops in place of the plain ones, by name, so that the equivalence proof
# still pairs every register; the scan inputs are stitched after placement.
source [file join [file dirname [info script]] open.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$flop findITerm $pin] connect $net } }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "$swapped flops swapped for scan flops"

source $flow_dir/save.tcl
