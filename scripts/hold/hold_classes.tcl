read_db $::env(HOLD_DB)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
define_corners $corner
foreach lib $::env(HOLD_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(RC_TCL)

# the flow leaves the scan enable free in the functional mode, so shift paths count there too
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef -corner $corner $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[string match DLL* $name]} {
    return lockup
  }
  if {$pin eq "SI"} {
    return scan_shift
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    return other
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} {
    return functional_unclocked
  }
  return functional_[get_full_name [lindex $clocks 0]]
}

# endpoints below a hold margin at this mode and corner, by class
set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sequential [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match DLL* [$master getName]]}]
  if {!$sequential} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {CLK clk SE}} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$mterm] slack_min]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    dict lappend endpoints [pin_class $iterm] [list [$inst getName]/$mterm $slack]
  }
}

# hold buffers by the class of the endpoints they feed
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} {
    continue
  }
  set classes {}
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      lappend classes port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$load findITerm CLK] ne "NULL" || [string match DLL* [$master getName]] \
          || [string match ICG* [$master getName]]} {
        lappend classes [pin_class $iterm]
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    dict incr buffers [lindex $classes 0]
  } else {
    dict incr buffers mixed
  }
}

set out [open $::env(HOLD_REPORT) w]
puts $out [format "%-6s %-6s %-24s %9s %12s %9s" mode corner class endpoints worst_ps buffers]
foreach class [lsort -unique [concat [dict keys $endpoints] [dict keys $buffers]]] {
  set count 0
  set worst {}
  if {[dict exists $endpoints $class]} {
    set items [dict get $endpoints $class]
    set count [llength $items]
    set worst [format %.1f [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]]
  }
  set buffered [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
  puts $out [format "%-6s %-6s %-24s %9d %12s %9d" $mode $corner $class $count $worst $buffered]
}
close $out
puts [exec cat $::env(HOLD_REPORT)]
