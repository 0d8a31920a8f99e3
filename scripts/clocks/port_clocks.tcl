read_db $::env(PORT_CLOCKS_DB)
set corner $::env(PORT_CLOCKS_CORNER)
define_corners $corner
foreach lib $::env(PORT_CLOCKS_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCKS_SDC)
if {[info exists ::env(PORT_CLOCKS_SPEF)] && $::env(PORT_CLOCKS_SPEF) ne ""} {
  read_spef -corner $corner $::env(PORT_CLOCKS_SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

source [file join [file dirname [file normalize [info script]]] .. .. flow port_registers.tcl]

# arrival as the middle of the early and the late latency, in ps
proc arrival {pin} {
  set pin [get_pins $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set out [open $::env(PORT_CLOCKS_REPORT) w]
set rows {}
foreach clock {dsp_clk hclk} {
  set all {}
  foreach group $port_groups {
    lassign $group name group_clock direction patterns
    if {$group_clock ne $clock} {
      continue
    }
    set times {}
    foreach pin [port_registers $direction $patterns] {
      # an ECO's new flops are measured against the others, not among them
      if {[info exists ::env(PORT_CLOCKS_EXTRA_$clock)] && [lindex [split $pin /] 0] in $::env(PORT_CLOCKS_EXTRA_$clock)} {
        continue
      }
      set time [arrival $pin]
      lappend times $time
      if {[lsearch -exact -index 1 $all $pin] < 0} {
        lappend all [list $name $pin $time]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $clock $name [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  if {[llength $all] == 0} {
    puts "ERROR: no port registers on $clock"
    exit 1
  }
  set total 0.0
  foreach entry $all {
    set total [expr {$total + [lindex $entry 2]}]
  }
  set mean [expr {$total / [llength $all]}]

  # sign-off measures the port registers against the mean of all the clock's registers
  set register_times {}
  foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
    lappend register_times [arrival [get_full_name $pin]]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]
  set register_gap 0.0
  foreach entry $all {
    set register_gap [expr {max($register_gap, abs([lindex $entry 2] - $register_mean))}]
  }
  lappend rows [list $clock registers [llength $register_times] $register_gap $register_mean {} {}]

  set worst {}
  set worst_gap -1
  foreach entry $all {
    set gap [expr {abs([lindex $entry 2] - $mean)}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst $entry
    }
  }
  lappend rows [list $clock all [llength $all] [lindex $worst 2] $mean $worst_gap [lindex $worst 1]]

  # registers named on their own (an ECO's new flops), against the port registers' mean and spread
  if {[info exists ::env(PORT_CLOCKS_EXTRA_$clock)]} {
    foreach name $::env(PORT_CLOCKS_EXTRA_$clock) {
      set pins [get_pins -quiet $name/CLK]
      if {[llength $pins] != 1} {
        puts "ERROR: no clock pin $name/CLK"
        exit 1
      }
      set time [arrival [get_full_name $pins]]
      # the bound is the clock's port-register figure that sign-off gave, from the mean of all its registers
      if {![info exists ::env(PORT_CLOCKS_EXTRA_LIMIT)] || $::env(PORT_CLOCKS_EXTRA_LIMIT) eq ""} {
        puts "ERROR: PORT_CLOCKS_EXTRA_LIMIT is not set"
        exit 1
      }
      lappend rows [list $clock extra 1 $time $register_mean [expr {abs($time - $register_mean)}] $name \
        $::env(PORT_CLOCKS_EXTRA_LIMIT) [expr {abs($time - $mean)}] $worst_gap]
    }
  }
}

puts $out [format "%-6s %-8s %-9s %6s %9s %9s %9s" corner clock group count min_ps mean_ps max_ps]
foreach row $rows {
  lassign $row clock name count low mean high pin
  if {$name eq "registers"} {
    puts $out [format "%-6s %-8s %-9s %6d %9s %9.1f %9s  port registers up to %.1f ps from the mean of all registers" \
      $corner $clock $name $count {} $mean {} $low]
  } elseif {$name eq "extra"} {
    lassign $row clock name count time mean gap pin limit port_gap port_widest
    puts $out [format "%-6s %-8s %-9s %6d %9s %9.1f %9s  %s at %.1f ps, %.1f ps from the mean of all registers, %s the port-register figure %.1f (%.1f from the port registers' mean, whose widest other is %.1f)" \
      $corner $clock $name $count {} $mean {} $pin $time $gap [expr {$gap <= $limit ? "within" : "BEYOND"}] $limit \
      $port_gap $port_widest]
  } elseif {$name eq "all"} {
    puts $out [format "%-6s %-8s %-9s %6d %9s %9.1f %9s  skew %.1f ps at %s (%.1f)" $corner $clock $name $count {} $mean {} $high $pin $low]
  } else {
    puts $out [format "%-6s %-8s %-9s %6d %9.1f %9.1f %9.1f" $corner $clock $name $count $low $mean $high]
  }
}
close $out
puts [exec cat $::env(PORT_CLOCKS_REPORT)]
