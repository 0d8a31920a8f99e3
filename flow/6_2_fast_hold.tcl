source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

# The flow leaves the scan enable free so that shift paths get hold repair too, and with it free the timer read the
# D-pin hold of the FFT lanes' MAC registers 36 ps better than with scan_en at 0, as sign-off holds it in the
# functional mode, so -21.9 ps stayed at FF. Hold is repaired once more here with scan_en at 0 and the fast corner
# alone loaded, as sign-off times it.
set corners {fast}
read_db $pnr_dir/6_1_final.odb
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_thread_count $route_threads
read_tree_constraints
set_wires_and_cells
set_case_analysis 0 [get_ports $scan_enable_port]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corner_timing 6_2_fast_hold_before

set before [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
legalize_and_reroute $before 6_2_fast_hold

filler_placement $fill_cells
check_placement -verbose
finish_layout 6_2_fast_hold
