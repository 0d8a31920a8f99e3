source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 3_4_detail_place
set_thread_count $cts_threads
read_constraints $::env(FUNC_SDC)
set_wires_and_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the registers, so their
# clock pins come off before the tree and go onto the register tree after it. Each SRAM is clocked through a gate
# of its own, which then stands beside its clock pin and is what comes off and goes back on.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no connected $macro_clock_pin pin"
  }
  set sink $iterm
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match $macro_clock_gate [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
      set sink [$gate findITerm CLK]
    }
  }
  if {[[$sink getNet] getSigType] ne "CLOCK" && [$sink getNet] ne [[$block findBTerm dsp_clk] getNet]} {
    fail "[$inst getName] is clocked from [[$sink getNet] getName], not from the tree"
  }
  lappend macro_clocks [list $sink [$sink getNet] $iterm]
  $sink disconnect
}
puts "[llength $macro_clocks] macro clock pins or their gates taken off their nets"

# The port registers of dsp_clk lie at the die's two ends, the rx_ capture registers by the notch and the ch_
# output registers on the left edge, and the tree reached them over 76 ps. The chains' first flops count among them
# too. They come off before the tree, and go back on after it in groups of their own.
source [file join $flow_dir port_registers.tcl]
set root_net [[$block findBTerm dsp_clk] getNet]
set port_chunks {}
set taken {}
foreach group $port_groups {
  lassign $group name clock direction patterns
  if {![dict exists $port_branch_groups $name]} {
    continue
  }
  set sinks {}
  foreach pin [port_registers $direction $patterns] {
    if {[dict exists $taken $pin]} {
      continue
    }
    dict set taken $pin 1
    set iterm [$block findITerm $pin]
    if {[$iterm getNet] ne $root_net} {
      fail "$pin is not on [$root_net getName] but on [[$iterm getNet] getName]"
    }
    lappend sinks $iterm
  }
  # chunks along the edge, each at most port_branch_span long and of the group's size
  set sinks [lsort -command {apply {{a b} {expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}}}} $sinks]
  set span [expr {round($port_branch_span * $dbu)}]
  set chunks {}
  set members {}
  foreach sink $sinks {
    set y [[[$sink getInst] getBBox] yMin]
    if {[llength $members] > 0 && ([llength $members] >= [dict get $port_branch_groups $name] || $y - $first > $span)} {
      lappend chunks $members
      set members {}
    }
    if {[llength $members] == 0} {
      set first $y
    }
    lappend members $sink
    $sink disconnect
  }
  lappend chunks $members
  foreach members $chunks {
    lappend port_chunks [list clock_port_${name}_[lsearch -exact $chunks $members] $members $root_net]
  }
}
puts "[llength $port_chunks] groups of port registers taken off [$root_net getName]"

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_max_diameter $cts_cluster_diameter

proc is_tree_buffer {inst} {
  return [expr {[lsearch -exact $::cts_buffers [[$inst getMaster] getName]] >= 0 \
    || [[$inst getMaster] getName] eq $::cts_root_buffer}]
}

