source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir closure.tcl]

# The ECO stage moves the port registers' clocks by its trims, and its session, with both corners, leaves the ports'
# hold alone, so hold at the fast corner alone is repaired once more last.
fast_hold_stage 7_eco 7_2_eco_fast_hold
