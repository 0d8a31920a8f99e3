source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow spare_grid.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $name: $message"
    incr ::failures
  } else {
    puts "PASS $name: $message"
  }
}

# port names read from a DEF keep the escapes of their brackets
proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# outline
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
# the open tools hand the die's corners over as a vector of points
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set notch [list $width $height]
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch $corner
  }
}
lassign $notch notch_x notch_y
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]

proc in_notch {x y} {
  return [expr {$x > $::notch_x && $y > $::notch_y}]
}

check "L outline" {
  if {[llength $corners] != 6 || $notch_x == $width} {
    error "the die is not an L"
  }
  set ratio [expr {double($width) / $height}]
  set notch_w [expr {double($width - $notch_x) / $width}]
  set notch_h [expr {double($height - $notch_y) / $height}]
  if {abs($ratio - $aspect_ratio) > 0.01 || abs($notch_w - $notch_width_share) > 0.01 || abs($notch_h - $notch_height_share) > 0.01} {
    error [format "W/H %.3f, notch %.3f W x %.3f H" $ratio $notch_w $notch_h]
  }
  format "%s x %s um, W/H %.3f, notch %.1f%% W x %.1f%% H at the upper right" [um $width] [um $height] $ratio [expr {100 * $notch_w}] [expr {100 * $notch_h}]
}

# classes of instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" && [$master getName] ne $tap_master} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

check "utilization of the L" {
  set utilization [expr {($cell_area + $macro_area) / $l_area}]
  if {$utilization < $target_utilization - 0.02 || $utilization > $target_utilization + 0.04} {
    error [format "%.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
  format "%.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" [expr {100 * $utilization}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]
}

check "notch keep-out" {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      error "row [$row getName] reaches into the notch"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      error "[$inst getName] reaches into the notch"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
          error "pin [$bterm getName] lies in the notch"
        }
      }
    }
  }
  format "no row, cell, macro or pin beyond x %s, y %s um" [um $notch_x] [um $notch_y]
}

check "macro keep-outs" {
  set strip [expr {round($notch_strip_width * $dbu)}]
  set halo [expr {round($macro_row_halo * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] > $notch_y && [$box xMax] > $notch_x - $strip} {
      error "[$macro getName] is within $notch_strip_width um of the notch's edge"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < round($min_row_width * $dbu)} {
      error "row [$row getName] is [um [expr {[$box xMax] - [$box xMin]}]] um long"
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo
          && [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        error "[$inst getName] lies within $macro_row_halo um of [$macro getName]"
      }
    }
  }
  format "%s um strip by the notch free of macros, no row under %.0f um, halos of %.2f um clear" \
    $notch_strip_width $min_row_width $macro_row_halo
}

# pins: which edge each lies on
proc pin_side {name} {
  set bterm [find_port $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "$name has [llength $bpins] pins"
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  set tolerance [expr {round($::pin_edge_tolerance * $::dbu)}]
  if {[$box xMin] <= $tolerance} {
    return [list left [$box yMin] [$layer getName]]
  }
  if {[$box yMin] <= $tolerance} {
    return [list bottom [$box xMin] [$layer getName]]
  }
  if {[$box xMax] <= $::notch_x && [$box xMax] >= $::notch_x - $tolerance && [$box yMin] >= $::notch_y} {
    return [list notch [$box yMin] [$layer getName]]
  }
  return [list other 0 [$layer getName]]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found 0
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        set found 1
      }
    }
    if {!$found} {
      error "no port matches $pattern"
    }
  }
  return $names
}

