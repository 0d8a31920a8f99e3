source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set outline [l_outline]
dict with outline {}
set plan [macro_plan]

# ports spread evenly along one edge, at a fixed x (vertical edge) or y (horizontal edge)
proc spread_pins {ports axis fixed from to layer} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    if {$axis eq "x"} {
      set location [list $fixed $position]
    } else {
      set location [list $position $fixed]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# the notch's edge is no edge of the bounding box, so its pins are put on track by hand, at the size the tool gave
# the left edge's pins
proc spread_notch_pins {ports edge_x from to layer_name size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count track_step
  lassign $size length
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    set track [expr {round(($position * $dbu - $origin) / $track_step) * $track_step + $origin}]
    set location [list [expr {$edge_x - $length / 2.0}] [expr {double($track) / $dbu}]]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set lowest_arm_macro $height
set first_bottom_macro $width
foreach slot [dict get $plan slots] {
  lassign $slot inst x y orient w h region
  if {$region eq "upper_arm"} {
    set lowest_arm_macro [expr {min($lowest_arm_macro, $y)}]
  }
  if {$y == 0} {
    set first_bottom_macro [expr {min($first_bottom_macro, $x)}]
  }
}

spread_pins [ports_in_order $ch_pins] x 0 $pin_edge_margin [expr {$lowest_arm_macro - $pin_edge_margin}] $pin_hor_layer

# bottom pins left of the macros, split around a gap for the clock at the edge's middle
set bottom_ports [ports_in_order $bottom_pins]
set clock_x [expr {$width / 2.0}]
set gap_left [expr {$clock_x - $clock_gap_width / 2.0}]
set gap_right [expr {$clock_x + $clock_gap_width / 2.0}]
set bottom_right [expr {$first_bottom_macro - $pin_edge_margin}]
set left_length [expr {$gap_left - $pin_edge_margin}]
set left_count [expr {round([llength $bottom_ports] * $left_length / ($left_length + $bottom_right - $gap_right))}]
spread_pins [lrange $bottom_ports 0 $left_count-1] y 0 $pin_edge_margin $gap_left $pin_ver_layer
spread_pins [lrange $bottom_ports $left_count end] y 0 $gap_right $bottom_right $pin_ver_layer
place_pin -pin_name $middle_pin -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
puts [format "%s at x = %.1f um, the bottom edge's middle" $middle_pin $clock_x]

set sample [[lindex [[[ord::get_db_block] findBTerm [lindex [ports_in_order $ch_pins] 0]] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set size [list [expr {double([$sample getDX]) / $dbu}] [expr {double([$sample getDY]) / $dbu}]]
spread_notch_pins [ports_in_order $rx_pins] [expr {$notch_x - $notch_pin_recess}] [expr {$notch_y + $pin_edge_margin}] \
  [expr {$height - $pin_edge_margin}] $pin_hor_layer $size

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "ports without a pin: $unplaced"
}

save_stage 2_2_pins
