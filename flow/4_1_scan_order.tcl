source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 4_1_cts
read_tree_constraints
set_wires_and_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *BUF* $master] || [string match *INV* $master] || [string match HB* $master]}]
}

# top port behind a clock pin, through the tree, the port groups and clock gates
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
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return {}
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return {}
}

# what drives a data pin once buffers and inverters are passed: a port or a register output
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list register $inst]
    }
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc clock_driver {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq {}} {
    return [[[$inst findITerm CLK] getNet] getName]
  }
  return [[$driver getInst] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# neighbours on different clock drivers, wire between neighbours, and shift pins under the hold margin
proc chain_quality {chains} {
  set crossings 0
  set length 0
  foreach members $chains {
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
      if {[clock_driver $previous] ne [clock_driver $inst]} {
        incr crossings
      }
      set length [expr {$length + [distance [location $previous] [location $inst]]}]
    }
  }
  estimate_parasitics -placement
  set misses 0
  set worst 1e9
  foreach members $chains {
    foreach inst $members {
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      if {![string is double -strict $slack]} {
        continue
      }
      set worst [expr {min($worst, $slack)}]
      if {$slack < $::hold_margin} {
        incr misses
      }
    }
  }
  return [format "%d neighbours on different clock drivers, %.0f um between neighbours, %d shift pins under %s ps\
 of hold (worst %.1f ps)" $crossings [expr {$length / double($::dbu)}] $misses $::hold_margin $worst]
}

set scan_masters {}
foreach pair $scan_swaps {
  lappend scan_masters [lindex $pair 1]
}
set flops {}
set domain [dict create]
# spare flops stay out of the chains
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq {}} {
    fail "no clock port found behind [$inst getName]"
  }
  dict set domain $inst $root
  lappend flops $inst
}

set first_stages [dict create]
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind what
  if {[string match $sync_first_stage [$inst getName]]
      || ($kind eq "port" && [lsearch -exact $asynchronous_inputs $what] >= 0)
      || ($kind eq "register" && [dict exists $domain $what] && [dict get $domain $what] ne [dict get $domain $inst])} {
    dict set first_stages $inst 1
  }
}
puts "[llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# chains as stitched, traced from each scan output back to its scan input
set lockups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lockup_master} {
    lappend lockups $inst
  }
}
set old_chains {}
set heads {}
set tail_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set out_term [$block findBTerm "$scan_out_ports\[$chain\]"]
  if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
    fail "no connected port $scan_out_ports\[$chain\]"
  }
  set net [$out_term getNet]
  set driver [driver_of $net]
  if {$driver ne {} && [is_repeater [$driver getInst]]} {
    lappend tail_pins [list iterm [lindex [single_input [$driver getInst]] 0]]
  } else {
    lappend tail_pins [list bterm $out_term]
  }
  set members {}
  for {set steps 0} {[llength [$net getBTerms]] == 0 || $steps == 0} {incr steps} {
    if {$steps > 100000} {
      fail "chain $chain does not reach a scan input"
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      fail "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[dict exists $domain $inst]} {
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] getName] eq $lockup_master} {
      set net [[$inst findITerm D] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [single_input $inst] 0] getNet]
    } else {
      fail "chain $chain passes through [$inst getName]"
    }
  }
  set members [lreverse $members]
  set source [[lindex [$net getBTerms] 0] getName]
  if {$source ne "$scan_in_ports\[$chain\]"} {
    fail "chain $chain starts at $source"
  }
  lappend old_chains $members
  lappend heads [lindex $members 0]
}
set traced 0
foreach members $old_chains {
  incr traced [llength $members]
}
if {$traced != [llength $flops]} {
  fail "the chains hold $traced flops of [llength $flops]"
}
puts "before: [llength $lockups] lockup latches, [chain_quality $old_chains]"

# clock groups, the flops that share the driver of their clock net
set groups [dict create]
foreach inst $flops {
  if {[lsearch -exact $heads $inst] < 0} {
    dict lappend groups [clock_driver $inst] $inst
  }
}

