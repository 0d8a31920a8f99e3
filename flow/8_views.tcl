source [file join [file dirname [info script]] common.tcl]

read_db $pnr_dir/final.odb
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [l_outline]
dict with outline {}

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

# The writer gives the supply pins every shape of the grid at the edge, down to rail ends on M1. The top feeds the
# block from its bumps alone, so the supply pins are the M7 straps under the bumps and nothing else.
set strap_pin_layer M7
proc supply_pin {net_name use} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $::strap_pin_layer ;"]
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $::strap_pin_layer} {
        continue
      }
      lappend lines [format "        RECT  %s %s %s %s ;" [um [expr {double([$sbox xMin]) / $::dbu}]] \
        [um [expr {double([$sbox yMin]) / $::dbu}]] [um [expr {double([$sbox xMax]) / $::dbu}]] \
        [um [expr {double([$sbox yMax]) / $::dbu}]]]
      incr count
    }
  }
  if {$count == 0} {
    fail "supply net $net_name has no strap on $::strap_pin_layer"
  }
  lappend lines "    END" "  END $net_name"
  puts "abstract: $net_name has $count straps on $::strap_pin_layer"
  return [join $lines \n]
}

lassign $supply_nets power ground
set supply_pins [list [supply_pin $power POWER] [supply_pin $ground GROUND]]

# The outline is the union of the OVERLAP layer's rectangles, and SIZE stays the bounding box.
set overlap_lines [list "    LAYER OVERLAP ;" \
  [format "     RECT  %s %s %s %s ;" [um 0] [um 0] [um $notch_x] [um $height]] \
  [format "     RECT  %s %s %s %s ;" [um $notch_x] [um 0] [um $width] [um $notch_y]]]

set raw_abstract $pnr_dir/$top.full_box.lef
write_abstract_lef {*}$abstract_options $raw_abstract
set in [open $raw_abstract]
set out [open $pnr_dir/$top.lef w]
set in_obstructions 0
set skipped_pin {}
set layer_lines {}
set cut_count 0
while {[gets $in line] >= 0} {
  if {$skipped_pin ne {}} {
    if {[regexp "^\\s*END\\s+$skipped_pin\\s*\$" $line]} {
      set skipped_pin {}
    }
    continue
  }
  if {!$in_obstructions} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name] && $pin_name in $supply_nets} {
      set skipped_pin $pin_name
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      puts $out [join $supply_pins \n]
      puts $out $line
      puts $out [join $overlap_lines \n]
      set in_obstructions 1
      continue
    }
    puts $out $line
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
if {!$in_obstructions && $layer_lines eq {} && $cut_count == 0} {
  fail "$raw_abstract has no obstructions to cut back"
}
file delete $raw_abstract
puts "abstract: $cut_count obstructions cut back to the L"

# pin order
# edges of the L counter-clockwise from the origin, as name, the coordinate held on it, its value, its span and the
# sense in which the walk runs along it
set edges [list \
  [list bottom y 0.0 0.0 $width 1] \
  [list right x $width 0.0 $notch_y 1] \
  [list notch_horizontal y $notch_y $notch_x $width -1] \
  [list notch_vertical x $notch_x $notch_y $height 1] \
  [list top y $height 0.0 $notch_x -1] \
  [list left x 0.0 0.0 $height -1]]

# interface and clock of each port, first match wins
set port_interfaces {
  {dsp_clk   clock   -}
  {hclk      clock   -}
  {dsp_rst_n reset   async}
  {hresetn   reset   hclk}
  {rx_*      receive dsp_clk}
  {ch_*      channel dsp_clk}
  {h*        host    hclk}
  {irq       host    hclk}
  {scan_*    scan    dsp_clk}
  {test_mode test    dsp_clk}
}
proc port_interface {name} {
  foreach entry $::port_interfaces {
    lassign $entry pattern interface clock
    if {[string match $pattern $name]} {
      return [list $interface $clock]
    }
  }
  fail "port $name matches no entry of port_interfaces"
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
  }
  lassign [port_interface $name] interface clock
  set direction [string tolower [$bterm getIoType]]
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
        lassign $edge edge_name axis value from to sense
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
      lappend rows [list [lsearch -index 0 $edges $found] [expr {$sense * $along}] $found $name $direction \
        [[$box getTechLayer] getName] $x $y $clock $interface]
    }
  }
}

set out [open $pnr_dir/$top.pins w]
puts $out "# pins of $top in the order met walking the L's edges counter-clockwise from the origin, in um"
puts $out [format "%-17s %5s %-14s %-6s %-6s %10s %10s %-8s %s" \
  edge order port dir layer x_um y_um clock interface]
set edge_counts {}
set previous {}
set order 0
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row edge_index along edge_name name direction layer x y clock interface
  if {$edge_name ne $previous} {
    set order 0
    set previous $edge_name
  }
  incr order
  dict incr edge_counts $edge_name
  puts $out [format "%-17s %5d %-14s %-6s %-6s %10s %10s %-8s %s" \
    $edge_name $order $name [string range $direction 0 2] $layer [um $x] [um $y] $clock $interface]
}
close $out
puts "pin order: [llength $rows] pins on [dict size $edge_counts] edges: $edge_counts"

record_runtime 8_views
