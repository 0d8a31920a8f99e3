source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $top

# area from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "netlist cell area [um $cell_area] um2, macro area [um $macro_area] um2"
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
  puts "cell area taken as [um $cell_area] um2"
}

# L outline
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set box_area [expr {$l_area / (1.0 - $notch_width_share * $notch_height_share)}]
set height [snap_up [expr {sqrt($box_area / $aspect_ratio)}] $height_grid]
set width [snap_up [expr {$aspect_ratio * $height}] $width_grid]
set notch_x [expr {round($width * (1.0 - $notch_width_share) / $notch_x_grid) * $notch_x_grid}]
set notch_y [expr {round($height * (1.0 - $notch_height_share) / $notch_y_grid) * $notch_y_grid}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set outline [list 0 0 [um $width] 0 [um $width] [um $notch_y] [um $notch_x] [um $notch_y] [um $notch_x] [um $height] 0 [um $height]]

puts "outline W [um $width] um x H [um $height] um, W/H [format %.3f [expr {$width / $height}]]"
puts "notch x > [um $notch_x] um, y > [um $notch_y] um ([format %.1f [expr {100.0 * ($width - $notch_x) / $width}]]% of W x [format %.1f [expr {100.0 * ($height - $notch_y) / $height}]]% of H)"
puts "L area [um $l_area] um2, utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]%"

# rails on the notch's horizontal edge would lie half outside the die, so the short leg's rows stop a little below it
set core_top [expr {$notch_y - $notch_core_gap}]
set core [list 0 0 [um $width] 0 [um $width] [um $core_top] [um $notch_x] [um $core_top] [um $notch_x] [um $height] 0 [um $height]]
initialize_floorplan -die_area $outline -core_area $core -site $place_site
source $::env(TRACKS_TCL)

save_stage 2_1_floorplan
