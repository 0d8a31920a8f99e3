source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
set_thread_count $other_threads
read_constraints $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $pnr_dir/reports

# every endpoint constrained
tee -variable ::unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $::unconstrained -> verb count]} {
  fail "$count unconstrained endpoints"
}

# worst paths, WNS and TNS at the slow corner
tee -file $reports/place_timing.rpt [list report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap input_pins fanout} -digits 3]
tee -file $reports/place_summary.rpt {report_wns -digits 3}
tee -file $reports/place_summary.rpt -append {report_tns -digits 3}
tee -file $reports/place_summary.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# FFT read paths, from each bank's read data to the first register
set out [open $reports/fft_read_paths.rpt w]
puts $out [format "%-28s %9s %8s  %s" bank "slack_ps" "wire_um" endpoint]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [fft_bank $bank]
  set paths [find_timing_paths -through [get_pins $macro/rd_out*] -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed read path from $macro"
  }
  set path [lindex $paths 0]
  set through {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match $macro/rd_out* $pin]} {
      set through $pin
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set pin_box [[$block findITerm $through] getBBox]
  set end_box [[$block findITerm $endpoint] getBBox]
  set wire [expr {(abs([$pin_box xCenter] - [$end_box xCenter]) + abs([$pin_box yCenter] - [$end_box yCenter])) / double($dbu)}]
  set line [format "%-28s %9.1f %8.1f  %s" $macro [get_property $path slack] $wire $endpoint]
  puts $out $line
  puts $line
}
close $out

# cells and area
set counts [dict create tap 0 buffer 0 inverter 0 scan_flop 0 lockup_latch 0 clock_gate 0 tie 0 logic 0 macro 0]
set areas [dict create]
dict for {kind count} $counts {
  dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$name eq $tap_master} {
    set kind tap
  } elseif {[string match SDF* $name]} {
    set kind scan_flop
  } elseif {$name eq $lockup_master} {
    set kind lockup_latch
  } elseif {[string match *BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } elseif {[string match *INV* $name]} {
    set kind inverter
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set out [open $reports/place_cells.rpt w]
set placed 0
set placed_area 0.0
dict for {kind count} $counts {
  set line [format "%-13s %7d %10.1f um2" $kind $count [dict get $areas $kind]]
  puts $out $line
  puts $line
  if {$kind ne "macro"} {
    incr placed $count
    set placed_area [expr {$placed_area + [dict get $areas $kind]}]
  }
}
set line [format "%-13s %7d %10.1f um2" "placed cells" $placed $placed_area]
puts $out $line
puts $line
close $out
report_design_area
record_runtime 3_5_place_timing
