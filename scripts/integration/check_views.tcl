source [file join [file dirname [file normalize [info script]]] .. .. flow port_timing.tcl]

set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set work $::env(CHECK_WORK_DIR)
set corners $::env(CHECK_CORNERS)
# a model may read a port path better than the block by the first, and worse by the second
lassign $::env(CHECK_TOLERANCE_PS) optimism pessimism
lassign $::env(CHECK_BOX_UM) box_width box_height
lassign $::env(CHECK_NOTCH_UM) notch_width notch_height
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer M7
set edge_tolerance 0.2
set top_margin 10.0
file mkdir $work

set findings {}
proc miss {text} {
  lappend ::findings $text
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {min($ax2, $bx2) - max($ax1, $bx1) > 1e-6 && min($ay2, $by2) - max($ay1, $by1) > 1e-6}
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay2 <= $by2 + 1e-6}
}

proc microns {box} {
  set dbu $::dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc shifted {rect dx dy} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
}

proc rect_text {rect} {
  return "([join [lmap value $rect {format %.3f $value}] {, }])"
}

# the constraints as written, recorded command by command in an interpreter of their own
proc read_sdc_commands {path} {
  set reader [interp create -safe]
  foreach kind {ports clocks pins lib_cells cells nets} {
    $reader eval [list proc get_$kind {args} "return \[lmap name \[lindex \$args end\] {list $kind \$name}\]"]
  }
  $reader eval {
    set recorded {}
    proc unknown {args} {
      lappend ::recorded $args
      return {}
    }
  }
  set in [open $path]
  set text [read $in]
  close $in
  $reader eval $text
  set commands [$reader eval {set recorded}]
  interp delete $reader
  return $commands
}

# options of a recorded command: flags, options with a value, and the objects last
proc command_options {command} {
  set options {}
  set values {}
  set words [lrange $command 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin -name -period -setup -hold -from -to -lib_cell -pin -pin_load -waveform}} {
      incr i
      dict set options $word [lindex $words $i]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word 1
    } else {
      lappend values $word
    }
  }
  return [list $options $values]
}

# names of one kind among objects, which [list] may have nested
proc object_names {objects kind} {
  set names {}
  foreach object $objects {
    if {[llength $object] == 2 && [lindex $object 0] eq $kind} {
      lappend names [lindex $object 1]
    } elseif {[llength $object] > 1 || [lindex $object 0] ne $object} {
      lappend names {*}[object_names $object $kind]
    }
  }
  return $names
}

