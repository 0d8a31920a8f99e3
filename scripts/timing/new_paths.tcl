# The worst setup and hold paths through an ECO's cells at one corner and in one mode: through the outputs of the
# spares it uses, and from and to its new flops
read_db $::env(NEW_PATHS_DB)
set corner $::env(NEW_PATHS_CORNER)
define_corners $corner
foreach lib $::env(NEW_PATHS_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(NEW_PATHS_SDC)
read_spef -corner $corner $::env(NEW_PATHS_SPEF)
source $::env(NEW_PATHS_CONNECT)

set outputs {}
set flops {}
foreach name $eco_spares {
  set inst [get_cells $name]
  if {[llength [get_pins -quiet $name/CLK]]} {
    lappend flops $name
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend outputs $pin
  }
}
if {[llength $outputs] == 0} {
  puts "ERROR: no output pin among the ECO's spares"
  exit 1
}

set out [open $::env(NEW_PATHS_REPORT) w]
puts $out [format "%-6s %-6s %-6s %-14s %10s  %s" mode corner check through slack_ps path]
set selections [list gates [list -through $outputs] "from flops" [list -from $flops] \
  "into flops" [list -to [get_pins -of_objects [get_cells $flops] -filter "direction == input"]]]
set timed 0
foreach {check delay} {setup max hold min} {
  foreach {label selection} $selections {
    if {[llength [lindex $selection 1]] == 0} {
      continue
    }
    set worst {}
    foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $out [format "%-6s %-6s %-6s %-14s %10s  %s" $::env(NEW_PATHS_MODE) $corner $check $label none "no timed path"]
      continue
    }
    incr timed
    lassign $worst slack from to
    puts $out [format "%-6s %-6s %-6s %-14s %10.1f  %s -> %s" $::env(NEW_PATHS_MODE) $corner $check $label \
      [expr {$slack * 1.0}] $from $to]
  }
}
# the slowest transition on the nets that the ECO routed again, at their pins
if {[info exists ::env(NEW_PATHS_NETS)]} {
  set in [open $::env(NEW_PATHS_NETS)]
  set worst {0 none}
  foreach name [split [string trim [read $in]] "\n"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew ne "INF" && $slew > [lindex $worst 0]} {
          set worst [list $slew [get_full_name $pin] $name]
        }
      }
    }
  }
  close $in
  if {[lindex $worst 1] eq "none"} {
    puts $out "untimed: no slew on the ECO's nets"
  } else {
    puts $out [format "%-6s %-6s %-6s %-14s %10.1f  %s on %s" $::env(NEW_PATHS_MODE) $corner slew "rerouted nets" \
      [expr {[lindex $worst 0] * 1.0}] [lindex $worst 1] [lindex $worst 2]]
  }
}
# each spare output's transition, against the aim that the spare pitch is derived for
set aim [expr {[info exists ::env(NEW_PATHS_SLEW_AIM_PS)] ? $::env(NEW_PATHS_SLEW_AIM_PS) : 100.0}]
set above {}
set slowest {0 none}
foreach pin $outputs {
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > [lindex $slowest 0]} {
    set slowest [list $slew [get_full_name $pin]]
  }
  if {$slew > $aim} {
    lappend above [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
puts $out [format "%-6s %-6s %-6s %-14s %10.1f  %s; %d of %d above %.0f ps%s" $::env(NEW_PATHS_MODE) $corner slew \
  "spare outputs" [lindex $slowest 0] [lindex $slowest 1] [llength $above] [llength $outputs] $aim \
  [expr {[llength $above] ? ": [join $above {, }]" : ""}]]
if {$timed == 0} {
  puts $out "untimed: no path through the ECO's cells"
}
close $out
puts [exec cat $::env(NEW_PATHS_REPORT)]