# Groups in bands, left to right and back, each clock domain in turn, the heads' domain first. The chain that reaches
# the other domain comes back to the heads' domain for its last flops (below).
set band [expr {$scan_order_band_height * $dbu}]
set head_domain [dict get $domain [lindex $heads 0]]
set domains [concat [list $head_domain] [lsearch -all -inline -not -exact [lsort -unique [dict values $domain]] $head_domain]]
set ordered {}
foreach root $domains {
  set keyed {}
  dict for {driver members} $groups {
    if {[dict get $domain [lindex $members 0]] ne $root} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [location $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $members]}]
    set row [expr {int($y / [llength $members] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $driver]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
}

# flops within a group nearest first, from where the path left the group before
set order {}
set here {0 0}
foreach driver $ordered {
  set pending [dict get $groups $driver]
  while {[llength $pending] > 0} {
    set best 0
    set best_distance {}
    foreach inst $pending index [lsearch -all $pending *] {
      set d [distance $here [location $inst]]
      if {$best_distance eq {} || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set inst [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend order $inst
    set here [location $inst]
  }
}

# Chain lengths as the stitch made them, so that each chain keeps its length. Each head takes the stretch of the
# path whose first flop lies nearest it and whose last flop lies nearest its scan output.
set lengths {}
set outputs {}
foreach members $old_chains tail $tail_pins {
  lappend lengths [expr {[llength $members] - 1}]
  lassign $tail kind pin
  if {$kind eq "iterm"} {
    lappend outputs [location [$pin getInst]]
  } else {
    set box [$pin getBBox]
    lappend outputs [list [$box xCenter] [$box yCenter]]
  }
}
set nominal [expr {[llength $order] / $scan_chain_count}]
set costs {}
for {set stretch 0} {$stretch < $scan_chain_count} {incr stretch} {
  set first [location [lindex $order [expr {$stretch * $nominal}]]]
  set last [location [lindex $order [expr {min(($stretch + 1) * $nominal, [llength $order]) - 1}]]]
  set row {}
  foreach head $heads output $outputs {
    lappend row [expr {[distance $first [location $head]] + [distance $last $output]}]
  }
  lappend costs $row
}

proc best_assignment {costs stretch taken cost best} {
  if {$stretch == [llength $costs]} {
    if {[lindex $best 0] eq {} || $cost < [lindex $best 0]} {
      return [list $cost $taken]
    }
    return $best
  }
  for {set chain 0} {$chain < [llength $costs]} {incr chain} {
    if {[lsearch -exact $taken $chain] >= 0} {
      continue
    }
    set next [expr {$cost + [lindex $costs $stretch $chain]}]
    if {[lindex $best 0] ne {} && $next >= [lindex $best 0]} {
      continue
    }
    set best [best_assignment $costs [expr {$stretch + 1}] [concat $taken $chain] $next $best]
  }
  return $best
}
set assignment [lindex [best_assignment $costs 0 {} 0 {}] 1]

# The scan outputs' budgets count from the mean arrival of the heads' clock, dsp_clk, and hclk's flops are clocked
# about 135 ps ahead of it at FF. A chain that would end in another domain ends instead on the heads' clock group
# nearest its scan output, moved behind the other domain's flops with a second lockup latch.
proc tail_group {members output} {
  set groups [dict create]
  foreach inst [lrange $members 1 end] {
    if {[dict get $::domain $inst] eq $::head_domain} {
      dict lappend groups [clock_driver $inst] $inst
    }
  }
  set best {}
  set best_distance {}
  dict for {driver group} $groups {
    set free 0
    set x 0.0
    set y 0.0
    foreach inst $group {
      if {![dict exists $::first_stages $inst]} {
        set free 1
      }
      lassign [location $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set d [distance [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] $output]
    if {$free && ($best_distance eq {} || $d < $best_distance)} {
      set best $group
      set best_distance $d
    }
  }
  return $best
}

# none ends on a synchronizer's first stage
set chains [lrepeat $scan_chain_count {}]
set start 0
foreach chain $assignment {
  set length [lindex $lengths $chain]
  set members [concat [list [lindex $heads $chain]] [lrange $order $start [expr {$start + $length - 1}]]]
  set start [expr {$start + $length}]
  if {[dict get $domain [lindex $members end]] ne $head_domain} {
    set tail [tail_group $members [lindex $outputs $chain]]
    if {$tail eq {}} {
      fail "chain $chain holds no flop on $head_domain to end on"
    }
    set rest {}
    foreach inst $members {
      if {$inst ni $tail} {
        lappend rest $inst
      }
    }
    set members [concat $rest $tail]
    puts "chain $chain ends on the [llength $tail] flops of [clock_driver [lindex $tail 0]] after\
 [[lindex $rest end] getName]"
  }
  set last [expr {[llength $members] - 1}]
  if {[dict exists $first_stages [lindex $members $last]]} {
    for {set other [expr {$last - 1}]} {$other > 0} {incr other -1} {
      if {![dict exists $first_stages [lindex $members $other]]
          && [dict get $domain [lindex $members $other]] eq [dict get $domain [lindex $members $last]]} {
        set swap [lindex $members $other]
        lset members $other [lindex $members $last]
        lset members $last $swap
        break
      }
    }
  }
  lset chains $chain $members
}

# old stitch off; repeaters and nets left without loads go
set loose {}
foreach members $old_chains {
  foreach inst [lrange $members 1 end] {
    set iterm [$inst findITerm SI]
    lappend loose [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach tail $tail_pins {
  lassign $tail kind pin
  lappend loose [[$pin getNet] getName]
  $pin disconnect
}
foreach latch $lockups {
  lappend loose [[[$latch findITerm Q] getNet] getName]
  odb::dbInst_destroy $latch
}
set removed 0
while {[llength $loose] > 0} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq {}} {
    odb::dbNet_destroy $net
  } elseif {[is_repeater [$driver getInst]] && [$net getSigType] ne "CLOCK"} {
    set inst [$driver getInst]
    set input [[lindex [single_input $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend loose [$input getName]
    incr removed
  }
}
puts "$removed repeaters of the old stitch removed"

# A link longer than scan_link_length gets a buffer beside the flop that drives it, so that the long wire does not
# load a functional QN net. Without them, the chain ends' wires to the scan outputs put 500 ps of slew on the QN of
# two flops whose functional paths then missed setup by 135 ps.
proc link_net {net from to} {
  if {[distance [location $from] [location $to]] <= $::scan_link_length * $::dbu} {
    return $net
  }
  set name scan_link_$::links
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_link_buffer] $name]
  set buffer_net [odb::dbNet_create $::block ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  lassign [$from getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::links
  return $buffer_net
}

# stitch; each shift pin hangs on the QN net itself, and a lockup latch goes where the clock domain changes
set lockup [$db findMaster $lockup_master]
set latches 0
set links 0
set chain 0
foreach members $chains tail $tail_pins {
  set previous [lindex $members 0]
  set previous_net [[$previous findITerm QN] getNet]
  foreach inst [lrange $members 1 end] {
    if {[dict get $domain $previous] ne [dict get $domain $inst]} {
      set name scan_lockup_$chain\_$latches
      set latch [odb::dbInst_create $block $lockup $name]
      set latch_net [odb::dbNet_create $block $name\_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SI] connect [link_net $previous_net $previous $inst]
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  lassign $tail kind pin
  if {$kind eq "iterm"} {
    set previous_net [link_net $previous_net $previous [$pin getInst]]
  }
  $pin connect $previous_net
  puts [format "chain %d: %d flops from %s to %s" $chain [llength $members] [[lindex $members 0] getName] \
    [[lindex $members end] getName]]
  incr chain
}
puts "$links links over $scan_link_length um buffered"
global_connect
check_supply_pins
detailed_placement
check_placement -verbose

puts "after: $latches lockup latches, [chain_quality $chains]"
report_corner_timing 4_1_scan_order
report_cell_roles 4_1_scan_order

save_stage 4_1_scan_order
