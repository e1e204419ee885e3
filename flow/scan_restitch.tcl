# Scan chains stitched again once the clock tree stands. Stitching by location
# before the tree runs a chain across the leaves of different clock gates,
# whose skew the shift path's hold then has to make up (run record r22). Each
# chain keeps its flops, its first and its last, and takes the others leaf by
# leaf: the leaves in the order in which the chain first met them, and the
# flops of a leaf by nearest neighbour, so that a link crosses from one leaf to
# another only once per leaf. Buffers left without a load are removed, spare
# cells aside.

# Scan inputs reached from a net through buffers and inverters, which repair
# may have put on a chain
proc restitch_scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc restitch_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc restitch_place {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

proc restitch_chains {chains} {
  set block [ord::get_db_block]
  set links_before 0
  set links_after 0
  foreach chain $chains {
    # The chain as it stands
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set seen [dict create]
    while 1 {
      set loads [restitch_scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] != 1} { error "chain $chain forks after [llength $order] flops" }
      set inst [lindex $loads 0]
      if {[dict exists $seen [$inst getName]]} { error "chain $chain loops at [$inst getName]" }
      dict set seen [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    set middle [lrange $order 1 end-1]

    # Leaves and their flops
    set leaves [dict create]
    foreach inst $middle { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    set previous_leaf ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} { incr links_before }
      set previous_leaf $leaf
    }

    # Leaf by leaf, each by nearest neighbour from the last flop taken
    set new_order [list $first]
    set done [dict create]
    foreach inst $middle {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {[dict exists $done $leaf]} continue
      dict set done $leaf 1
      set left [dict get $leaves $leaf]
      while {[llength $left]} {
        lassign [restitch_place [lindex $new_order end]] x y
        set best -1
        set best_distance 0
        set index 0
        foreach candidate $left {
          lassign [restitch_place $candidate] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lappend new_order [lindex $left $best]
        set left [lreplace $left $best $best]
      }
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order]} { error "chain $chain: [llength $new_order] flops after, [llength $order] before" }

    # Each scan input but the first from its predecessor's output, directly
    foreach previous [lrange $new_order 0 end-1] inst [lrange $new_order 1 end] {
      set si [$inst findITerm SI]
      set net [restitch_output_net $previous]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
    }
    set previous_leaf ""
    foreach inst $new_order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} { incr links_after }
      set previous_leaf $leaf
    }
    puts "chain $chain: [llength $new_order] flops restitched"
  }
  puts "scan links between leaves: $links_before before, $links_after after"

  # Buffers and inverters that drove only scan inputs now drive nothing
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      if {[string match spare_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      if {$out ne "NULL" && [$out getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      incr total
    }
  }
  puts "scan restitch: $total buffers without a load removed"
}
