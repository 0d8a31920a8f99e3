source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_taps
set db [ord::get_db]
set block [ord::get_db_block]

set twins [dict create]
foreach pair $scan_swaps {
  lassign $pair plain scan
  if {[$db findMaster $scan] eq "NULL"} {
    fail "no master $scan"
  }
  dict set twins $plain [$db findMaster $scan]
}

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  fail "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# swap every flop for its scan twin; SE goes to the enable port and SI back to the flop's own
# output until the chains are stitched
set swapped 0
set left_alone {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend left_alone "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $twins $master] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  incr swapped
}
if {[llength $left_alone] > 0} {
  fail "[llength $left_alone] flops have no scan twin, first [lrange $left_alone 0 9]"
}
global_connect
check_supply_pins
puts "$swapped flops swapped for scan flops"

save_stage 2_6_scan_swap
