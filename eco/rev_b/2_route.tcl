# Routing of the changed nets alone, in a scratch session from the DEF: every other net is made special, with its
# wires as special shapes, so that the router keeps it as it is and routes round it. Only the changed nets' wiring
# is taken from this session into revision B's DEF.
source [file join [file dirname [info script]] .. .. flow common.tcl]
set eco_dir $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $eco_dir/1_connect.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set in [open $eco_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in

# held nets: their wires become special shapes, vias included
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      # the shape is the via's outline; its origin lies where the via's own outline puts it
      set box [$shape getBox]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
        NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, $shapes shapes made special"

# the changed nets route below M6, so that M6, M7 and their vias keep every shape
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
set_thread_count $::env(ECO_THREADS)
global_route -verbose
detailed_route -output_drc $eco_dir/reports/2_route_drc.rpt -bottom_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 1] -verbose 1
write_def $eco_dir/2_route.def
record_runtime 2_route
