source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 4_2_cts_repair
set_thread_count $route_threads
read_tree_constraints
set_wires_and_cells
set reports $pnr_dir/reports

# overflow of the last global route, from its final congestion table
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    fail "no final congestion table in the global route's output"
  }
  return $overflow
}

foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
tee -variable route_log [list global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose]
puts "overflow after the first global route: [route_overflow $route_log]"
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt -verbose]
check_placement -verbose
set overflow [route_overflow $route_log]

set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
}

estimate_parasitics -global_routing
tee -file $reports/5_1_global_route.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_timing 5_1_global_route
report_cell_roles 5_1_global_route

# worst setup into the enables of the SRAMs' own clock gates, read before detailed routing
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_gate_cell} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
if {[llength $gate_enables] == 0} {
  fail "no SRAM clock gate of $macro_gate_cell found"
}
tee -file $reports/5_1_sram_gate_enable.rpt [list report_checks -path_delay max -corner slow -to $gate_enables \
  -group_path_count 3 -format full_clock_expanded -digits 1]
set out [open $reports/5_1_global_route.route.rpt w]
puts $out "overflow $overflow"
puts $out "antenna_violations $antennas"
close $out
puts "overflow $overflow, antenna violations $antennas"

save_stage 5_1_global_route

# detailed routing starts only from a clean global route with timing nearly met
if {$overflow > $route_overflow_limit} {
  fail "global route overflows by $overflow tracks"
}
foreach {corner check} {slow max fast min} {
  set slack [worst_slack -$check -corner $corner]
  if {$slack < -$route_slack_limit} {
    fail [format "%s %s slack %.1f ps is beyond the %s ps allowed before detailed routing" $corner $check $slack $route_slack_limit]
  }
}
