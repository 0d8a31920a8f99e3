source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place_early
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

# top port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

set scan_masters {}
foreach pair $scan_swaps {
  lappend scan_masters [lindex $pair 1]
}
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq {}} {
    fail "no clock port found behind [$inst getName]"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# synchronizer first stages, by name or by a source in another clock domain or an asynchronous input
set first_stages [dict create]
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  lassign $source kind what
  if {[string match $sync_first_stage [$inst getName]]
      || ($kind eq "port" && [lsearch -exact $asynchronous_inputs $what] >= 0)
      || ($kind eq "register" && [dict exists $domain $what] && [dict get $domain $what] ne [dict get $domain $inst])} {
    dict set first_stages $inst 1
  }
}
puts "[llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# order by location: each clock domain in bands, left to right and back
set band [expr {$scan_band_height * $dbu}]
set ordered {}
foreach root [lsort -unique [dict values $domain]] {
  set keyed {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $root} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
}

# balanced chains; none ends on a first stage
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set last [expr {[llength $members] - 1}]
  if {[dict exists $first_stages [lindex $members $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![dict exists $first_stages [lindex $members $other]]} {
        set swap [lindex $members $other]
        lset members $other [lindex $members $last]
        lset members $last $swap
        break
      }
    }
  }
  lappend chains $members
}

# Sign-off counts a chain's first flop among the scan_in port's registers, whose clocks must stay within the port
# skew, and a flop behind a clock gate can't join the port registers' own clock groups. Each chain therefore starts
# at its first flop on an ungated clock.
set ungated_chains {}
foreach members $chains {
  set head -1
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]] > 0 && ![dict exists $first_stages $inst]} {
      set head $index
      break
    }
  }
  if {$head < 0} {
    fail "a chain of [llength $members] flops has none on an ungated clock"
  }
  if {$head > 0} {
    set members [linsert [lreplace $members $head $head] 0 [lindex $members $head]]
  }
  lappend ungated_chains $members
}
set chains $ungated_chains

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# stitch; SDFH has only QN, so the shifted data inverts at every flop
set lockup [$db findMaster $lockup_master]
set lockups 0
set chain 0
foreach members $chains {
  set previous_net [port_net "$scan_in_ports\[$chain\]"]
  set previous {}
  foreach inst $members {
    if {$previous ne {} && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set name scan_lockup_$chain\_$lockups
      set latch [odb::dbInst_create $block $lockup $name]
      set latch_net [odb::dbNet_create $block $name\_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    connect_input [$inst findITerm SI] $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # the chain end drives its scan output; a tie cell left without loads goes
  set out_term [$block findBTerm "$scan_out_ports\[$chain\]"]
  if {$out_term eq "NULL"} {
    fail "no port $scan_out_ports\[$chain\]"
  }
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "chain %d: %d flops from %s to %s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
puts "$lockups lockup latches"
global_connect
check_supply_pins

save_stage 3_2_scan_stitch
