# Revision B's database from its spliced DEF: the dont_touch marks come back from the connections' session, the router's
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

# dont_touch as the connections' session left it: the used spares released, every other mark kept
set block [ord::get_db_block]
set in [open $eco_dir/dont_touch.txt]
set marks {inst 0 net 0}
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line kind name
  # a name read from a DEF may keep the escapes of its brackets
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$object ne "NULL"} {
      break
    }
  }
  if {$object eq "NULL"} {
    fail "dont_touch $kind $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
  dict incr marks $kind
}
close $in
puts "dont_touch again on [dict get $marks inst] cells and [dict get $marks net] nets"

finish_layout final_eco
