set corners {slow fast}

# a saved stage with the SS and FF views, after the tree
proc load_corners {name} {
  read_db $::pnr_dir/$name.odb
  define_corners {*}$::corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
}

proc estimate_from_rules {} {
  if {![info exists ::env(PNR_ESTIMATE_HOOK)] || $::env(PNR_ESTIMATE_HOOK) eq ""} {
    fail "PNR_ESTIMATE_HOOK is not set: tools/tools.mk names the hook that gives the estimates the extraction rules"
  }
  set ::estimate_rules_file $::env(RCX_RULES)
  source $::env(PNR_ESTIMATE_HOOK)
}

proc set_wires_and_cells {} {
  source $::env(RC_TCL)
  # Estimates on placed wires forecast the extraction from its rules, which the place-and-route tool takes through
  # the hook that PNR_ESTIMATE_HOOK names. Without them the estimate took its values from the LEF, set_wire_rc for
  # clock nets had no effect on it, and the dsp_clk registers' mean arrival read 686 ps at SS after the tree against
  # 646 ps on the routed layout (route-5). With the rules it read 647 ps.
  estimate_from_rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells

  # Shift paths get hold repair too, so the scan enable is left free in the flow. Sign-off holds it constant in
  # both modes, so its own paths stay untimed here.
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -from [get_ports $::scan_enable_port]

  # The port budgets count from the register whose clock arrival lies nearest the mean (-reference_pin). With both
  # corners in one session, that register's latency at the fast corner is the slow corner's, so hold at the ports
  # read hundreds of ps wrong, and repair put 293 hold buffers on the ch_ outputs that sign-off, one corner a
  # session, does not ask for. These sessions leave the ports' hold alone; the fast corner's own sessions
  # (fast_hold_stage) time and repair it as sign-off does.
  if {[llength $::corners] > 1} {
    set data_inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $::clock_ports} {
        lappend data_inputs $port
      }
    }
    set_false_path -hold -from $data_inputs
    set_false_path -hold -to [all_outputs]
  }
}

# setup and hold at each corner, in ps
proc report_corner_timing {stage} {
  set out [open $::pnr_dir/reports/$stage.timing.rpt w]
  set header [format "%-8s %12s %14s %12s %14s" corner setup_wns setup_tns hold_wns hold_tns]
  puts $out $header
  puts $header
  foreach corner $::corners {
    set line [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $out $line
    puts $line
  }
  # With both corners in one session the port budgets' reference register keeps the slow corner's latency at the
  # fast one, so the fast row is wrong for port paths. The stages with FF alone time them as sign-off does.
  if {[llength $::corners] > 1} {
    set note "note: fast corner's port paths timed against the slow reference latency; port hold is not timed here"
    puts $out $note
    puts $note
  }
  close $out
}

# cells by role; a cell counts as a clock cell when it drives a clock net
proc report_cell_roles {stage} {
  set block [ord::get_db_block]
  set counts [dict create clock_buffer 0 clock_inverter 0 hold_buffer 0 buffer 0 inverter 0 filler 0 tap 0 other 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      set role filler
    } elseif {$master eq $::tap_master} {
      set role tap
    } elseif {[string match *BUF* $master] || [string match HB* $master]} {
      if {$clock} {
        set role clock_buffer
      } elseif {[string match $::hold_buffer_names [lindex [split [$inst getName] /] end]]} {
        set role hold_buffer
      } else {
        set role buffer
      }
    } elseif {[string match *INV* $master]} {
      set role [expr {$clock ? "clock_inverter" : "inverter"}]
    } else {
      set role other
    }
    dict incr counts $role
  }
  set out [open $::pnr_dir/reports/$stage.cells.rpt w]
  dict for {role count} $counts {
    set line [format "%-15s %7d" $role $count]
    puts $out $line
    puts $line
  }
  close $out
}

# the router's checker afresh on the whole layout; its report lists one violation a block
proc count_route_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    fail "the router's checker wrote no report $report"
  }
  set in [open $report]
  set text [read $in]
  close $in
  set count [regexp -all -line {^violation type:} $text]
  if {$count != [regexp -all -line {^\s*bbox = } $text]} {
    fail "unparsed lines in $report"
  }
  return $count
}

# checks, the stage's database and the final files, then timing on extracted wires
proc finish_layout {stage} {
  set reports $::pnr_dir/reports
  global_connect
  check_supply_pins
  foreach net $::supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
  set antennas [check_antennas -report_file $reports/$stage.antennas.rpt]
  set violations [count_route_violations $reports/$stage.drc.rpt]
  set out [open $reports/$stage.route.rpt w]
  puts $out "router_violations $violations"
  puts $out "antenna_violations $antennas"
  close $out
  puts "router violations $violations, antenna violations $antennas"

  # the router's patches go with extraction, so the files are written first
  save_stage $stage
  write_db $::pnr_dir/final.odb
  write_def $::pnr_dir/final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::physical_only_cells {
        if {[string match $pattern [$master getName]]} {
          lappend physical_only [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical_only $::pnr_dir/final.v

  # each corner reads the parasitics on its own, as sign-off does
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::pnr_dir/final.spef
  foreach corner $::corners {
    read_spef -corner $corner $::pnr_dir/final.spef
  }
  tee -file $reports/$stage.limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $reports/$stage.skew.rpt {report_clock_skew -digits 1}
  tee -file $reports/$stage.skew.rpt -append {report_clock_skew -hold -digits 1}
  report_corner_timing $stage
  report_cell_roles $stage
  record_runtime $stage
}

# cells and the pins of each net as they stand, to tell what a repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}

# After a repair on a routed layout only new and resized cells move in legalization, and the nets whose pins
# changed or moved lose their wires and are routed again.
proc legalize_and_reroute {before stage} {
  lassign $before cells_before pins_before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::pnr_dir/reports/${stage}_route_drc.rpt -droute_end_iter $::route_end_iteration \
    -or_seed $::route_seed -verbose 1
}

# Hold at the fast corner alone, with the scan enable at 0 as sign-off holds it in the functional mode: with it free,
# the timer read the D-pin hold of the FFT lanes' MAC registers 36 ps better, and -21.9 ps stayed at FF. One corner a
# session also gives the port budgets' reference register its own latency, so the ports' hold is timed here.
proc fast_hold_stage {from stage} {
  set ::corners {fast}
  read_db $::pnr_dir/$from.odb
  define_corners fast
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set_thread_count $::route_threads
  read_tree_constraints
  set_wires_and_cells
  set_case_analysis 0 [get_ports $::scan_enable_port]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  report_corner_timing ${stage}_before

  set before [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  if {[worst_slack -min] < $::eco_hold_margin} {
    repair_timing -hold -hold_margin $::eco_hold_margin
  }
  legalize_and_reroute $before $stage

  filler_placement $::fill_cells
  check_placement -verbose
  finish_layout $stage
}