check "pin sides" {
  set expected [dict create]
  foreach {patterns side layer} [list $rx_pins notch $pin_hor_layer $ch_pins left $pin_hor_layer \
      $bottom_pins bottom $pin_ver_layer $middle_pin bottom $pin_ver_layer] {
    foreach name [ports_matching $patterns] {
      dict set expected $name [list $side $layer]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $expected $name]} {
      error "port $name belongs to no pin group"
    }
    lassign [pin_side $name] side position layer
    lassign [dict get $expected $name] want_side want_layer
    if {$side ne $want_side || $layer ne $want_layer} {
      error "$name is on the $side edge in $layer, not on the $want_side edge in $want_layer"
    }
  }
  lassign [pin_side $middle_pin] side position
  if {abs($position - $width / 2.0) > 0.05 * $width} {
    error "$middle_pin is [um [expr {abs($position - $width / 2.0)}]] um from the bottom edge's middle"
  }
  format "%d ports within %.2f um of their edges: rx_ on the notch's, ch_ on the left, host, clocks, resets and scan at the bottom, %s %s um from the middle" \
    [dict size $expected] $pin_edge_tolerance $middle_pin [um [expr {abs($position - $width / 2.0)}]]
}

# macros: pin edge from the signal pins' spread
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
  return [list [lindex [lsort -stride 2 -index 1 -real $sides] 0] $x $y]
}

# a macro pin is reached along a track of its layer
proc on_track {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on [$layer getName]"
  }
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

