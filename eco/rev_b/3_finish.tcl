# Revision B's database from its spliced DEF: the spares left unused are held by dont_touch again, the router's
# checker and the antenna check run on the whole layout, and the final files and extraction are written as the
# flow writes them.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join $flow_dir closure.tcl]
set eco_dir $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco_dir/spliced.def
define_corners {*}$::corners
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(ECO_THREADS)
read_tree_constraints
set_wires_and_cells

source $::env(ECO_CONNECT)
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[string match $::spare_prefix* [$inst getName]] && [$inst getName] ni $eco_spares} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spares used: [llength $eco_spares], spares held by dont_touch: $held"

finish_layout final_eco