# nets at the bottom of the tree below a net, through tree buffers only
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend below [$out getNet]
          }
        }
      }
    }
    if {[llength $below] == 0} {
      lappend leaves $current
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc net_driver_input {net} {
  foreach iterm [[[net_driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the nets from a leaf up to the net that the tree grew from, each with the tree buffer whose input lies on it
# nearest the leaf (the leaf's own driver for the leaf net)
proc tree_path {leaf top} {
  set inst [[net_driver $leaf] getInst]
  set path [list [list $leaf $inst]]
  set net $leaf
  while {$net ne $top} {
    set driver [net_driver $net]
    if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set net [net_driver_input $net]
    lappend path [list $net $inst]
  }
  return $path
}

# late arrival at the slow corner where a feed on a path's net would start
proc feed_arrival {path level} {
  lassign [lindex $path $level] net inst
  set pin [expr {$level == 0 ? "Y" : "A"}]
  return [late_arrival [$inst getName]/$pin]
}

proc nearest_leaf {net x y} {
  set best {}
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# A clock net whose pins see more than the slew limit at the slow corner gets repeaters on the way from its driver
# to those pins, at most clock_wire_limit apart in a straight line. The blanket repair of every wire over 50 um that stood here
# before put 65 buffers between the trunk's levels and the registers 136 ps later.
proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set repaired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set late {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max_rise] > $::clock_slew_limit} {
        lappend late $iterm
      }
    }
    if {[llength $late] == 0} {
      continue
    }
    set driver [net_driver $net]

    # On a tree net the repeater takes over the groups' heads and feeds that load it, so that the tree's own
    # buffers keep their depth. A tree net with no such load gets a stronger driver instead.
    if {$driver ne {} && ![string match clock_* [[$driver getInst] getName]]} {
      set late {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
          lappend late $iterm
        }
      }
      if {[llength $late] == 0} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $::cts_root_buffer} {
          puts "[$net getName]: [[$inst getMaster] getName] [$inst getName] sized up to $::cts_root_buffer for slew"
          $inst swapMaster [[ord::get_db] findMaster $::cts_root_buffer]
          incr repaired
        }
        continue
      }
    }
    if {$driver ne {}} {
      set origin [[$driver getInst] getBBox]
      lassign [list [$origin xCenter] [$origin yCenter]] x0 y0
    } else {
      set origin [[lindex [$net getBTerms] 0] getBBox]
      lassign [list [$origin xCenter] [$origin yCenter]] x0 y0
    }
    set x1 0
    set y1 0
    foreach iterm $late {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {$x1 + [$box xCenter] / double([llength $late])}]
      set y1 [expr {$y1 + [$box yCenter] / double([llength $late])}]
    }
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $::clock_wire_limit)) - 1)}]
    set loads [lmap iterm $late {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    for {set step $count} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($count + 1)}]
      set location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]]
      set repeater [insert_buffer -buffer_cell $::clock_repeater -load_pins $loads -location $location \
        -buffer_name clock_repeater -net_name clock_repeater]
      set loads [get_pins [get_full_name $repeater]/A]
    }
    puts [format "%s: %d pins over %.0f ps of slew, %d repeaters over %.1f um" [$net getName] [llength $late] \
      $::clock_slew_limit $count $distance]
    incr repaired
  }
  puts "$repaired clock nets repaired for slew"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# each SRAM's gate beside its clock pin
