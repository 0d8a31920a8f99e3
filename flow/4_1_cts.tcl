source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 3_4_detail_place
set_thread_count $cts_threads
read_constraints $::env(FUNC_SDC)
set_wires_and_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the registers, so their
# clock pins come off before the tree and go onto the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no connected $macro_clock_pin pin"
  }
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "[llength $macro_clocks] macro clock pins taken off their nets"

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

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

# each SRAM gets a leaf buffer of its own beside the nearest register leaf buffer, fed from the same net, so that the
# macro sits at the registers' depth and the feeding net only gains one pin where it already has one. The leaves are
# chosen before any buffer is added. Placed beside the macro instead, the feeding nets' long wires spread the output
# registers' clocks over 83 ps, and fed from the leaf itself the macros' late clocks took 3,000 more hold buffers
set buffer_master [[ord::get_db] findMaster $cts_leaf_buffer]
set chosen {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  set pin [$iterm getBBox]
  set best {}
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    fail "no tree below [$net getName] for [[$iterm getInst] getName]"
  }
  set feed [net_driver_input $best]
  if {$feed eq {}} {
    fail "the leaf buffer of [$best getName] has no input net"
  }
  lappend chosen [list $iterm $best $feed $best_distance]
}

set macro_leaf_nets {}
set index 0
foreach entry $chosen {
  lassign $entry iterm best feed distance
  set leaf_box [[[net_driver $best] getInst] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$index]
  set leaf_net [odb::dbNet_create $block clock_macro_$index]
  $leaf_net setSigType CLOCK
  $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lappend macro_leaf_nets [$leaf_net getName]
  puts [format "%-32s on %-20s beside %-28s fed from %-28s %6.1f um away" [[$iterm getInst] getName] \
    [$leaf_net getName] [$best getName] [$feed getName] [expr {double($distance) / $dbu}]]
  incr index
}

global_connect

# three SRAMs on one leaf stretched its wire to 140 ps of slew at TT, so long clock wires get buffers
repair_clock_nets -max_wire_length 50

# a clock with few registers can be left without a tree, so a buffer goes after any port or clock gate that
# still drives clock pins itself
set untreed {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [lsearch -exact $untreed $net] >= 0} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [$net getBTerms]] > 0 || ($driver ne {} && ![is_tree_buffer [$driver getInst]])} {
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

# port budgets follow the tree from here on
read_tree_constraints
estimate_parasitics -placement
tee -file $pnr_dir/reports/4_1_cts.skew.rpt {report_clock_skew -digits 1}
tee -file $pnr_dir/reports/4_1_cts.skew.rpt -append {report_clock_skew -hold -digits 1}
report_corner_timing 4_1_cts
report_cell_roles 4_1_cts

save_stage 4_1_cts
