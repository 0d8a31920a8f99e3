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

# The port groups of dsp_clk were levelled on estimated wires after the tree, and routed wires move them apart
# again, so each group behind the latest at the slow corner gets as many trim buffers ahead of its buffer as the gap
# holds.
proc group_late {net} {
  set late {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend late [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
}

set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_port_*_buffer [$inst getName]] && ![string match *_feed_buffer [$inst getName]]} {
    lappend port_buffers $inst
  }
}
if {[llength $port_buffers] == 0} {
  fail "no port group buffers in the routed design"
}
set lates {}
foreach buffer $port_buffers {
  lappend lates [group_late [[$buffer findITerm Y] getNet]]
}
set latest [tcl::mathfunc::max {*}$lates]
foreach buffer $port_buffers late $lates {
  set trims [expr {int(round(($latest - $late) / $port_trim_step))}]
  puts [format "%-26s %6.1f ps at the slow corner, %.1f ps before the latest, %d trim buffers" [$buffer getName] \
    $late [expr {$latest - $late}] $trims]
  set box [$buffer getBBox]
  set dbu [$block getDbUnitsPerMicron]
  for {set trim 0} {$trim < $trims} {incr trim} {
    insert_buffer -buffer_cell $port_trim_buffer -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name clock_port_trim -net_name clock_port_trim \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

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
