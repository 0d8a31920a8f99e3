source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_macros
set outline [l_outline]
dict with outline {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign $supply_nets power ground
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $grid_straps {
  lassign $strap layer strap_width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch -offset $offset
}
foreach net [list $power $ground] column_offset [list 0 $bump_pitch] {
  for {set strap 0} {$strap < $bump_straps_per_column} {incr strap} {
    set offset [expr {$bump_offset + $column_offset + ($strap - ($bump_straps_per_column - 1) / 2.0) * $bump_strap_pitch - $bump_strap_width / 2.0}]
    add_pdn_stripe -grid core -layer M7 -width $bump_strap_width -pitch [expr {2 * $bump_pitch}] -offset $offset -nets $net
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# upright macros: core M5 straps cross their M4 supply pins
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo $macro_grid_halo
add_pdn_connect -grid macro_upright -layers {M4 M5}

# turned macros: their M4 supply pins run upright under the M5 straps, so the M6 straps reach them
# through stacked vias
define_pdn_grid -name macro_turned -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} -halo $macro_grid_halo
add_pdn_connect -grid macro_turned -layers {M4 M6}

pdngen

# supply pins and grid
check_supply_pins
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# share of each layer's tracks taken by straps
set report [open $pnr_dir/reports/grid_share.rpt w]
foreach layer_name {M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked 0.0
  foreach net_name $supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set across [expr {[$box xMax] - [$box xMin]}]
          set along [expr {[$box yMax] - [$box yMin]}]
        } else {
          set across [expr {[$box yMax] - [$box yMin]}]
          set along [expr {[$box xMax] - [$box xMin]}]
        }
        set tracks [expr {floor(($across + 2 * $reach) / double($pitch))}]
        set blocked [expr {$blocked + $tracks * $along}]
      }
    }
  }
  set l_area [expr {($width * $height - ($width - $notch_x) * ($height - $notch_y)) * $dbu * $dbu}]
  set share [expr {$blocked * $pitch / $l_area}]
  set line [format "%s straps take %.1f%% of the tracks" $layer_name [expr {100.0 * $share}]]
  puts $line
  puts $report $line
  if {$share > $max_strap_track_share} {
    fail "$layer_name straps take over [expr {round(100 * $max_strap_track_share)}]% of its tracks"
  }
}
close $report

save_stage 2_4_pdn
