# Revision B's connections on a copy of release 1.3's routed database: the spares that the patch uses are released
# from dont_touch and joined to their nets, the roots are moved onto the patch, and every net whose pins change
# loses its wires, to be routed again. No cell is added, removed, moved or resized.
source [file join [file dirname [info script]] .. .. flow common.tcl]
set eco_dir $::env(ECO_DIR)

read_db $::env(ECO_START_DB)
read_libraries
source $::env(ECO_CONNECT)
set block [ord::get_db_block]

# cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "new net $name is in the database already"
  }
  odb::dbNet_create $block $name
}
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  $inst setDoNotTouch 0
}

set changed [dict create]
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    fail "connection $connection names what the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL"} {
    if {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
      fail "$inst_name/$pin is on supply net [$old getName]"
    }
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name $net
}

# every net whose pins changed is routed again, and only those
set out [open $eco_dir/changed_nets.txt w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getSWires]]} {
    fail "changed net $name has special wires"
  }
  puts $out $name
}
close $out

# the edits moved and changed no cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail "cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "cell $name was moved or resized"
  }
  dict unset before $name
}
if {[dict size $before]} {
  fail "cells removed: [dict keys $before]"
}

# the marks that a DEF does not carry, for the database written from the spliced DEF
set out [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

puts "eco connections: [llength $eco_connections] pins, [llength $eco_new_nets] new nets, [dict size $changed] nets to route"
write_db $eco_dir/1_connect.odb
write_def $eco_dir/1_connect.def
record_runtime 1_connect
