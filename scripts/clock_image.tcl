read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# macro outlines and the clock nets only: the tree's own nets in one colour, the groups' branches in another
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set tree [select -type Net -name clknet* -highlight 0]
set branches [select -type Net -name clock_* -highlight 1]
if {$tree == 0 || $branches == 0} {
  puts "ERROR: no clock nets to draw ($tree tree nets, $branches branch nets)"
  exit 1
}
puts "$tree tree nets, $branches branch nets drawn"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  puts "ERROR: no image written"
  exit 1
}
