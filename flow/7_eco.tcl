source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 6_1_final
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

# cells and the pins of each net as they stand, to tell what the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental
repair_design

# a met end is left alone, since each repair call also pads the narrow ones
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/7_eco_route_drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1

filler_placement $fill_cells
check_placement -verbose
finish_layout 7_eco
