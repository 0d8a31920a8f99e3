source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir spare_grid.tcl]

load_stage 3_3_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard-cell area before the spares
set used [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set used [$master getName] 1
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# A master on the dont_use list serves only where the design already uses it, as the scan flops after the swap.
set members {}
dict for {level name} $spare_tie_cells {
  lappend members [list tie_$level $name 1 {}]
}
foreach entry $spare_cells {
  lassign $entry kind name count level
  if {![dict exists $spare_tie_cells $level]} {
    fail "spare $kind is tied to $level, which no tie cell gives"
  }
  lappend members $entry
}
foreach entry $members {
  lassign $entry kind name
  if {[$db findMaster $name] eq "NULL"} {
    fail "no master $name for spare $kind"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && ![dict exists $used $name]} {
      fail "spare $kind: $name is on the dont_use list and the design does not use it"
    }
  }
}

# rows by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_at {x y} {
  if {![dict exists $::rows $y]} {
    fail "no row at y [um [expr {double($y) / $::dbu}]]"
  }
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  fail "no row at ([um [expr {double($x) / $::dbu}]], [um [expr {double($y) / $::dbu}]])"
}

# groups; the cells of a group fill its rows left to right, and every input goes to its group's tie cell
set anchors [spare_anchors $block]
set group_width [expr {round($spare_group_width * $dbu)}]
set gates {}
set flops {}
set spare_area 0.0
set group 0
foreach anchor $anchors {
  lassign $anchor x y
  set left [expr {round(($x - $spare_group_width / 2.0) * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  set row_index 0
  set cursor $left
  set ties [dict create]
  foreach entry $members {
    lassign $entry kind name count level
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      if {$cursor + [$master getWidth] > $left + $group_width} {
        incr row_index
        set cursor $left
      }
      if {$row_index >= $spare_group_rows} {
        fail "a group does not fit in $spare_group_rows rows of $spare_group_width um"
      }
      set row_y [expr {$bottom + $row_index * $row_height}]
      set row [row_at $cursor $row_y]
      set origin [[$row getBBox] xMin]
      set cell_x [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cell_x + [$master getWidth]}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

      if {[string match tie_* $kind]} {
        set net [odb::dbNet_create $block ${spare_prefix}${group}_$kind]
        [$inst getFirstOutput] connect $net
        dict set ties [string range $kind 4 end] $net
        lappend gates [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $level]
        }
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops [$inst getName]
      } else {
        lappend gates [$inst getName]
      }
    }
  }
  incr group
}
global_connect
check_supply_pins

# Repair and resizing leave the gates, buffers and tie cells alone. The flops stay free until the tree is built,
# because the tree builder stops on a flop under dont_touch, and the tree repair stage holds them from then on.
set_dont_touch [get_cells $gates]
foreach name $gates {
  if {![[$block findInst $name] isDoNotTouch]} {
    fail "$name is not held by set_dont_touch"
  }
}

puts [format "spare cells: %d groups at a pitch of %s um, %d gates and tie cells, %d flops, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $group $spare_pitch [llength $gates] [llength $flops] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

save_stage 3_3_spare_cells