foreach entry $macro_clocks {
  lassign $entry sink net macro_pin
  set gate [$sink getInst]
  if {[[$gate getMaster] isBlock]} {
    continue
  }
  set macro [$macro_pin getInst]
  set pin_box [$macro_pin getBBox]
  set side [expr {[$macro getOrient] in {MY R180} ? 1 : -1}]
  set x [expr {[$pin_box xCenter] + $side * round($macro_gate_offset * $dbu)}]
  if {$side < 0} {
    set x [expr {$x - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x [$pin_box yMin]
  $gate setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each sink group gets a buffer of its own beside a tree buffer on the path up from its nearest leaf, fed from
# that buffer's input net, so the feeding net only gains a pin where it already has one. The level is chosen after a
# first trial at the leaf's own depth, from the measured arrival and the tree's arrivals along the path, to come
# closest to the group's aim without passing it. A port group aims at the mean arrival of the clock's registers, to
# which the port budgets count. An SRAM aims at its launching registers' mean less a lead: at the registers' depth,
# 4,779 hold buffers stood on the SRAMs' 1,420 inputs, because their 55 ps of derated hold time does not shrink at
# the fast corner, while the SRAM input paths had over 290 ps of setup slack to spare.
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock [get_clocks dsp_clk] -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [mean $arrivals]
}
set register_mean [register_mean]
puts [format "dsp_clk registers: mean late arrival %.1f ps at the slow corner, as the tree was built" $register_mean]

# the port registers are off their clock until they are hung, and have no arrival yet
proc sram_aim {launches} {
  set arrivals {}
  foreach pin $launches {
    set arrival [late_arrival $pin]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return [register_mean]
  }
  return [expr {[mean $arrivals] - $::sram_clock_lead}]
}

set groups {}
foreach entry $macro_clocks {
  lassign $entry iterm net macro_pin
  set inst [$macro_pin getInst]
  set launches {}
  foreach iterm_in [$inst getITerms] {
    if {![$iterm_in isInputSignal] || [$iterm_in getNet] eq "NULL" || [[$iterm_in getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach start [get_fanin -to [get_pins [$inst getName]/[[$iterm_in getMTerm] getName]] -startpoints_only -flat] {
      if {[get_property $start is_register_clock] && [get_full_name [get_property $start instance]] ne [$inst getName]} {
        lappend launches [get_full_name $start]
      }
    }
  }
  set aim [sram_aim [lsort -unique $launches]]
  set box [$iterm getBBox]
  lappend groups [list clock_macro_[llength $groups] [list $iterm] $net $aim [list [$box xCenter] [$box yCenter]] macro \
    [list $macro_pin] [lsort -unique $launches]]
}
foreach chunk $port_chunks {
  lassign $chunk name members net
  set x 0
  set y 0
  foreach member $members {
    set box [[$member getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  lappend groups [list $name $members $net $register_mean [list $x $y] port $members {}]
}

set hung {}
foreach group $groups {
  lassign $group name members net aim location kind measured launches
  lassign $location x y
  set leaf [nearest_leaf $net $x $y]
  if {$leaf eq {}} {
    fail "no tree below [$net getName] for $name"
  }
  # a head on the port's own net would load the clock input ahead of the root buffer, which every register sees
  set path [tree_path $leaf $net]
  if {[llength [[lindex $path end 0] getBTerms]] > 0 && [llength $path] > 1} {
    set path [lrange $path 0 end-1]
  }
  set group_net [odb::dbNet_create $block $name]
  $group_net setSigType CLOCK
  foreach member $members {
    $member connect $group_net
  }

  # a port group's buffer stands at the group and is driven from the tree by a feed buffer, so the wire across
  # belongs to neither the tree nor the group's registers
  if {$kind eq "port"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_branch_buffer] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $group_net
    set feed_net [odb::dbNet_create $block ${name}_feed]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $cts_leaf_buffer] ${name}_feed_buffer]
    [$head findITerm Y] connect $feed_net
  } else {
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $macro_head_buffer] ${name}_buffer]
    [$head findITerm Y] connect $group_net
    set buffer $head
  }
  lappend hung [list $name $buffer $group_net $aim $kind $path $head $measured $launches]
}

# the head of a group goes beside the tree buffer of the chosen level and takes its input net
proc hang_at {group level} {
  lassign $group name buffer group_net aim kind path head
  lassign [lindex $path $level] feed beside
  set box [$beside getBBox]
  set input [$head findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $feed
  $head setLocation [$box xMax] [$box yMin]
  $head setPlacementStatus PLACED
}

# The tree's long wires get buffers, and the groups hang on it, after the tree is built, and the first of these
# put the registers' mean 160 ps later (route-5). A port group therefore aims at the mean as the tree stands, taken
# again before each choice of level, a little ahead of it, so that the trims after routing only ever add delay. An
# SRAM's aim follows its launching registers the same way.
proc refresh_aims {} {
  set mean [register_mean]
  set aim [expr {$mean - $::port_aim_lead}]
  set refreshed {}
  foreach group $::hung {
    if {[lindex $group 4] eq "port"} {
      lset group 3 $aim
    } else {
      lset group 3 [sram_aim [lindex $group 8]]
    }
    lappend refreshed $group
  }
  set ::hung $refreshed
  puts [format "dsp_clk registers: mean late arrival %.1f ps at the slow corner; port groups aim at %.1f ps" $mean $aim]
  return $mean
}

# a gated SRAM's arrival is taken at its own clock pin, past its gate
proc group_late {group} {
  set late {}
  foreach iterm [lindex $group 7] {
    lappend late [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [mean $late]
}

foreach group $hung {
  hang_at $group 1
}
global_connect

repair_clock_slew

# a clock with few registers can be left without a tree, so a buffer goes after any port or clock gate that
# still drives clock pins itself
set untreed {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [lsearch -exact $untreed $net] >= 0} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [$net getBTerms]] > 0 || ($driver ne {} && [string match ICG* [[[$driver getInst] getMaster] getName]])} {
    lappend untreed $net
  }
}
foreach net $untreed {
  puts "buffering [$net getName], which drives clock pins without a tree"
  insert_buffer -net [$net getName] -buffer_cell $cts_leaf_buffer -buffer_name clock_mend_buffer -net_name clock_mend
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# level of each group from its trial at the leaf's depth
estimate_parasitics -placement
refresh_aims
set levels {}
foreach group $hung {
  lassign $group name buffer group_net aim kind path head
  set trial [group_late $group]
  set offset [expr {$trial - [feed_arrival $path 1]}]
  set level [expr {[llength $path] - 1}]
  for {set candidate 0} {$candidate < [llength $path]} {incr candidate} {
    if {[feed_arrival $path $candidate] + $offset <= $aim + [lindex $group_aim_window 1]} {
      set level $candidate
      break
    }
  }
  lappend levels $level
  puts [format "%-22s aim %6.1f ps, %6.1f ps at the leaf's depth, hung %d levels above its leaf on %s" $name $aim \
    $trial $level [[lindex $path $level 0] getName]]
}
foreach group $hung level $levels {
  hang_at $group $level
}
repair_clock_slew
estimate_parasitics -placement

# A head moved up the tree stands farther from its group, so a group still past its aim goes up a level again, and
# one that came out far ahead of it goes down. An SRAM clocked far ahead of its aim gives its read data to the
# registers too early, and their hold repair then costs more than the SRAM inputs' did.
lassign $group_aim_window below_aim above_aim
for {set round 0} {$round < $group_rounds} {incr round} {
  refresh_aims
  set moved 0
  foreach group $hung index [lsearch -all $hung *] {
    lassign $group name buffer group_net aim kind path head
    set level [lindex $levels $index]
    set late [group_late $group]
    if {$late > $aim + $above_aim && $level < [llength $path] - 1} {
      incr level
    } elseif {$late < $aim - $below_aim && $level > 0} {
      incr level -1
    } else {
      continue
    }
    lset levels $index $level
    hang_at $group $level
    incr moved
    puts [format "%-22s %6.1f ps against its aim of %6.1f ps, now at level %d" $name $late $aim $level]
  }
  if {$moved == 0} {
    break
  }
  repair_clock_slew
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose

# The port groups come out at different depths, so each group more than half a trim buffer's delay ahead of its
# aim at the slow corner gets a trim buffer ahead of its buffer, round by round, until none is.
proc group_arrivals {group} {
  set late {}
  set early {}
  foreach iterm [lindex $group 7] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [mean $late] [mean $early]]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

estimate_parasitics -placement
set register_mean [refresh_aims]
set trim_step [lindex $port_trim_step 0]
for {set trims 0} {$trims < $port_trim_limit} {incr trims} {
  set inserted 0
  set lates {}
  foreach group $hung {
    lassign $group name buffer net aim kind
    if {$kind ne "port"} {
      continue
    }
    lassign [group_arrivals $group] late early
    lappend lates $late
    if {$late >= $aim - $trim_step / 2.0} {
      continue
    }
    set box [$buffer getBBox]
    insert_buffer -buffer_cell $port_trim_buffer -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name clock_port_trim -net_name clock_port_trim \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr inserted
  }
  puts [format "port groups: %.1f ps apart at the slow corner, %d trims added" [spread $lates] $inserted]
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set register_mean [register_mean]
puts [format "dsp_clk registers: mean late arrival %.1f ps at the slow corner after the groups and trims" $register_mean]

foreach group $hung {
  lassign $group name buffer net aim kind
  lassign [group_arrivals $group] late early
  puts [format "%-22s late %6.1f ps at the slow corner (aim %6.1f), early %6.1f ps at the fast one" $name $late $aim $early]
}

# port budgets follow the tree from here on
read_tree_constraints
estimate_parasitics -placement
tee -file $pnr_dir/reports/4_1_cts.skew.rpt {report_clock_skew -digits 1}
tee -file $pnr_dir/reports/4_1_cts.skew.rpt -append {report_clock_skew -hold -digits 1}
report_corner_timing 4_1_cts
report_cell_roles 4_1_cts

save_stage 4_1_cts
