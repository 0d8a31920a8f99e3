source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

set corner $::env(VIEW_CORNER)
set view $pnr_dir/${top}_$corner

# one corner alone, so that each model keeps its own clock-to-output
read_db $pnr_dir/final.odb
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
source $::env(RC_TCL)

# The port budgets count from the register clock pin that the SDC's at_mean_arrival picked as it was read, before
# the parasitics, so the pins are taken now and their arrivals after extraction.
if {[info commands at_mean_arrival] eq ""} {
  fail "the constraints did not define at_mean_arrival"
}
set references {}
foreach clock [all_clocks] {
  set reference [lindex [at_mean_arrival [get_name $clock]] 3]
  if {$reference eq {}} {
    fail "clock [get_name $clock] has no reference register"
  }
  dict set references [get_name $clock] $reference
}

# parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view.spef
read_spef -corner $corner $view.spef
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# timing model
write_timing_model -corner $corner -library_name ${top}_$corner $view.lib

# port paths and clock references
set out [open $view.ports w]
puts $out "# port paths of $top at $corner in the functional mode, from the routed netlist and its SPEF, in ps"
dict for {clock_name reference} $references {
  puts $out [format "clock %s reference %s early %.1f late %.1f mean %.1f" $clock_name [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [mean_clock_arrival $clock_name]]
}
dict for {name entry} [port_slacks] {
  lassign $entry direction setup hold
  puts $out [format "port %s %s %s %s" $name $direction [slack_text $setup] [slack_text $hold]]
}
close $out

record_runtime 8_views_$corner
