set run_start [clock milliseconds]
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first library sets the units, so a cell library leads and the SRAM views come last
read_liberty $::env(SYNTH_LIBS)

# wires of the reduced stack
read_lef -tech $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
flow_source $::env(KIT_DIR)/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and can be swapped for SDFH later
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# the hierarchy is kept across its borders only so that each cell carries the name of its top-level unit
set_keep_hierarchy -all -across
read_rtl -top $top {*}$::env(DESIGN_FILES)
link_design $top

# an instantiated clock gate stays even where its enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# synthesis
set start [clock milliseconds]
synthesize -stages $out/stages
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

write_netlist -flat -paths $out/$top.v
report_results
report_estimate

# cells by unit
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  set master [get_property $cell ref_name]
  incr cells($unit)
  set area($unit) [expr {[get_property $cell area] + ([info exists area($unit)] ? $area($unit) : 0.0)}]
  if {![info exists flops($unit)]} {
    set flops($unit) 0
  }
  if {[string match DFF* $master]} {
    incr flops($unit)
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    incr flavors($flavor)
  }
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-18s %8s %8s %12s" unit cells flops "area um2"]
set total 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-18s %8d %8d %12.2f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total $cells($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-18s %8d %8s %12.2f" total $total "" $total_area]
puts $report ""

# threshold voltage mix
set standard 0
foreach flavor {R L SL} {
  if {![info exists flavors($flavor)]} {
    set flavors($flavor) 0
  }
  incr standard $flavors($flavor)
}
foreach flavor {R L SL} {
  set share($flavor) [expr {100.0 * $flavors($flavor) / max(1, $standard)}]
  puts $report [format "%-18s %8d %7.1f%%" "${flavor}VT cells" $flavors($flavor) $share($flavor)]
}
puts $report ""
puts $report [format "%-18s %8.1f s" synthesis $seconds]
puts $report [format "%-18s %8.1f s" "whole run" [expr {([clock milliseconds] - $run_start) / 1000.0}]]
close $report

if {$share(SL) > $::env(SYNTH_SLVT_MAX_PCT)} {
  error "SLVT cells are [format %.1f $share(SL)]% of the standard cells, over the $::env(SYNTH_SLVT_MAX_PCT)% allowed"
}
