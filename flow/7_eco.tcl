source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 6_2_fast_hold
set_thread_count $route_threads
read_tree_constraints
set_wires_and_cells
set block [ord::get_db_block]

# sign-off's parasitics when both corners' files are given, else the flow's own extraction
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : ""}]
if {$spef_slow ne "" && $spef_fast ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
} elseif {$spef_slow ne "" || $spef_fast ne ""} {
  fail "ECO_SPEF_SLOW and ECO_SPEF_FAST go together"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
tee -file $pnr_dir/reports/7_eco_before.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_timing 7_eco_before

set before [layout_snapshot]

remove_fillers
global_route -start_incremental

# Sign-off measures each port register's clock against the mean arrival of all the clock's registers, midway between
# early and late, at each corner. The port groups of dsp_clk were placed a little ahead of that mean on estimated
# wires after the tree, so each group now gets as many trim buffers ahead of its buffer as bring it nearest the mean
# at both corners loaded here, or loses trims from the tree stage where it came out past it. The derates scale early
# and late alike, so the slow corner's late arrivals and the fast corner's early ones stand for the midpoints.
proc pin_times {pin} {
  set pin [get_pins $pin]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc group_times {net} {
  set slow {}
  set fast {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_times [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] late early
      lappend slow $late
      lappend fast $early
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$slow] / double([llength $slow])}] \
    [expr {[tcl::mathop::+ {*}$fast] / double([llength $fast])}]]
}

set slow_sum 0.0
set fast_sum 0.0
set count 0
foreach pin [get_pins [all_registers -clock [get_clocks dsp_clk] -clock_pins]] {
  lassign [pin_times [get_full_name $pin]] late early
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set slow_sum [expr {$slow_sum + $late}]
  set fast_sum [expr {$fast_sum + $early}]
  incr count
}
set slow_mean [expr {$slow_sum / $count}]
set fast_mean [expr {$fast_sum / $count}]
puts [format "dsp_clk registers: %d, mean %.1f ps late at the slow corner, %.1f ps early at the fast one" $count \
  $slow_mean $fast_mean]

set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_port_*_buffer [$inst getName]] && ![string match *_feed_buffer [$inst getName]]} {
    lappend port_buffers $inst
  }
}
if {[llength $port_buffers] == 0} {
  fail "no port group buffers in the routed design"
}
lassign $port_trim_step slow_step fast_step
set dbu [$block getDbUnitsPerMicron]
foreach buffer $port_buffers {
  lassign [group_times [[$buffer findITerm Y] getNet]] slow fast
  set slow_gap [expr {$slow_mean - $slow}]
  set fast_gap [expr {$fast_mean - $fast}]
  # trims from the tree stage right ahead of the buffer, which can go
  set removable {}
  set input [$buffer findITerm A]
  while 1 {
    set driver {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match clock_port_trim* [$driver getName]] \
        || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    lappend removable $driver
    set input [$driver findITerm A]
  }
  set best 0
  set best_error {}
  for {set trims [expr {-[llength $removable]}]} {$trims <= $port_trim_limit} {incr trims} {
    set error [expr {max(abs($slow_gap - $trims * $slow_step), abs($fast_gap - $trims * $fast_step))}]
    if {$best_error eq {} || $error < $best_error - 0.01} {
      set best $trims
      set best_error $error
    }
  }
  puts [format "%-26s %+6.1f ps from the mean at the slow corner, %+6.1f at the fast one, %+d trim buffers" \
    [$buffer getName] [expr {-$slow_gap}] [expr {-$fast_gap}] $best]
  for {set trim 0} {$trim < -$best} {incr trim} {
    # the trim next to the buffer goes, and the buffer takes its input net
    set trim_cell [lindex $removable $trim]
    set out_net [[$trim_cell findITerm Y] getNet]
    set in_net [[$trim_cell findITerm A] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    odb::dbInst_destroy $trim_cell
    odb::dbNet_destroy $out_net
    $input connect $in_net
  }
  set box [$buffer getBBox]
  for {set trim 0} {$trim < $best} {incr trim} {
    insert_buffer -buffer_cell $port_trim_buffer -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name clock_port_trim -net_name clock_port_trim \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# FFT read rule
# A bank's read data may pass the 8:1 selection and little more before its register, six cells at most. Timing
# repair in placement buffered the wire from the selection to a few read registers that placement pulled away, and
# those paths came out seven cells deep. Each such register's input goes back onto the net ahead of the repeaters,
# where the polarity allows, with one strong repeater halfway, and the nets of the read paths take no more buffers.
set read_depth_limit 6
set read_repeater_cell BUFx12f_ASAP7_75t_R
set repeater_names {rebuffer* load_slew* wire* split*}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} {
    return 0
  }
  foreach pattern $::repeater_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set read_nets [dict create]
set relinked {}
set moved 0
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fft_bank_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] {}]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net path
  dict set read_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[$load findITerm CLK] ne "NULL" || [[$load getMaster] isBlock]} {
      if {[llength $path] <= $read_depth_limit || [llength $path] < 2} {
        continue
      }
      # the last cell of the path and the repeaters ahead of it
      lassign [lindex $path end] last_cell last_input
      set chain_start [expr {[llength $path] - 2}]
      set inversions 0
      while {$chain_start >= 0 && [is_repeater [lindex $path $chain_start 0]]} {
        if {[string match INV* [[[lindex $path $chain_start 0] getMaster] getName]]} {
          incr inversions
        }
        incr chain_start -1
      }
      if {$chain_start == [llength $path] - 2 || $inversions % 2 != 0} {
        continue
      }
      set source [[lindex $path [expr {$chain_start + 1}] 1] getNet]
      if {[$last_input getNet] ne $source} {
        puts "[$last_cell getName]/[[$last_input getMTerm] getName] moves from [[$last_input getNet] getName] to [$source getName]"
        $last_input disconnect
        $last_input connect $source
        lappend relinked [list $last_cell $last_input $source]
        incr moved
      }
      continue
    }
    set next [output_net $load]
    if {$next ne "NULL"} {
      lappend pending [list $next [concat $path [list [list $load $iterm]]]]
    }
  }
}

# repeaters left without loads go
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead [list $inst $net]
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach entry $dead {
    lassign $entry inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
# one strong repeater halfway along each moved input's wire keeps its slew, still within the cell limit
set dbu [$block getDbUnitsPerMicron]
foreach entry $relinked {
  lassign $entry cell input source
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
    }
  }
  set cell_box [$cell getBBox]
  set x [expr {([$driver_box xCenter] + [$cell_box xCenter]) / 2.0 / $dbu}]
  set y [expr {([$driver_box yCenter] + [$cell_box yCenter]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $read_repeater_cell -load_pins [get_pins [$cell getName]/[[$input getMTerm] getName]] \
    -buffer_name read_repeater -net_name read_repeater -location [list $x $y]
  dict set read_nets [[$input getNet] getName] [$input getNet]
}
foreach name [dict keys $read_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts "FFT read rule: $moved read register inputs moved ahead of their repeaters, $removed repeaters removed, [dict size $read_nets] read nets held"

repair_design

# a met end is left alone, since each repair call also pads the narrow ones
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

legalize_and_reroute $before 7_eco

filler_placement $fill_cells
check_placement -verbose
finish_layout 7_eco