if {[catch {
  # views only
  read_lef $views/kit/asap7_tech_m7.lef
  read_lef $views/$top.lef
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/${top}_$corner.lib
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # the reader drops a shape on a layer that the technology lacks with no more than a warning
  set in [open $views/$top.lef]
  set lef_text [read $in]
  close $in
  set named {}
  foreach {- layer_name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $lef_text] {
    lappend named $layer_name
  }
  foreach layer_name [lsort -unique $named] {
    if {[[ord::get_db_tech] findLayer $layer_name] eq "NULL"} {
      miss "the abstract names layer $layer_name, which the M1 to M7 technology has not"
    }
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$views/$top.lef has no macro $top"
  }

  # outline
  set box [list 0.0 0.0 $box_width $box_height]
  set notch [list [expr {$box_width - $notch_width}] [expr {$box_height - $notch_height}] $box_width $box_height]
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {abs([lindex $size 0] - $box_width) > 1e-3 || abs([lindex $size 1] - $box_height) > 1e-3} {
    miss "SIZE is [join $size { x }] um, not the bounding box $box_width x $box_height um"
  }
  set outline {}
  set shapes {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    set rect [microns $obstruction]
    if {[$layer getType] eq "OVERLAP"} {
      lappend outline $rect
    } else {
      lappend shapes [list "obstruction on [$layer getName]" $rect]
    }
  }
  if {[llength $outline] == 0} {
    miss "the abstract gives no outline on an OVERLAP layer, so a reader takes the whole bounding box"
  }
  set outline_area 0.0
  foreach rect $outline {
    lassign $rect x1 y1 x2 y2
    set outline_area [expr {$outline_area + ($x2 - $x1) * ($y2 - $y1)}]
    if {![inside $rect $box]} {
      miss "outline rectangle [rect_text $rect] leaves the bounding box"
    }
    if {[overlaps $rect $notch]} {
      miss "outline rectangle [rect_text $rect] covers the notch [rect_text $notch]"
    }
  }
  for {set i 0} {$i < [llength $outline]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $outline]} {incr j} {
      if {[overlaps [lindex $outline $i] [lindex $outline $j]]} {
        miss "outline rectangles [rect_text [lindex $outline $i]] and [rect_text [lindex $outline $j]] overlap"
      }
    }
  }
  set l_area [expr {$box_width * $box_height - $notch_width * $notch_height}]
  if {[llength $outline] > 0 && abs($outline_area - $l_area) > 1e-3} {
    miss "the outline covers [format %.1f $outline_area] um2, the L [format %.1f $l_area] um2"
  }

  # pins
  set edges [list \
    [list bottom y 0.0 0.0 $box_width] \
    [list right x $box_width 0.0 [lindex $notch 1]] \
    [list notch_horizontal y [lindex $notch 1] [lindex $notch 0] $box_width] \
    [list notch_vertical x [lindex $notch 0] [lindex $notch 1] $box_height] \
    [list top y $box_height 0.0 [lindex $notch 0]] \
    [list left x 0.0 0.0 $box_height]]
  set ports {}
  set edge_counts {}
  set supply_counts {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supply_counts $name 0
    } else {
      dict set ports $name [string tolower [$mterm getIoType]]
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set rect [microns $geometry]
        lappend shapes [list "pin $name on $layer" $rect]
        if {$type in {POWER GROUND}} {
          if {$layer ne $supply_layer} {
            miss "supply pin $name has a shape on $layer, not on the $supply_layer straps"
          }
          dict incr supply_counts $name
          continue
        }
        lassign $rect x1 y1 x2 y2
        set found {}
        foreach edge $edges {
          lassign $edge edge_name axis value from to
          if {$axis eq "x"} {
            set gap [expr {max($x1 - $value, $value - $x2, 0.0)}]
            set along [expr {($y1 + $y2) / 2.0}]
          } else {
            set gap [expr {max($y1 - $value, $value - $y2, 0.0)}]
            set along [expr {($x1 + $x2) / 2.0}]
          }
          if {$gap <= $edge_tolerance && $along >= $from && $along <= $to} {
            set found $edge_name
            break
          }
        }
        if {$found eq {}} {
          miss "pin $name at [rect_text $rect] on $layer lies on no edge of the L"
        } else {
          dict incr edge_counts $found
        }
      }
    }
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_counts $net] || [dict get $supply_counts $net] == 0} {
      miss "no $use pin $net with straps on $supply_layer"
    }
  }
  foreach entry $shapes {
    lassign $entry what rect
    if {![inside $rect $box]} {
      miss "$what at [rect_text $rect] leaves the bounding box"
    }
  }

  # test top: the block at the lower left, the receive block's stand-in in the notch
  set out [open $work/check_top.v w]
  set buses {}
  dict for {name direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base msb]} {
      if {[dict exists $buses $base]} {
        set msb [expr {max($msb, [lindex [dict get $buses $base] 1])}]
      }
      dict set buses $base [list $direction $msb]
    } else {
      dict set buses $name [list $direction {}]
    }
  }
  puts $out "module check_top ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction msb
    puts $out "  [expr {$direction eq {input} ? {input} : {output}}] [expr {$msb eq {} ? {} : "\[$msb:0\] "}]$name;"
  }
  puts $out "  $top u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $work/check_top.v
  link_design check_top

  set block [ord::get_db_block]
  set die [odb::Rect]
  $die init 0 0 [expr {round(($box_width + 2 * $top_margin) * $dbu)}] [expr {round(($box_height + 2 * $top_margin) * $dbu)}]
  $block setDieArea $die
  set inst [$block findInst u_block]
  $inst setLocation [expr {round($top_margin * $dbu)}] [expr {round($top_margin * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  set stand_in [shifted $notch $top_margin $top_margin]
  lassign [lmap value $stand_in {expr {round($value * $dbu)}}] sx1 sy1 sx2 sy2
  odb::dbBlockage_create $block $sx1 $sy1 $sx2 $sy2
  foreach layer_name $signal_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $sx1 $sy1 $sx2 $sy2
  }

  # nothing of the placed block on the stand-in
  set location [$inst getLocation]
  set dx [expr {double([lindex $location 0]) / $dbu}]
  set dy [expr {double([lindex $location 1]) / $dbu}]
  set placed_outline [lmap rect $outline {shifted $rect $dx $dy}]
  foreach rect $placed_outline {
    if {[overlaps $rect $stand_in]} {
      miss "the placed block's outline [rect_text $rect] overlaps the receive block's stand-in [rect_text $stand_in]"
    }
  }
  set blocked 0
  foreach entry $shapes {
    lassign $entry what rect
    if {[overlaps [shifted $rect $dx $dy] $stand_in]} {
      incr blocked
      if {$blocked <= 5} {
        miss "the placed block's $what at [rect_text [shifted $rect $dx $dy]] overlaps the stand-in"
      }
    }
  }
  if {$blocked > 5} {
    miss "[expr {$blocked - 5}] more shapes of the block overlap the stand-in"
  }

  # port timing from the models, one corner at a time, against the block's own
  set commands [read_sdc_commands $views/${top}_func.sdc]
  set excepted {}
  set clock_ports {}
  foreach command $commands {
    lassign [command_options $command] options values
    switch [lindex $command 0] {
      create_clock {
        set port [object_names $values ports]
        create_clock -name [dict get $options -name] -period [dict get $options -period] [get_ports $port]
        # the models give the block's clock tree as clock tree paths, which count only in a propagated clock
        set_propagated_clock [get_clocks [dict get $options -name]]
        lappend clock_ports {*}$port
      }
      set_clock_uncertainty {
        foreach kind {-setup -hold} {
          if {[dict exists $options $kind]} {
            set_clock_uncertainty $kind [dict get $options $kind] [get_clocks [lindex $values end]]
          }
        }
      }
      set_case_analysis {
        set_case_analysis [lindex $values 0] [get_ports [object_names [lrange $values 1 end] ports]]
      }
      set_load {
        set_load [dict get $options -pin_load] [get_ports [object_names $values ports]]
      }
      set_timing_derate {
        # the block's own derates apply to the model's delays as to any cell of the top; those that name the
        # block's own library cells have nothing to match here
        if {[llength $values] == 1} {
          set_timing_derate {*}[dict keys $options] [lindex $values 0]
        }
      }
      set_max_delay - set_false_path {
        foreach key {-from -to} {
          if {[dict exists $options $key]} {
            lappend excepted {*}[object_names [list [dict get $options $key]] ports]
          }
        }
      }
    }
  }

  set report [open $work/check_views.rpt w]
  puts $report [format "%-7s %-14s %-6s %9s %9s %9s" corner port check block model difference]
  set compared 0
  set largest {0.0 {}}
  set most_optimistic {0.0 {}}
  foreach corner $corners {
    set references {}
    set block_slacks {}
    set in [open $views/${top}_$corner.ports]
    while {[gets $in line] >= 0} {
      if {[regexp {^clock (\S+) reference \S+ early (\S+) late (\S+) mean \S+$} $line -> clock early late]} {
        dict set references $clock [list $early $late]
      } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> name direction setup hold]} {
        dict set block_slacks $name [list $direction $setup $hold]
      } elseif {![string match "#*" $line]} {
        error "unread line in ${top}_$corner.ports: $line"
      }
    }
    close $in

    # the budgets count from the reference register, whose arrival the ideal clocks of the top lack
    foreach command $commands {
      set kind [lindex $command 0]
      if {$kind ni {set_input_delay set_output_delay}} {
        continue
      }
      lassign [command_options $command] options values
      set value [lindex $values 0]
      set clock [object_names [list [dict get $options -clock]] clocks]
      set shift {0.0 0.0}
      if {[dict exists $options -reference_pin]} {
        if {![dict exists $references $clock]} {
          error "${top}_$corner.ports gives no reference arrival of $clock"
        }
        lassign [dict get $references $clock] early late
        set shift [expr {$kind eq "set_input_delay" ? [list $late $early] : [list [expr {-$early}] [expr {-$late}]]}]
      }
      set delay_ports [get_ports [object_names [lrange $values 1 end] ports]]
      foreach delay {-max -min} amount $shift {
        if {[dict exists $options $delay] || (![dict exists $options -max] && ![dict exists $options -min])} {
          $kind [expr {$value + $amount}] -clock $clock $delay $delay_ports
        }
      }
    }

    dict for {name entry} [port_slacks -corner $corner] {
      if {$name in $clock_ports || $name in $excepted} {
        continue
      }
      if {![dict exists $block_slacks $name]} {
        miss "port $name of the model has no line in ${top}_$corner.ports"
        continue
      }
      foreach check {setup hold} model [lrange $entry 1 2] block [lrange [dict get $block_slacks $name] 1 2] {
        if {$model eq {} && $block eq "-"} {
          continue
        }
        if {$model eq {} || $block eq "-"} {
          miss "$check of port $name at $corner is timed [expr {$model eq {} ? {in the block alone} : {in the model alone}}]"
          continue
        }
        set difference [expr {$model - $block}]
        incr compared
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference "$check of $name at $corner"]
        }
        if {$difference > [lindex $most_optimistic 0]} {
          set most_optimistic [list $difference "$check of $name at $corner"]
        }
        puts $report [format "%-7s %-14s %-6s %9.1f %9.1f %9.1f" $corner $name $check $block $model $difference]
        if {$difference > $optimism || -$difference > $pessimism} {
          miss "$check of port $name at $corner: model [format %.1f $model] ps, block [format %.1f $block] ps"
        }
      }
    }
  }
  close $report
  if {$compared == 0} {
    miss "no port path was compared"
  }
} error]} {
  puts "integration_check: FAIL cannot run: $error"
  exit 1
}

set summary "[llength $outline] outline rectangles, [dict size $ports] signal pins ($edge_counts),\
  supply straps $supply_counts; $compared port checks at [join $corners { and }], largest difference\
  [format %.1f [lindex $largest 0]] ps ([lindex $largest 1]), most optimistic\
  [format %+.1f [lindex $most_optimistic 0]] ps ([lindex $most_optimistic 1]), limits +$optimism and -$pessimism ps; not compared:\
  [lsort -unique [concat $clock_ports $excepted]]"
if {[llength $findings] > 0} {
  foreach finding [lrange $findings 0 19] {
    puts "  $finding"
  }
  puts "integration_check: FAIL [llength $findings] findings; $summary"
  exit 1
}
puts "integration_check: PASS $summary"
exit 0
