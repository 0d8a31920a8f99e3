# The worst setup paths of one mode at one corner on the routed layout with its extraction: a line a path with its
# slack, start, end, cell count and the hold buffers on it, and the whole report of each path under the margin.
read_db $::env(SETUP_DB)
set corner $::env(SETUP_CORNER)
define_corners $corner
foreach lib $::env(SETUP_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
read_spef -corner $corner $::env(SETUP_SPEF)
set count $::env(SETUP_PATHS)
set margin $::env(SETUP_MARGIN)
set hold_pattern $::env(SETUP_HOLD_NAMES)

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "ERROR: no setup paths found"
  exit 1
}
# up to the count from each path group, so the worst of all are taken here
set paths [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 [expr {$count - 1}]]
set paths [lmap entry $paths {lindex $entry 1}]
set out [open $::env(SETUP_REPORT) w]
puts $out [format "%-6s %-6s %9s %6s %6s  %s" mode corner slack_ps cells holds "start -> end"]
set under {}
foreach path $paths {
  set slack [get_property $path slack]
  set cells 0
  set holds 0
  set last {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    if {$inst eq "" || $inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ne $last} {
      incr cells
      if {[string match $hold_pattern [lindex [split $name /] end]]} {
        incr holds
      }
      set last $name
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-6s %-6s %9.1f %6d %6d  %s -> %s" $::env(SETUP_MODE) $corner $slack $cells $holds $start $end]
  if {$slack < $margin} {
    lappend under $end
  }
}
close $out
foreach end $under {
  report_checks -path_delay max -to [get_pins $end] -fields {slew cap fanout} -digits 1 >> $::env(SETUP_REPORT).paths
}
puts "worst setup: [llength $paths] paths, [llength $under] under $margin ps"
