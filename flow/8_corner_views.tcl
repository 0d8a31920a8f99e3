source [file join [file dirname [info script]] common.tcl]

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

# parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view.spef
read_spef -corner $corner $view.spef
puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# timing model
write_timing_model -corner $corner -library_name ${top}_$corner $view.lib

record_runtime 8_views_$corner
