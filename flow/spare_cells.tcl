# Spare cells: clusters on a cover of the placeable rows, placed before the design, tied off and held

proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
proc spare_microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Sample points of the placeable rows, in DBU: every sample_rows-th row height and every step along it,
# outside the blocked boxes ({x0 y0 x1 y1} in DBU)
proc spare_sample_points {block step sample_rows blocked} {
  set heights {}
  foreach row [$block getRows] {
    lappend heights [[$row getBBox] yMin]
  }
  set heights [lsort -integer -unique $heights]
  set sampled {}
  for {set index 0} {$index < [llength $heights]} {incr index $sample_rows} {
    dict set sampled [lindex $heights $index] 1
  }
  dict set sampled [lindex $heights end] 1

  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $sampled [$box yMin]]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set free 1
      foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set free 0; break }
      }
      if {$free} { lappend points [list $x $y] }
    }
  }
  lsort -integer -index 1 [lsort -integer -index 0 $points]
}

# Cluster centres that bring every sample point within reach (Manhattan, DBU), chosen among every
# candidate_every-th sample point that stands keepout or more from the die's edges ({x0 y0 x1 y1}).
# Three covers compete, and the one with the fewest centres wins:
# - the reach's diamonds tile the plane on a lattice (rows a reach apart, centres two reaches apart in a
#   row, every other row shifted by a reach), tried at every phase on a grid of phase_step, each lattice
#   point moved to the nearest candidate and the points left out covered greedily; the phase with the
#   fewest centres is kept;
# - a greedy cover, each time the candidate that reaches most uncovered points;
# - a greedy cover that first takes the uncovered point that the fewest candidates reach, which suits
#   the top's narrow channels.
# Each drops the centres that others make redundant and merges pairs where one candidate can stand for
# both.
proc spare_cover {points reach candidate_every phase_step die keepout} {
  set count [llength $points]
  set lines [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend lines $y $index $x
    incr index
  }

  # Points within reach of each candidate, and the candidates that reach each point
  set candidates {}
  set reaches [dict create]
  set reached_by [dict create]
  lassign $die die_x0 die_y0 die_x1 die_y1
  for {set candidate 0} {$candidate < $count} {incr candidate $candidate_every} {
    lassign [lindex $points $candidate] cx cy
    if {$cx - $die_x0 < $keepout || $die_x1 - $cx < $keepout || $cy - $die_y0 < $keepout || $die_y1 - $cy < $keepout} continue
    lappend candidates $candidate
    set covered {}
    dict for {y members} $lines {
      set left [expr {$reach - abs($y - $cy)}]
      if {$left < 0} continue
      foreach {index x} $members {
        if {abs($x - $cx) <= $left} {
          lappend covered $index
          dict lappend reached_by $index $candidate
        }
      }
    }
    dict set reaches $candidate $covered
  }

  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_high [tcl::mathfunc::max {*}$ys]
  set greedy [spare_cover_complete {} $candidates $reaches $reached_by $count 0]
  set pivoted [spare_cover_complete {} $candidates $reaches $reached_by $count 1]
  set lattice {}
  for {set phase_y 0} {$phase_y < $reach} {incr phase_y $phase_step} {
    for {set phase_x 0} {$phase_x < 2 * $reach} {incr phase_x $phase_step} {
      set chosen {}
      set row 0
      for {set y [expr {$y_low - $reach + $phase_y}]} {$y <= $y_high + $reach} {incr y $reach} {
        for {set x [expr {$x_low - 2 * $reach + $phase_x + ($row % 2) * $reach}]} {$x <= $x_high + $reach} {incr x [expr {2 * $reach}]} {
          set nearest -1
          set nearest_distance $reach
          foreach candidate $candidates {
            lassign [lindex $points $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance <= $nearest_distance} {
              if {$distance < $nearest_distance || $nearest < 0} { set nearest $candidate }
              set nearest_distance $distance
            }
          }
          if {$nearest >= 0 && $nearest ni $chosen} { lappend chosen $nearest }
        }
        incr row
      }
      set chosen [spare_cover_complete $chosen $candidates $reaches $reached_by $count 0]
      if {![llength $lattice] || [llength $chosen] < [llength $lattice]} { set lattice $chosen }
    }
  }
  set best {}
  foreach cover [list $lattice $greedy $pivoted] {
    set cover [spare_cover_merge $cover $points $reach $reaches $reached_by]
    if {![llength $best] || [llength $cover] < [llength $best]} { set best $cover }
  }
  puts "spare cover: [llength $lattice] lattice, [llength $greedy] greedy and [llength $pivoted] pivoted centres, [llength $best] kept"
  lmap candidate $best {lindex $points $candidate}
}

