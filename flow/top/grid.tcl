# Top power grid

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set block_width [expr {[$die xMax] / double($dbu)}]
set block_height [expr {[$die yMax] / double($dbu)}]

# Gap and monitor
set stage_edges [lsort -real -index 0 [lmap cell [get_cells -hierarchical -filter "ref_name == mau_stage"] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
set gap_centre [expr {([lindex $stage_edges 1 1] + [lindex $stage_edges 2 0]) / 2}]
set monitor [$block findInst u_monitor]
set monitor_box [$monitor getBBox]
set monitor_x [expr {[$monitor_box xMin] / double($dbu)}]
set monitor_centre [expr {([$monitor_box yMin] + [$monitor_box yMax]) / 2.0 / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_monitor$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Bumps
# Each rail has a bump every 50 um, the two rails' grids 25 um apart in x and
# y, with a VDD column in the middle of the gap. VDDA takes the two VDD sites
# 25 um above and below the monitor's centre.
set bump_pitch 50.0
set vdd_x [expr {fmod($gap_centre, $bump_pitch)}]
set vdd_y [expr {fmod($monitor_centre + $bump_pitch / 2, $bump_pitch)}]
set vdda_bumps [list [list $gap_centre [expr {$monitor_centre - $bump_pitch / 2}]] \
                     [list $gap_centre [expr {$monitor_centre + $bump_pitch / 2}]]]

# Rails and straps of the top's rows
# The M7 straps cross the stages too and reach their M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}

# Mesh under the bumps
# Three straps of 1.6 um run under each bump row on M8 and each bump column on
# M9, 6 um apart. A set repeats every bump pitch and starts with the rail
# whose bumps come first, so the straps also reach the bumps along the edges.
proc bump_straps { layer vdd_position bump_pitch } {
  foreach shift { -6.0 0.0 6.0 } {
    set first [expr {fmod($vdd_position + $shift + 2 * $bump_pitch, $bump_pitch / 2)}]
    set order [expr {round(($vdd_position + $shift - $first) / ($bump_pitch / 2))}]
    add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
      -offset $first -nets [expr {$order % 2 == 0 ? {VDD VSS} : {VSS VDD}}]
  }
}
bump_straps M8 $vdd_y $bump_pitch
bump_straps M9 $vdd_x $bump_pitch

# Vias of the core grid
# The cut pitches above M6 keep the via arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Stages
define_pdn_grid -macro -cells mau_stage -name stage -voltage_domains CORE
add_pdn_connect -grid stage -layers {M6 M7} -cut_pitch 0.078

# Straps over the queue SRAMs
# Their supply pins are M4 bars across the whole macro, so close M5 straps
# reach all of them and rise to the core's M6 straps.
define_pdn_grid -macro -cells fakeregfile_64x64 -name queue_ram -voltage_domains CORE
add_pdn_stripe -grid queue_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35 -nets {VDD VSS}
add_pdn_connect -grid queue_ram -layers {M4 M5}
add_pdn_connect -grid queue_ram -layers {M5 M6}

# Monitor
# Its halo is the column that the floorplan cleared of rows, so the core mesh
# stops around it. VDDA and VSS straps alternate on M8 over the monitor, and
# three VDDA straps on M9 lie under the column of the VDDA bumps.
set halo [$monitor getHalo]
set margins [list [expr {[$halo xMin] / double($dbu)}] [expr {[$halo yMin] / double($dbu)}] \
                  [expr {[$halo xMax] / double($dbu)}] [expr {[$halo yMax] / double($dbu)}]]
define_pdn_grid -macro -instances {^u_monitor$} -name monitor -voltage_domains CORE -halo $margins
add_pdn_stripe -grid monitor -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5 -nets {VDDA VSS}
add_pdn_stripe -grid monitor -layer M9 -width 1.6 -pitch 6.0 -offset [expr {$gap_centre - $monitor_x - 6.0}] \
  -number_of_straps 3 -nets {VDDA}
add_pdn_connect -grid monitor -layers {M7 M8}
add_pdn_connect -grid monitor -layers {M8 M9} -cut_pitch 0.114
pdngen

# Run the VDDA straps out to the bumps
# A macro grid keeps its straps over the macro, so the M9 straps are drawn on
# through the cleared column, where the core grid has none.
set tech [ord::get_db_tech]
set column_low [expr {[$monitor_box yMin] - [$halo yMin]}]
set column_high [expr {[$monitor_box yMax] + [$halo yMax]}]
set straps {}
foreach swire [[$block findNet VDDA] getSWires] {
  foreach swire_box [$swire getWires] {
    if { ![$swire_box isVia] && [[$swire_box getTechLayer] getName] eq "M9" } {
      lappend straps [list $swire [$swire_box xMin] [$swire_box xMax]]
    }
  }
}
foreach strap $straps {
  lassign $strap swire x_low x_high
  odb::dbSBox_create $swire [$tech findLayer M9] $x_low $column_low $x_high $column_high STRIPE
}
puts [format "grid: %d VDDA straps from %.3f to %.3f um" [llength $straps] \
  [expr {$column_low / double($dbu)}] [expr {$column_high / double($dbu)}]]

# Check every supply
foreach net { VDD VSS VDDA } {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Feed points under each bump
proc on_strap { net x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach swire_box [$swire getWires] {
      if { ![$swire_box isVia] && [[$swire_box getTechLayer] getName] eq "M9"
           && $point_x > [$swire_box xMin] && $point_x < [$swire_box xMax]
           && $point_y > [$swire_box yMin] && $point_y < [$swire_box yMax] } {
        return 1
      }
    }
  }
  return 0
}

set bumps {}
for { set x $vdd_x } { $x < $block_width } { set x [expr {$x + $bump_pitch}] } {
  for { set y $vdd_y } { $y < $block_height } { set y [expr {$y + $bump_pitch}] } {
    set net VDD
    foreach vdda $vdda_bumps {
      if { abs($x - [lindex $vdda 0]) < 1 && abs($y - [lindex $vdda 1]) < 1 } {
        set net VDDA
      }
    }
    lappend bumps [list $net $x $y]
  }
}
for { set x [expr {fmod($vdd_x + $bump_pitch / 2, $bump_pitch)}] } { $x < $block_width } { set x [expr {$x + $bump_pitch}] } {
  for { set y [expr {fmod($vdd_y + $bump_pitch / 2, $bump_pitch)}] } { $y < $block_height } { set y [expr {$y + $bump_pitch}] } {
    lappend bumps [list VSS $x $y]
  }
}

# Write the points for sign-off's power sources and the flow's drop analysis
# A point lies on every M9 strap under a bump, at the bump's centre and 6 um
# above and below it.
set sources [open $::env(LAYOUT_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net { VDD VSS VDDA } {
  set points {}
  set count 0
  set analysis [open $::env(LAYOUT_DIR)/$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if { $bump_net ne $net } {
      continue
    }
    incr count
    foreach dx { -6.0 0.0 6.0 } {
      foreach dy { -6.0 0.0 6.0 } {
        if { [on_strap $net [expr {$x + $dx}] [expr {$y + $dy}]] } {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
          puts $analysis [format "%.3f, %.3f, 1.6, %.2f" [expr {$x + $dx}] [expr {$y + $dy}] [expr {$net eq "VSS" ? 0.0 : 0.7}]]
        }
      }
    }
  }
  close $analysis
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "grid: $count $net bumps, [llength $points] feed points"
}
close $sources

write_db $::env(LAYOUT_DIR)/3_grid.odb
