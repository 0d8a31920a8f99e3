# Each square of spare_pitch, centred on the die, holds one group at its centre, or else at the nearest point whose
# rows are free of macros, their halos and the notch. A group's anchor is its middle and the bottom of its first row.
proc spare_anchors {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]

  # row segments by their bottom edge
  set segments [dict create]
  set row_height 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [format %.3f [expr {double([$box yMin]) / $dbu}]]
    dict lappend segments $y [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set row_height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  }
  set row_bottoms [lsort -real [dict keys $segments]]

  set half [expr {$::spare_group_width / 2.0 + $::spare_edge_clearance}]
  set columns [expr {int(ceil($width / $::spare_pitch))}]
  set lines [expr {int(ceil($height / $::spare_pitch))}]
  set x_start [expr {($width - ($columns - 1) * $::spare_pitch) / 2.0}]
  set y_start [expr {($height - ($lines - 1) * $::spare_pitch) / 2.0}]
  set anchors {}
  for {set line 0} {$line < $lines} {incr line} {
    set centre_y [expr {$y_start + $line * $::spare_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x_start + $column * $::spare_pitch}]
      set best {}
      set best_distance 0.0
      for {set index 0} {$index < [llength $row_bottoms]} {incr index} {
        set y [lindex $row_bottoms $index]
        if {abs($y + $::spare_group_rows * $row_height / 2.0 - $centre_y) > $::spare_pitch / 2.0} {
          continue
        }
        # the spans that every row of the group offers
        set spans {{-1e9 1e9}}
        for {set row 0} {$row < $::spare_group_rows} {incr row} {
          set bottom [lindex $row_bottoms [expr {$index + $row}]]
          if {$bottom eq {} || abs($bottom - $y - $row * $row_height) > 0.001} {
            set spans {}
            break
          }
          set narrowed {}
          foreach span $spans {
            foreach segment [dict get $segments $bottom] {
              set low [expr {max([lindex $span 0], [lindex $segment 0])}]
              set high [expr {min([lindex $span 1], [lindex $segment 1])}]
              if {$high > $low} {
                lappend narrowed [list $low $high]
              }
            }
          }
          set spans $narrowed
        }
        foreach span $spans {
          lassign $span low high
          if {$high - $low < 2 * $half} {
            continue
          }
          set x [expr {min(max($centre_x, $low + $half), $high - $half)}]
          if {abs($x - $centre_x) > $::spare_pitch / 2.0} {
            continue
          }
          set distance [expr {abs($x - $centre_x) + abs($y + $::spare_group_rows * $row_height / 2.0 - $centre_y)}]
          if {$best eq {} || $distance < $best_distance - 1e-6} {
            set best [list [format %.3f $x] $y]
            set best_distance $distance
          }
        }
      }
      if {$best ne {}} {
        lappend anchors $best
      }
    }
  }
  return $anchors
}