# Greedy completion of a set of centres, then the pruning of centres that others make redundant. With
# pivot, each step first takes the uncovered point that the fewest candidates reach (a corner or the end
# of a channel), and then the candidate among those that reaches most uncovered points.
proc spare_cover_complete {chosen candidates reaches reached_by count pivot} {
  set done [dict create]
  foreach candidate $chosen {
    foreach index [dict get $reaches $candidate] { dict set done $index 1 }
  }
  set gain [dict create]
  foreach candidate $candidates { dict set gain $candidate 0 }
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $done $index]} continue
    foreach candidate [dict get $reached_by $index] { dict incr gain $candidate }
  }
  set left [expr {$count - [dict size $done]}]
  while {$left > 0} {
    set pool $candidates
    if {$pivot} {
      set hardest -1
      for {set index 0} {$index < $count} {incr index} {
        if {[dict exists $done $index]} continue
        set reachable [expr {[dict exists $reached_by $index] ? [llength [dict get $reached_by $index]] : 0}]
        if {$hardest < 0 || $reachable < $fewest} {
          set hardest $index
          set fewest $reachable
        }
      }
      set pool [expr {$fewest ? [dict get $reached_by $hardest] : {}}]
    }
    set best -1
    set best_gain 0
    foreach candidate $pool {
      if {[dict get $gain $candidate] > $best_gain} {
        set best $candidate
        set best_gain [dict get $gain $candidate]
      }
    }
    if {$best < 0} { error "spare cover: $left sample points lie out of every candidate's reach" }
    lappend chosen $best
    foreach index [dict get $reaches $best] {
      if {[dict exists $done $index]} continue
      dict set done $index 1
      incr left -1
      foreach other [dict get $reached_by $index] { dict incr gain $other -1 }
    }
  }

  set reached_times [dict create]
  foreach candidate $chosen {
    foreach index [dict get $reaches $candidate] { dict incr reached_times $index }
  }
  set kept {}
  foreach candidate [lreverse $chosen] {
    set needed 0
    foreach index [dict get $reaches $candidate] {
      if {[dict get $reached_times $index] < 2} { set needed 1; break }
    }
    if {$needed} {
      lappend kept $candidate
    } else {
      foreach index [dict get $reaches $candidate] { dict incr reached_times $index -1 }
    }
  }
  lreverse $kept
}

# Two centres within two reaches of each other give way to one candidate that reaches every point that
# only they reach, pair by pair in the order of the cover, until no pair can.
proc spare_cover_merge {kept points reach reaches reached_by} {
  set reached_times [dict create]
  foreach candidate $kept {
    foreach index [dict get $reaches $candidate] { dict incr reached_times $index }
  }
  set merged 1
  while {$merged} {
    set merged 0
    foreach first $kept {
      lassign [lindex $points $first] x0 y0
      foreach second $kept {
        if {$second <= $first} continue
        lassign [lindex $points $second] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > 2 * $reach} continue
        set pair [dict create]
        foreach candidate [list $first $second] {
          foreach index [dict get $reaches $candidate] { dict incr pair $index }
        }
        set alone {}
        dict for {index times} $pair {
          if {[dict get $reached_times $index] == $times} { lappend alone $index }
        }
        set common [dict create]
        foreach candidate [dict get $reached_by [lindex $alone 0]] { dict set common $candidate 1 }
        foreach index [lrange $alone 1 end] {
          set reaching [dict create]
          foreach candidate [dict get $reached_by $index] {
            if {[dict exists $common $candidate]} { dict set reaching $candidate 1 }
          }
          set common $reaching
          if {![dict size $common]} break
        }
        if {![dict size $common]} continue
        set replacement [lindex [dict keys $common] 0]
        dict for {index times} $pair { dict incr reached_times $index [expr {-$times}] }
        foreach index [dict get $reaches $replacement] { dict incr reached_times $index }
        set kept [lmap candidate $kept {expr {$candidate == $first || $candidate == $second ? [continue] : $candidate}}]
        lappend kept $replacement
        set merged 1
        break
      }
      if {$merged} break
    }
  }
  return $kept
}

# Occupied spans of each row, in DBU, from the cells placed so far
proc spare_occupancy {block} {
  set rows {}
  set at_height [dict create]
  set index 0
  foreach row [$block getRows] {
    lappend rows [list $row {}]
    dict lappend at_height [[$row getBBox] yMin] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach height [dict keys $at_height] {
      if {$height < [$cell yMin] - 1 || $height >= [$cell yMax]} continue
      foreach index [dict get $at_height $height] {
        lassign [lindex $rows $index] row spans
        set box [$row getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
          lappend spans [list [$cell xMin] [$cell xMax]]
          lset rows $index [list $row $spans]
        }
      }
    }
  }
  lmap entry $rows {list [lindex $entry 0] [lsort -integer -index 0 [lindex $entry 1]]}
}

