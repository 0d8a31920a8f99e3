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

# the notch's edge is no edge of the bounding box, so its pins are put on track and against the edge by hand,
# at the size the tool gave the left edge's pins
proc spread_notch_pins {ports notch_x from to layer_name size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count track_step
  lassign $size length
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    set track [expr {round(($position * $dbu - $origin) / $track_step) * $track_step + $origin}]
    set location [list [expr {$notch_x - $length / 2.0}] [expr {double($track) / $dbu}]]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set lowest_arm_macro $height
set first_body_bank $width
foreach slot [dict get $plan slots] {
  lassign $slot inst x y orient w h region
  if {$region eq "upper_arm"} {
    set lowest_arm_macro [expr {min($lowest_arm_macro, $y)}]
  }
  if {$region eq "body"} {
    set first_body_bank [expr {min($first_body_bank, $x)}]
  }
}

spread_pins [ports_in_order $ch_pins] x 0 $pin_edge_margin [expr {$lowest_arm_macro - $pin_edge_margin}] $pin_hor_layer
spread_pins [ports_in_order $bottom_pins] y 0 $pin_edge_margin [expr {$first_body_bank - $pin_edge_margin}] $pin_ver_layer
set sample [[lindex [[[ord::get_db_block] findBTerm [lindex [ports_in_order $ch_pins] 0]] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set size [list [expr {double([$sample getDX]) / $dbu}] [expr {double([$sample getDY]) / $dbu}]]
spread_notch_pins [ports_in_order $rx_pins] $notch_x [expr {$notch_y + $pin_edge_margin}] [expr {$height - $pin_edge_margin}] $pin_hor_layer $size
set clock_x [dict get $plan clock_x]
place_pin -pin_name $middle_pin -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
puts [format "%s at x = %.1f um, %.1f um from the bottom edge's middle" $middle_pin $clock_x [expr {abs($clock_x - $width / 2.0)}]]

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