check "macro placement and orientation" {
  set grid [$tech getManufacturingGrid]
  set arm {}
  set banks {}
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "[$macro getName] is off the manufacturing grid"
    }
    # gates of a FinFET SRAM run in one direction only, so a macro may be mirrored but never turned
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      error "[$macro getName] is turned to [$macro getOrient]"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height
        || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
      error "[$macro getName] lies outside the die"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "[$macro getName] overlaps [$other getName]"
      }
    }
    if {[[$macro getMaster] getName] eq $fft_bank_master} {
      lappend banks $macro
    } else {
      lappend arm $macro
    }
  }

  # upper arm: upright, pins facing another macro's pins across a channel
  foreach macro $arm {
    set box [$macro getBBox]
    lassign [pin_edge $macro] side
    if {[$box yMin] < $notch_y || [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin] || $side ni {left right}} {
      error "[$macro getName] is not upright in the upper arm with its pins to one side"
    }
    set partner {}
    foreach other $arm {
      lassign [pin_edge $other] other_side
      set obox [$other getBBox]
      if {$side eq "right" && $other_side eq "left" && [$obox xMin] > [$box xMax]} {
        if {$partner eq {} || [$obox xMin] < [[$partner getBBox] xMin]} {
          set partner $other
        }
      }
      if {$side eq "left" && $other_side eq "right" && [$obox xMax] < [$box xMin]} {
        if {$partner eq {} || [$obox xMax] > [[$partner getBBox] xMax]} {
          set partner $other
        }
      }
    }
    if {$partner eq {}} {
      error "the pins of [$macro getName] face no channel shared with another macro"
    }
    foreach other $arm {
      set obox [$other getBBox]
      set pbox [$partner getBBox]
      set left [expr {min([$box xMax], [$pbox xMax])}]
      set right [expr {max([$box xMin], [$pbox xMin])}]
      if {$other ne $macro && $other ne $partner && [$obox xMax] > $left && [$obox xMin] < $right} {
        error "[$other getName] stands in the channel of [$macro getName]"
      }
    }
  }

  # FFT banks: upright, pins on their layer's tracks and toward the short leg's centre, every pin within reach of it
  set centre_x [expr {($notch_x + $width) / 2.0}]
  set centre_y [expr {$notch_y / 2.0}]
  set farthest 0
  foreach macro $banks {
    set box [$macro getBBox]
    if {[$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
      error "[$macro getName] is not upright"
    }
    lassign [pin_edge $macro] side x y
    set toward [dict get {left {-1 0} right {1 0} bottom {0 -1} top {0 1}} $side]
    if {[lindex $toward 0] * ($centre_x - $x) + [lindex $toward 1] * ($centre_y - $y) <= 0} {
      error "the pins of [$macro getName] face away from the short leg's centre"
    }
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {![on_track $iterm]} {
        error "[$macro getName]/[[$iterm getMTerm] getName] lies off the tracks of its layer"
      }
      set pin [$iterm getBBox]
      set farthest [expr {max($farthest, abs([$pin xCenter] - $centre_x) + abs([$pin yCenter] - $centre_y))}]
    }
  }
  if {$farthest > $fft_pin_reach * $dbu} {
    error "an FFT bank pin lies [um $farthest] um of wire from the short leg's centre, over $fft_pin_reach um"
  }
  if {[llength $arm] != 6 || [llength $banks] != 8} {
    error "[llength $arm] macros in the upper arm, [llength $banks] FFT banks"
  }
  format "%d macros legal, upper arm in facing pairs, FFT banks upright with pins on track toward the short leg's centre, farthest %s um" \
    [llength $macros] [um $farthest]
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set next {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || $next eq {})} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# the flop or latch data pins that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ($master eq $::lockup_master && $pin eq "D")} {
          lappend found $inst
        } elseif {[string match *BUF* $master] || [string match *INV* $master] || [string match HB* $master]} {
          lappend next_nets [[$inst getFirstOutput] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_ports* [$bterm getName]]} {
          lappend found port:[$bterm getName]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc first_stage {inst} {
  if {[string match $::sync_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[lsearch -exact $::asynchronous_inputs [$bterm getName]] >= 0}]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

check "scan chains" {
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      error "[$inst getName] ($master) is no scan flop"
    }
    if {[string match SDF* $master] && ![string match $spare_prefix* [$inst getName]]} {
      lappend scan_flops $inst
    }
  }
  set seen [dict create]
  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_term [find_port "$scan_in_ports\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      error "$scan_in_ports\[$chain\] drives nothing"
    }
    set net [$in_term getNet]
    set length 0
    set previous {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "chain $chain reaches [llength $loads] scan loads after $length flops: [lmap load $loads {expr {[string match port:* $load] ? $load : [$load getName]}}]"
      }
      set load [lindex $loads 0]
      if {$load eq "port:[[find_port "$scan_out_ports\[$chain\]"] getName]"} {
        break
      }
      if {[string match port:* $load]} {
        error "chain $chain ends on [string range $load 5 end]"
      }
      if {[[$load getMaster] getName] eq $lockup_master} {
        if {$previous eq {}} {
          error "chain $chain starts with a lockup latch"
        }
        incr lockups
        set latch_domain [clock_root [[$load findITerm CLK] getNet]]
        set net [[$load findITerm Q] getNet]
        set loads [scan_loads $net]
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [string match port:* $load]} {
          error "the lockup latch [[lindex $loads 0] getName] of chain $chain feeds no single flop"
        }
        if {[clock_root [[$load findITerm CLK] getNet]] eq $latch_domain || $latch_domain ne [clock_root [[$previous findITerm CLK] getNet]]} {
          error "a lockup latch of chain $chain stands where the clock does not change"
        }
      } elseif {$previous ne {} && [clock_root [[$previous findITerm CLK] getNet]] ne [clock_root [[$load findITerm CLK] getNet]]} {
        error "chain $chain passes from [$previous getName] to [$load getName] across clocks without a lockup latch"
      }
      if {[dict exists $seen $load]} {
        error "[$load getName] stands in two chains or twice in one"
      }
      dict set seen $load $chain
      incr length
      set previous $load
      set net [[$load findITerm QN] getNet]
    }
    if {$previous eq {}} {
      error "chain $chain is empty"
    }
    if {[first_stage $previous]} {
      error "chain $chain ends on the synchronizer first stage [$previous getName]"
    }
    lappend lengths $length
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    error "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    error "chains hold $shortest to $longest flops"
  }
  foreach inst $scan_flops {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [clock_root $enable] ne $scan_enable_port} {
      error "the scan enable of [$inst getName] does not come from $scan_enable_port"
    }
  }
  format "%d chains of %d to %d flops, %d lockup latches, every scan flop on %s" $scan_chain_count $shortest $longest $lockups $scan_enable_port
}

