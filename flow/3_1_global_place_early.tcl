source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_scan_swap
set_thread_count $place_threads
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -random_seed $place_seed

save_stage 3_1_global_place_early
