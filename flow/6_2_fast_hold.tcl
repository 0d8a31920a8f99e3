source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

# hold at the fast corner alone, before the ECO stage
fast_hold_stage 6_1_final 6_2_fast_hold
