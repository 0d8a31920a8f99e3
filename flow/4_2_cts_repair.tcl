source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 4_1_scan_order
set_thread_count $cts_threads
read_tree_constraints
set_wires_and_cells

# the spare flops, free while the tree was built, are held from here on
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_flops [$inst getName]
  }
}
if {[llength $spare_flops] == 0} {
  fail "no spare flops found"
}
set_dont_touch [get_cells $spare_flops]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $pnr_dir/reports/4_2_cts_repair.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_timing 4_2_cts_repair
report_cell_roles 4_2_cts_repair

save_stage 4_2_cts_repair
