source [file join [file dirname [file normalize [info script]]] hold_classes.tcl]

# each hold buffer with its class and the endpoints it feeds
set out [open $::env(HOLD_BUFFER_LIST) w]
foreach inst [$block getInsts] {
  if {![string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} {
    continue
  }
  set classes {}
  set ends {}
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend classes port
      lappend ends [$bterm getName]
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
        lappend ends [$load getName]/[[$iterm getMTerm] getName]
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
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $class [join [lsort -unique $ends] " "]] \t]
}
close $out
