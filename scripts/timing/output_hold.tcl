read_db $::env(OUTPUT_HOLD_DB)
set mode $::env(OUTPUT_HOLD_MODE)
set corner $::env(OUTPUT_HOLD_CORNER)
define_corners $corner
foreach lib $::env(OUTPUT_HOLD_LIBS) {
  read_liberty -corner $corner $lib
}

# The output budgets count from the register nearest the clock's mean arrival as the constraints are read, so the
# parasitics are read first. Read after the constraints, they left route-7's budgets on a register 5 ps later than
# the one nearest the mean on the extracted wires. They are read again afterwards, since the constraints' loads are
# otherwise timed on the nets' earlier models.
read_spef -corner $corner $::env(OUTPUT_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OUTPUT_HOLD_SDC)
read_spef -corner $corner $::env(OUTPUT_HOLD_SPEF)

set names [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
if {[llength $names] == 0} {
  puts "ERROR: no output ports"
  exit 1
}

# worst hold slack to each output, or untimed where the mode's constraints time none
set out [open $::env(OUTPUT_HOLD_REPORT) w]
puts $out [format "%-6s %-6s %-16s %10s  %s" mode corner output hold_ps start]
foreach name $names {
  set paths [find_timing_paths -to [get_ports $name] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-6s %-6s %-16s %10s  %s" $mode $corner $name untimed -]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-6s %-6s %-16s %10.1f  %s" $mode $corner $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
puts $out "end [llength $names] outputs"
close $out
puts [exec cat $::env(OUTPUT_HOLD_REPORT)]
