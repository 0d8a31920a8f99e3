source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_macros
set outline [l_outline]
dict with outline {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rails on the die's bottom and top edges would lie half outside it, so the rows along those edges go
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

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
for {set strap 0} {$strap < $bump_straps_per_column} {incr strap} {
  set net [lindex [list $power $ground] [expr {$strap % 2}]]
  set offset [expr {$bump_offset + ($strap - ($bump_straps_per_column - 1) / 2.0) * $bump_strap_pitch - $bump_strap_width / 2.0}]
  # without -extend_to_boundary the straps end 9 nm beyond the die's bottom and top edges
  add_pdn_stripe -grid core -layer M7 -width $bump_strap_width -pitch $bump_pitch -offset $offset -nets $net \
    -extend_to_boundary
}
# The FFT banks at the short leg's right edge lie 40 um of strap from the nearest VSS bump, while a VDD bump sits at
# each of them, and they dropped 3% on VSS against 1.9% on VDD. Extra VSS straps between the last bundle and the edge
# share that current, and join the fed straps through M6.
for {set strap 0} {$strap < $edge_ground_straps} {incr strap} {
  set offset [expr {$width - $edge_strap_margin - $strap * $bump_strap_pitch - $bump_strap_width}]
  add_pdn_stripe -grid core -layer M7 -width $bump_strap_width -pitch $bump_pitch -offset $offset -nets $ground \
    -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# macros stand upright, so core M5 straps cross their M4 supply pins
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo $macro_grid_halo
add_pdn_connect -grid macro_upright -layers {M4 M5}

# The FFT banks stand in the short leg, 40 um of strap from their nearest VSS bumps, and with the core's M5 straps
# alone one or two straps of each net crossed a bank's thin M4 supply stripes. Straps of their own at a finer pitch
# take the bank's current up to M6 over its whole width.
define_pdn_grid -name fft_bank -voltage_domains CORE -macro -cells $fft_bank_master -orient {R0 MY MX R180} \
  -halo $macro_grid_halo
lassign $fft_bank_straps strap_layer strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid fft_bank -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid fft_bank -layers {M4 M5}
add_pdn_connect -grid fft_bank -layers {M5 M6}

pdngen

# supply pins and grid
check_supply_pins
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# every supply shape inside the L
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set outside {}
foreach net_name $supply_nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
          || ([$box xMax] > $notch_left && [$box yMax] > $notch_bottom)} {
        lappend outside [format "%s (%s %s) (%s %s)" $net_name [um [expr {double([$box xMin]) / $dbu}]] \
          [um [expr {double([$box yMin]) / $dbu}]] [um [expr {double([$box xMax]) / $dbu}]] [um [expr {double([$box yMax]) / $dbu}]]]
      }
    }
  }
}
if {[llength $outside] > 0} {
  fail "[llength $outside] supply shapes reach outside the die, first [lrange $outside 0 4]"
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
