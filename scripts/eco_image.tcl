read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names read from a DEF keep the escapes of its bus brackets
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "ERROR: no cell $name"
    exit 1
  }
  return $inst
}

# cells faint, the ECO's nets in one colour and the spares it uses in another
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set in [open $::env(IMAGE_NETS)]
set nets [split [string trim [read $in]] "\n"]
close $in
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    puts "ERROR: no net $name"
    exit 1
  }
  select -type Net -name [$net getName] -highlight 0
}
set spares 0
foreach name $::env(IMAGE_CELLS) {
  incr spares [select -type Inst -name [[find_inst $name] getName] -highlight 1]
}
if {$spares == 0} {
  puts "ERROR: none of the ECO's cells was found"
  exit 1
}

# the area that the ECO's cells and the pins of its nets span, with a margin
set xs {}
set ys {}
foreach name $::env(IMAGE_CELLS) {
  set inst_box [[find_inst $name] getBBox]
  lappend xs [$inst_box xMin] [$inst_box xMax]
  lappend ys [$inst_box yMin] [$inst_box yMax]
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    lappend xs [$inst_box xMin] [$inst_box xMax]
    lappend ys [$inst_box yMin] [$inst_box yMax]
  }
}
set margin [expr {$::env(IMAGE_MARGIN_UM) * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "area $area, [llength $nets] nets, $spares cells"
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  puts "ERROR: no image written"
  exit 1
}
