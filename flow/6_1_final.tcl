source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

load_corners 5_2_detail_route
set_thread_count $place_threads
read_tree_constraints
set_wires_and_cells

filler_placement $fill_cells
check_placement -verbose
finish_layout 6_1_final
