source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 5_1_global_route
set_thread_count $route_threads
read_tree_constraints
set_wires_and_cells
set reports $pnr_dir/reports

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1

set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
  set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
}

set violations [count_route_violations $reports/5_2_route_drc.rpt]
set out [open $reports/5_2_detail_route.route.rpt w]
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
close $out
puts "router violations $violations, antenna violations $antennas"

# the router's patches go with extraction, so the database is written first
save_stage 5_2_detail_route

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corner_timing 5_2_detail_route
report_cell_roles 5_2_detail_route
record_runtime 5_2_detail_route
