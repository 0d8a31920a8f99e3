source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width
global_connect
check_supply_pins

# every row keeps its taps; report the widest step between them
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set widest 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [lsort -integer [dict get [dict merge [dict create [$box yMin] {}] $taps_by_row] [$box yMin]]]
  set inside {}
  foreach x $xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend inside $x
    }
  }
  if {[llength $inside] == 0} {
    fail "row [$row getName] has no tap"
  }
  if {[$box xMax] - [$box xMin] < $min_row_width * $dbu} {
    incr short_rows
  }
  set previous [$box xMin]
  foreach x [concat $inside [$box xMax]] {
    set widest [expr {max($widest, $x - $previous)}]
    set previous $x
  }
}
puts [format "%d taps, widest step along a row %.1f um, %d rows under %.0f um" \
  [llength [join [dict values $taps_by_row]]] [expr {double($widest) / $dbu}] $short_rows $min_row_width]

save_stage 2_5_taps
