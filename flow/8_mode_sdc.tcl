source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)

# the port budgets resolve against this layout's clock tree, so the written constraints name its registers
read_db $pnr_dir/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_sdc -no_timestamp $pnr_dir/${top}_$mode.sdc

record_runtime 8_sdc_$mode