# spare cell groups
check "spare cell groups" {
  set anchors [spare_anchors $block]
  set kinds [dict create]
  foreach entry $spare_cells {
    lassign $entry kind master count level
    dict set kinds $kind [list $master $count $level]
  }
  dict for {level master} $spare_tie_cells {
    dict set kinds tie_$level [list $master 1 {}]
  }
  set per_group 0
  dict for {kind entry} $kinds {
    incr per_group [lindex $entry 1]
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
      continue
    }
    if {![regexp "^${spare_prefix}(\\d+)_(.+)_(\\d+)\$" $name -> group kind index]} {
      error "$name is not named as a spare's group, kind and index"
    }
    dict lappend groups $group [list $inst $kind]
  }
  set missing {}
  for {set group 0} {$group < [llength $anchors]} {incr group} {
    if {![dict exists $groups $group]} {
      lassign [lindex $anchors $group] x y
      lappend missing "group $group at ($x, $y)"
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] of [llength $anchors] groups missing: [join [lrange $missing 0 4] {, }]"
  }
  if {[dict size $groups] != [llength $anchors]} {
    error "[dict size $groups] groups of spares where the grid holds [llength $anchors]"
  }

  set row_height [expr {double([[[lindex [$block getRows] 0] getBBox] yMax] - [[[lindex [$block getRows] 0] getBBox] yMin]) / $dbu}]
  set spread [expr {$spare_spread * $dbu}]
  dict for {group members} $groups {
    lassign [lindex $anchors $group] x y
    set left [expr {($x - $spare_group_width / 2.0) * $dbu - $spread}]
    set right [expr {($x + $spare_group_width / 2.0) * $dbu + $spread}]
    set bottom [expr {$y * $dbu - $spread}]
    set top [expr {($y + $spare_group_rows * $row_height) * $dbu + $spread}]
    set counts [dict create]
    foreach member $members {
      lassign $member inst kind
      if {![dict exists $kinds $kind]} {
        error "[$inst getName] is of no spare kind"
      }
      lassign [dict get $kinds $kind] master count level
      if {[[$inst getMaster] getName] ne $master} {
        error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
      }
      dict incr counts $kind
      set box [$inst getBBox]
      if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
        error "[$inst getName] lies more than $spare_spread um off its group's rows at ($x, $y)"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {[string match tie_* $kind]} {
            continue
          }
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "the output [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
          }
        } elseif {[$iterm isInputSignal]} {
          set tie "${spare_prefix}${group}_tie_${level}_0"
          set driver {}
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
              }
            }
          }
          if {$driver ne $tie} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not tied to $tie"
          }
        }
      }
    }
    dict for {kind entry} $kinds {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found != [lindex $entry 1]} {
        error "group $group holds $found $kind, not [lindex $entry 1]"
      }
    }
  }

  # farthest point of the rows from a group's middle, along the wire
  set centres {}
  foreach anchor $anchors {
    lassign $anchor x y
    lappend centres [list $x [expr {$y + $spare_group_rows * $row_height / 2.0}]]
  }
  set farthest 0.0
  set step [expr {8 * $row_height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {fmod($y / $row_height + 0.01, 8) > 1} {
      continue
    }
    for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= double([$box xMax]) / $dbu} {set x [expr {$x + $step}]} {
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  # an ECO wire's reach in the floorplan's derivation
  set reach 29.0
  if {$farthest > $reach} {
    error [format "a row point lies %.1f um of wire from the nearest group, over %.1f um" $farthest $reach]
  }
  format "%d groups of %d cells at a pitch of %s um, complete, tied and within %s um of their rows, every row point within %.1f um of wire of one (limit %.1f)" \
    [llength $anchors] $per_group $spare_pitch $spare_spread $farthest $reach
}

check "routing layers" {
  if {$signal_layers ne "M2-M7"} {
    error "the flow routes signals on $signal_layers"
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
      error "the stack holds [$layer getName] above M7"
    }
  }
  foreach name $supply_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getRoutingLevel] > 7} {
          error "[$net getName] has a shape on [$layer getName]"
        }
      }
    }
  }
  format "signals on %s, no layer above M7 in the stack or the grid" $signal_layers
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
