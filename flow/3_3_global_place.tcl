source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch
set_thread_count $place_threads
read_constraints $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the multiply-accumulate trees of the FFT engine overflowed global routing at densities of 0.50 (18 tracks) and 0.42 (3 tracks)
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed

save_stage 3_3_global_place