# Nearest legal place to a point for a cell of the given width, with a free site on its east side, in
# the rows whose middle lies within row_reach of it: {row index, x} or {}.
proc spare_slot {rows width cx cy row_reach} {
  set best {}
  set best_cost 0
  set index 0
  foreach entry $rows {
    lassign $entry row spans
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $cy) > $row_reach} { incr index; continue }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set need [expr {$width + $site}]
    set start $origin
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_min span_max
      set last [expr {$span_min - $need}]
      if {$last >= $start} {
        set want [expr {$cx - $width / 2}]
        set x [expr {min(max($want, $start), $last)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $start} { incr x $site }
        if {$x <= $last} {
          set cost [expr {abs($x + $width / 2 - $cx) + abs($row_y - $cy)}]
          if {![llength $best] || $cost < $best_cost} {
            set best [list $index $x]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $span_max)}]
    }
    incr index
  }
  return $best
}

# One cluster around a centre: its cells, widest first, each tie cell ahead of the cells whose inputs it
# takes, at most tie_inputs inputs a tie. Every cell is FIXED and dont_touch, and so is every tie net.
proc spare_cluster {block rows number centre content masters tie_master tie_inputs row_reach} {
  set db [ord::get_db]
  set cells {}
  foreach {type count} $content {
    set master [$db findMaster [dict get $masters $type]]
    if {$master eq "NULL"} { error "spare type $type: no cell [dict get $masters $type]" }
    for {set index 0} {$index < $count} {incr index} { lappend cells [list $type $index $master] }
  }
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells]

  # Groups of cells that share a tie
  set groups {}
  set group {}
  set inputs 0
  foreach cell $cells {
    set pins 0
    foreach mterm [[lindex $cell 2] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    if {$inputs + $pins > $tie_inputs && [llength $group]} {
      lappend groups $group
      set group {}
      set inputs 0
    }
    lappend group $cell
    incr inputs $pins
  }
  if {[llength $group]} { lappend groups $group }

  set tie [$db findMaster $tie_master]
  lassign $centre cx cy
  set tie_index 0
  set placed {}
  foreach group $groups {
    set name [format "spare_%02d_tie_%d" $number $tie_index]
    incr tie_index
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    foreach cell [concat [list [list tie 0 $tie]] $group] {
      lassign $cell type index master
      if {$type eq "tie"} {
        set inst [odb::dbInst_create $block $master $name]
        [$inst findITerm [spare_output $master]] connect $net
      } else {
        set inst [odb::dbInst_create $block $master [format "spare_%02d_%s_%d" $number $type $index]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $net }
        }
      }
      set slot [spare_slot $rows [$master getWidth] $cx $cy $row_reach]
      if {![llength $slot]} { error "[$inst getName]: no free site within reach of the cluster's centre" }
      lassign $slot row_index x
      lassign [lindex $rows $row_index] row spans
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set site [[$row getSite] getWidth]
      lappend spans [list $x [expr {$x + [$master getWidth] + $site}]]
      lset rows $row_index [list $row [lsort -integer -index 0 $spans]]
      lappend placed $inst
    }
    $net setDoNotTouch 1
  }
  return [list $rows $placed]
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "[$master getName] has no output"
}

# Spare clusters of a level: the cover of its rows, a cluster at each centre, supplies connected
proc place_spare_clusters {blocked} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "[$inst getName] is there before the spare cells" }
  }
  set step [spare_dbu $::spare_sample_step]
  set points [spare_sample_points $block $step $::spare_sample_rows $blocked]
  set die [$block getDieArea]
  set centres [spare_cover $points [spare_dbu $::spare_cover_reach] $::spare_candidate_every \
    [spare_dbu $::spare_phase_step] [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [spare_dbu $::spare_edge_keepout]]
  set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
  puts "spare cover: [llength $points] sample points, [llength $centres] clusters at a reach of $::spare_cover_reach um"

  set rows [spare_occupancy $block]
  set number 0
  set cells 0
  foreach centre $centres {
    lassign [spare_cluster $block $rows $number $centre $::spare_cluster $::spare_masters $::spare_tie \
      $::spare_tie_inputs [spare_dbu $::spare_row_reach]] rows placed
    set x0 [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] yMax}]]
    puts [format "spare_%02d at (%.2f, %.2f): %d cells in (%.2f, %.2f) to (%.2f, %.2f)" $number \
      [spare_microns [lindex $centre 0]] [spare_microns [lindex $centre 1]] [llength $placed] \
      [spare_microns $x0] [spare_microns $y0] [spare_microns $x1] [spare_microns $y1]]
    incr cells [llength $placed]
    incr number
  }
  global_connect
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  puts "spare cells: $number clusters, $cells cells with their ties"
}
