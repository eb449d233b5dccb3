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
# The M7 straps cross the stages too and reach their M6 supply pins. Every
# rail gets a strap each 5.4 um on M5 to M7, because the four stages draw their
# whole current through this grid.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -nets {VDD VSS}

# Mesh under the bumps
# M8 and M9 carry nothing else, so straps of 1.6 um alternate every 3 um. A
# VDD strap runs through every VDD bump's centre, which puts three VDD straps
# under each VDD pad and two VSS straps under each VSS pad.
foreach { layer position } [list M8 $vdd_y M9 $vdd_x] {
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 1.4 -pitch 6.0 \
    -offset [expr {fmod($position, 6.0)}] -nets {VDD VSS}
}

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
# Their supply pins are M4 bars across the whole macro, and each SRAM draws
# several milliwatts through one cut per crossing, so wide M5 straps every
# 1.08 um meet every bar many times, and dense M6 straps over the column take
# the current on to the core's M7.
define_pdn_grid -macro -cells fakeregfile_64x64 -name queue_ram -voltage_domains CORE
add_pdn_stripe -grid queue_ram -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.27 -nets {VDD VSS}
add_pdn_stripe -grid queue_ram -layer M6 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54 -nets {VDD VSS}
add_pdn_connect -grid queue_ram -layers {M4 M5}
add_pdn_connect -grid queue_ram -layers {M5 M6}
add_pdn_connect -grid queue_ram -layers {M6 M7} -cut_pitch 0.078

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
# A point lies on every M9 strap of the bump's net under its 16 um pad, at the
# pad's centre and 6 um above and below it.
proc straps_under { net x } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach swire_box [$swire getWires] {
      if { ![$swire_box isVia] && [[$swire_box getTechLayer] getName] eq "M9" } {
        set centre [expr {([$swire_box xMin] + [$swire_box xMax]) / 2.0 / $dbu}]
        if { abs($centre - $x) < 8.0 - 0.8 } {
          lappend centres $centre
        }
      }
    }
  }
  return [lsort -unique -real $centres]
}
set sources [open $::env(LAYOUT_DIR)/power_sources.toml w]
puts $sources "# Power sources of mau_top, generated by flow/top/grid.tcl from the bump grid"
puts $sources "# and copied into signoff/ by make power-sources-top. Do not edit."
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
    foreach strap_x [straps_under $net $x] {
      foreach dy { -6.0 0.0 6.0 } {
        if { [on_strap $net $strap_x [expr {$y + $dy}]] } {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
          puts $analysis [format "%.3f, %.3f, 1.6, %.2f" $strap_x [expr {$y + $dy}] [expr {$net eq "VSS" ? 0.0 : 0.7}]]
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
