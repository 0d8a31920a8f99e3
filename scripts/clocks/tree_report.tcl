read_db $::env(TREE_REPORT_DB)
set corner $::env(TREE_REPORT_CORNER)
define_corners $corner
foreach lib $::env(TREE_REPORT_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(TREE_REPORT_SDC)
read_spef -corner $corner $::env(TREE_REPORT_SPEF)
set slew_limit $::env(TREE_REPORT_SLEW_LIMIT)
set block [ord::get_db_block]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at [get_full_name $pin]"
  }
  return $value
}

proc percentile {sorted share} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($share * [llength $sorted])))}]]
}

set out [open $::env(TREE_REPORT_OUT) w]
puts $out "# $corner, [file tail $::env(TREE_REPORT_DB)], extracted"
puts $out [join {clock pins mean_late min p5 p95 max mean_mid} "\t"]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

proc register_pins {pins} {
  return [lmap pin $pins {
    if {[dict exists $::macros [get_full_name [get_property $pin instance]]]} continue
    set pin
  }]
}

# register arrivals, late and as the middle of early and late as the port-skew figures use
foreach clock {dsp_clk hclk} {
  set late {}
  set middle {}
  foreach pin [register_pins [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]]] {
    set value [number $pin arrival_max_rise]
    lappend late $value
    lappend middle [expr {($value + [number $pin arrival_min_rise]) / 2.0}]
  }
  if {[llength $late] == 0} {
    fail "no registers on $clock"
  }
  set sorted [lsort -real $late]
  puts $out [join [list $clock [llength $late] \
    [format %.1f [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]] \
    [format %.1f [lindex $sorted 0]] [format %.1f [percentile $sorted 0.05]] [format %.1f [percentile $sorted 0.95]] \
    [format %.1f [lindex $sorted end]] [format %.1f [expr {[tcl::mathop::+ {*}$middle] / double([llength $middle])}]]] "\t"]
}

# slew at the registers' and the SRAMs' clock pins
set register_pins [register_pins [get_pins [all_registers -clock_pins]]]
set macro_pins [lmap name [dict keys $macros] {get_pins $name/clk}]
if {[llength $macro_pins] == 0} {
  fail "no SRAM clock pins"
}
puts $out ""
puts $out [join {pins count worst_slew worst_pin limit verdict} "\t"]
set failed 0
foreach {kind pins} [list registers $register_pins srams $macro_pins] {
  set worst -1
  set worst_pin {}
  foreach pin $pins {
    set slew [expr {max([number $pin slew_max_rise], [number $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$slew_limit eq "none"} {
    set verdict -
  } else {
    set verdict [expr {$worst <= $slew_limit ? "pass" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $out [join [list $kind [llength $pins] [format %.1f $worst] $worst_pin $slew_limit $verdict] "\t"]
}
close $out
exit $failed
