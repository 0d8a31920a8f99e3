source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set outline [l_outline]
dict with outline {}

# constraints
write_sdc -no_timestamp $pnr_dir/$top.sdc

# abstract
# The writer closes the notch like the rest of the bounding box. Every obstruction is cut back to the L, so that
# the notch stays free for the block that sits in it.
proc cut_to_l {rect} {
  lassign $rect x1 y1 x2 y2
  set parts {}
  if {$x1 < $::notch_x} {
    lappend parts [list $x1 $y1 [expr {min($x2, $::notch_x)}] $y2]
  }
  if {$x2 > $::notch_x && $y1 < $::notch_y} {
    lappend parts [list [expr {max($x1, $::notch_x)}] $y1 $x2 [expr {min($y2, $::notch_y)}]]
  }
  set kept {}
  foreach part $parts {
    lassign $part x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      lappend kept [format "     RECT  %s %s %s %s ;" [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
  return $kept
}

set raw_abstract $pnr_dir/$top.full_box.lef
write_abstract_lef {*}$abstract_options $raw_abstract
set in [open $raw_abstract]
set out [open $pnr_dir/$top.lef w]
set in_obstructions 0
set layer_lines {}
set cut_count 0
while {[gets $in line] >= 0} {
  if {!$in_obstructions} {
    puts $out $line
    set in_obstructions [regexp {^\s*OBS\s*$} $line]
    continue
  }
  if {[regexp {^\s*LAYER\s+\S+\s*;\s*$} $line] || [regexp {^\s*END\s*$} $line]} {
    if {[llength $layer_lines] > 1} {
      puts $out [join $layer_lines \n]
    }
    set layer_lines [list $line]
    if {[regexp {^\s*END\s*$} $line]} {
      puts $out $line
      set layer_lines {}
      set in_obstructions 0
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
    if {$x2 > $notch_x && $y2 > $notch_y} {
      lappend layer_lines {*}[cut_to_l [list $x1 $y1 $x2 $y2]]
      incr cut_count
    } else {
      lappend layer_lines $line
    }
  } else {
    fail "unread line in the obstructions of $raw_abstract: $line"
  }
}
close $in
close $out
file delete $raw_abstract
puts "abstract: $cut_count obstructions cut back to the L"

# pin order
# edges of the L counter-clockwise from the origin, as name, the coordinate held on it, its value and its span
set edges [list \
  [list bottom y 0.0 0.0 $width] \
  [list right x $width 0.0 $notch_y] \
  [list notch_horizontal y $notch_y $notch_x $width] \
  [list notch_vertical x $notch_x $notch_y $height] \
  [list top y $height 0.0 $notch_x] \
  [list left x 0.0 0.0 $height]]

set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x_low [expr {double([$box xMin]) / $dbu}]
      set x_high [expr {double([$box xMax]) / $dbu}]
      set y_low [expr {double([$box yMin]) / $dbu}]
      set y_high [expr {double([$box yMax]) / $dbu}]
      set x [expr {($x_low + $x_high) / 2.0}]
      set y [expr {($y_low + $y_high) / 2.0}]
      set found {}
      foreach edge $edges {
        lassign $edge edge_name axis value from to
        if {$axis eq "x"} {
          set gap [expr {max($x_low - $value, $value - $x_high, 0.0)}]
          set along $y
        } else {
          set gap [expr {max($y_low - $value, $value - $y_high, 0.0)}]
          set along $x
        }
        if {$gap <= $pin_edge_tolerance && $along >= $from && $along <= $to} {
          set found $edge_name
          break
        }
      }
      if {$found eq {}} {
        fail "port $name at ([um $x], [um $y]) lies on no edge of the L"
      }
      lappend rows [list [lsearch -index 0 $edges $found] $along $found $name [[$box getTechLayer] getName] $x $y]
    }
  }
}
set out [open $pnr_dir/$top.pins w]
puts $out [format "%-17s %-14s %-6s %10s %10s" edge port layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row order along edge_name name layer x y
  puts $out [format "%-17s %-14s %-6s %10s %10s" $edge_name $name $layer [um $x] [um $y]]
}
close $out
puts "pin order: [llength $rows] pins on [llength $edges] edges"

record_runtime 8_views
