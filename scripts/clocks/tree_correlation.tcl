# Arrivals along the dsp_clk tree at one corner, level by level, from a saved layout with either estimated wires (no
# SPEF given; with the extraction rules if TREE_RULES names them) or extracted parasitics. Each line is a tree cell or a register's clock pin with
# its depth below the clock port, the late rise arrival at its input and output, the load capacitance and wire
# length of the net it drives, and that net's routed length by layer where it is routed. tree_correlation.py joins
# two such reports and writes the table by level.
read_db $::env(TREE_DB)
set corner $::env(TREE_CORNER)
define_corners $corner
foreach lib $::env(TREE_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
# the tree's nets count as clock nets, with the clock wire's resistance and capacitance, once the clock is propagated
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set source extracted
} else {
  # as the flow estimates: with the extraction rules where given, else from the LEF as before they were read
  source $::env(RC_TCL)
  set rules [expr {[info exists ::env(TREE_RULES)] ? $::env(TREE_RULES) : ""}]
  if {$rules ne ""} {
    set ::estimate_rules_file $rules
    source $::env(PNR_ESTIMATE_HOOK)
    set source "estimated with the extraction rules"
  } else {
    set source "estimated from the LEF"
  }
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "ERROR: no arrival at $pin"
    exit 1
  }
  return $value
}

# routed length of a net's wire by layer, in um, from its wire's paths
proc routed_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer {}
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {$last ne {}} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths $layer $length
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        dict incr lengths via 1
        set last {}
        set point [$decoder getPoint]
        set last $point
        set layer [[$decoder getLayer] getName]
      }
  }
  return $lengths
}

set out [open $::env(TREE_REPORT) w]
puts $out "# $corner, $source, [file tail $::env(TREE_DB)]"
puts $out [join {kind name depth in_ps out_ps load_ff hpwl_um routed} "\t"]
set root [[$block findBTerm dsp_clk] getNet]
set pending [list [list $root 0]]
set registers 0
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set out_net NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set out_net [$other getNet]
        set out_pin [$inst getName]/[[$other getMTerm] getName]
      }
    }
    if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
      # a tree cell: buffer, inverter or clock gate
      set box [$out_net getTermBBox]
      set hpwl [expr {double([$box getDX] + [$box getDY]) / $dbu}]
      set load [sta::Net_capacitance [sta::find_net [$out_net getName]] [sta::cmd_corner] max]
      set lengths [routed_lengths $out_net]
      set routed [join [lmap {layer length} $lengths {
        expr {$layer eq "via" ? "via=$length" : [format "%s=%.1f" $layer [expr {double($length) / $dbu}]]}
      }] ,]
      puts $out [join [list cell $master:[$inst getName] $depth [format %.2f [arrival $pin]] \
        [format %.2f [arrival $out_pin]] [format %.3f [expr {$load * 1e15}]] [format %.1f $hpwl] $routed] "\t"]
      lappend pending [list $out_net [expr {$depth + 1}]]
    } elseif {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      puts $out [join [list sink $master:$pin $depth [format %.2f [arrival $pin]] {} {} {} {}] "\t"]
      incr registers
    }
  }
}
close $out
if {$registers == 0} {
  puts "ERROR: no clock pins found below dsp_clk"
  exit 1
}
puts "tree correlation: $registers clock pins below dsp_clk written to $::env(TREE_REPORT)"
