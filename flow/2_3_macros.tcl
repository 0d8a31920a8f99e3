source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_pins
set outline [l_outline]
dict with outline {}
set plan [macro_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach slot [dict get $plan slots] {
  lassign $slot inst x y orient
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient -exact
  [$block findInst $inst] setPlacementStatus LOCKED
}

# pin edge of a placed macro: side and the midpoint of its pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set sides [list left [expr {abs($x - [$box xMin])}] right [expr {abs($x - [$box xMax])}] \
    bottom [expr {abs($y - [$box yMin])}] top [expr {abs($y - [$box yMax])}]]
  set side [lindex [lsort -stride 2 -index 1 -real $sides] 0]
  return [list $side $x $y]
}

# a macro pin is reached along a track of its layer, so its centre must lie on one
proc on_track {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set pin [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set position [$pin yCenter]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set position [$pin xCenter]
  }
  return [expr {($position - $origin) % $step == 0}]
}

# legality
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > round($width * $dbu) || [$box yMax] > round($height * $dbu)
      || ([$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu))} {
    fail "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# FFT banks against the short leg's centre, along x plus y from the middle of the pin edge and from the farthest pin
set centre_x [expr {($notch_x + $width) / 2.0 * $dbu}]
set centre_y [expr {$notch_y / 2.0 * $dbu}]
puts [format "short leg centre at (%.1f, %.1f) um" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
foreach slot [dict get $plan slots] {
  lassign $slot name x y orient w h region
  set inst [$block findInst $name]
  lassign [pin_edge $inst] side px py
  if {[[$inst getMaster] getName] ne $fft_bank_master} {
    puts [format "%-28s %-9s %-4s pins %-6s" $name $region $orient $side]
    continue
  }
  set toward [dict get {left {-1 0} right {1 0} bottom {0 -1} top {0 1}} $side]
  if {[lindex $toward 0] * ($centre_x - $px) + [lindex $toward 1] * ($centre_y - $py) <= 0} {
    fail "the pins of $name face away from the short leg's centre"
  }
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {![on_track $iterm]} {
      fail "$name/[[$iterm getMTerm] getName] lies off the tracks of its layer"
    }
    set farthest [expr {max($farthest, abs([$pin xCenter] - $centre_x) + abs([$pin yCenter] - $centre_y))}]
  }
  set distance [expr {(abs($px - $centre_x) + abs($py - $centre_y)) / $dbu}]
  set farthest [expr {double($farthest) / $dbu}]
  puts [format "%-28s %-9s %-4s pins %-6s %6.1f um from the short leg's centre, farthest pin %6.1f um" \
    $name $region $orient $side $distance $farthest]
  if {$farthest > $fft_pin_reach} {
    fail "$name has a pin [um $farthest] um of wire from the short leg's centre, over $fft_pin_reach um"
  }
}

# channels and rows
foreach channel [dict get $plan channels] {
  lassign $channel left right
  set region [list [um $left] [um [dict get $plan channel_bottom]] [um $right] [um $height]]
  create_blockage -region $region -max_density $channel_max_density
  puts "channel [um $left]..[um $right] um, [um [expr {$right - $left}]] um wide"
}
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width

save_stage 2_3_macros
