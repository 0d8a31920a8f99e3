set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set pnr_dir $::env(PNR_DIR)
set stage_start [clock milliseconds]
file mkdir $pnr_dir/reports
set_thread_count $other_threads

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::pnr_dir/$name.odb
  read_libraries
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  record_runtime $name
}

proc record_runtime {name} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set out [open $::pnr_dir/$name.runtime w]
  puts $out [format "%s %.1f" $name $seconds]
  close $out
  puts [format "stage %s finished in %.1f s" $name $seconds]
}

proc um {value} {
  return [format %.3f $value]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# width, height and the inner corner of the L, in microns
proc l_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set corner {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {$corner eq {}} {
    fail "the die is not an L"
  }
  return [dict create width $width height $height notch_x [lindex $corner 0] notch_y [lindex $corner 1]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc macro_by_pattern {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    fail "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc fft_bank {index} {
  return [macro_by_pattern $::fft_bank_master $::fft_bank_unit*_$index*]
}

# every macro slot as {instance x y orient width height}, in microns, and the channels between them
proc macro_plan {} {
  set outline [l_outline]
  dict with outline {}
  set slots {}
  set channels {}

  # upper arm, left to right, flush with the top edge
  set macros_width 0.0
  set facing 0
  set previous {}
  foreach entry $::upper_arm_macros {
    lassign $entry pattern master orient
    lassign [master_size $master] w h
    set macros_width [expr {$macros_width + $w}]
    if {$previous eq "MY" && $orient eq "R0"} {
      incr facing
    }
    set previous $orient
  }
  if {$facing != [llength $::channel_weights]} {
    fail "the upper arm has $facing channels and [llength $::channel_weights] channel weights"
  }
  set free [expr {$notch_x - $::notch_strip_width - $macros_width}]
  if {$free < 0} {
    fail "the upper arm is [um $notch_x] um wide, [um [expr {-$free}]] um short of its macros"
  }
  set weight_sum [tcl::mathop::+ {*}$::channel_weights]
  set x 0.0
  set previous {}
  set channel 0
  foreach entry $::upper_arm_macros {
    lassign $entry pattern master orient
    lassign [master_size $master] w h
    if {$previous eq "MY" && $orient eq "R0"} {
      set gap [expr {$free * [lindex $::channel_weights $channel] / $weight_sum}]
      set left $x
      set x [snap_down [expr {$x + $gap}] 0.054]
      lappend channels [list $left $x]
      incr channel
    }
    set y [snap_down [expr {$height - $h}] 0.048]
    if {$y < $notch_y} {
      fail "the upper arm is [um [expr {$height - $notch_y}]] um high, under the [um $h] um of its macros"
    }
    lappend slots [list [macro_by_pattern $master $pattern] [um $x] [um $y] $orient [um $w] [um $h] upper_arm]
    set x [expr {$x + $w}]
    set previous $orient
  }
  set channel_bottom [expr {$height - [lindex [master_size [lindex $::upper_arm_macros 0 1]] 1]}]

  # FFT banks in columns of one or two, pins toward the engine's channel at the short leg's centre: the right
  # columns spread to the die's right edge and set the side channel, the left ones mirror them and go on leftwards
  lassign [master_size $::fft_bank_master] bank_w bank_h
  set left {}
  set right {}
  foreach column $::fft_bank_columns {
    if {[llength $column] < 2 || [llength $column] > 3} {
      fail "FFT column $column holds no bank or more than two"
    }
    switch [lindex $column 0] {
      MY {
        if {[llength $right] > 0} {
          fail "FFT column $column stands right of a column that faces left"
        }
        set left [linsert $left 0 $column]
      }
      R0 {
        lappend right $column
      }
      default {
        fail "FFT column $column neither faces right (MY) nor left (R0)"
      }
    }
  }
  set centre_x [expr {($notch_x + $width) / 2.0}]
  set side $::fft_min_side_channel
  if {[llength $right] > 1} {
    set side [snap_down [expr {($width - $centre_x - $::fft_engine_channel / 2.0 - [llength $right] * $bank_w) / ([llength $right] - 1)}] 0.054]
  }
  if {$side < $::fft_min_side_channel} {
    fail "the short leg leaves side channels of [um $side] um between the FFT columns"
  }
  set pitch [expr {$bank_w + $side}]
  set inner_right [expr {$width - [llength $right] * $bank_w - ([llength $right] - 1) * $side}]
  set inner_left [expr {$notch_x + $width - $inner_right - $bank_w}]
  set top_y [snap_down [expr {$notch_y - $::notch_core_gap - $bank_h}] 0.048]
  if {$top_y < $bank_h} {
    fail "the short leg is under two FFT banks high"
  }
  foreach group [list $left $right] start [list $inner_left $inner_right] step [list -$pitch $pitch] {
    set x $start
    foreach column $group {
      set region [expr {$x < $notch_x - 0.0005 ? "body" : "short_leg"}]
      set y 0.0
      foreach bank [lrange $column 1 end] {
        lappend slots [list [fft_bank $bank] [um $x] [um $y] [lindex $column 0] [um $bank_w] [um $bank_h] $region]
        set y $top_y
      }
      set x [expr {$x + $step}]
    }
  }
  return [dict create slots $slots channels $channels channel_bottom $channel_bottom]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "port pattern $pattern matches nothing"
    }
    set matched {}
    foreach port $ports {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# the SDC must name nothing that is missing
proc read_constraints {sdc} {
  tee -variable ::sdc_log [list read_sdc $sdc]
  set missing [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $::sdc_log]
  if {[llength $missing] > 0} {
    fail "constraints that match nothing in $sdc:\n[join $missing \n]"
  }
}

proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    fail "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 9]"
  }
}

# nets from the FFT banks' read data through the bank selection to the first register or macro pin
proc fft_read_nets {} {
  set nets [dict create]
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::fft_bank_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [$load findITerm CLK] ne "NULL" || [[$load getMaster] isBlock]} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
