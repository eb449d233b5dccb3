# Stage floorplan

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(LAYOUT_DIR)/synth.v
link_design $::env(DESIGN)

# Outline
# Derived by make outline-stage: the cells of synthesis with their scan twins
# and the 18.5% growth measured on the routed stage fill 53% of the rows with
# the taps, at the least height that holds the bank columns with rows above
# and below.
set die_width 82.080
set die_height 180.36
set margin 1.08
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(KIT_TRACKS_TCL)
source $::env(FLOW_DIR)/common/constraints.tcl

# Bank columns
# Banks 0 to 3 stand in the west column facing west (R0), banks 4 to 7 in the
# east column facing east (MY), back to back in the middle of the core.
set bank_master $::env(BANK_RAM)
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $bank_master"] { get_full_name $cell }]]
if { [llength $banks] != 8 } {
  error "floorplan: found [llength $banks] instances of $bank_master, not 8"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Snap the columns to the sites, and the banks to steps of 2.16 um, where the
# rows (0.27 um) and the M4 tracks of the bank pins (0.048 um) meet.
set site 0.054
set row_step 2.16
set bank_gap 1.08
set bank_step [expr {ceil(($bank_height + $bank_gap) / $row_step) * $row_step}]
set column_height [expr {3 * $bank_step + $bank_height}]
set middle_x [expr {round($die_width / 2.0 / $site) * $site}]

# Keep the columns 0.072 um apart at least
# The banks' M4 obstruction is wide metal, which needs that spacing, and the
# columns cannot abut because a bank is no whole number of sites wide.
set column_spacing 0.072
set west_x [expr {floor(($middle_x - $bank_width - $column_spacing) / $site) * $site}]
set column_y [expr {round(($die_height - $column_height) / 2.0 / $row_step) * $row_step}]
foreach name $banks position {0 1 2 3 4 5 6 7} {
  set y [expr {$column_y + ($position % 4) * $bank_step}]
  if { $position < 4 } {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $middle_x $y] -orientation MY
  }
}

# Keep the pin sides for hold buffers
# A soft blockage keeps global placement out of a strip beside the bank pins,
# so that about five hold buffers per SRAM input can be legalized there later.
set pin_strip 3.24
set halo 1.08
set column_bottom [expr {int($column_y * $dbu)}]
set column_top [expr {int(($column_y + $column_height) * $dbu)}]
set west_edge [expr {int(($west_x - $halo) * $dbu)}]
set east_edge [expr {int(($middle_x + $bank_width + $halo) * $dbu)}]
set strip [expr {int($pin_strip * $dbu)}]
foreach { left right } [list [expr {$west_edge - $strip}] $west_edge $east_edge [expr {$east_edge + $strip}]] {
  set blockage [odb::dbBlockage_create $block $left $column_bottom $right $column_top]
  $blockage setSoft
}

# Vector pins
# Bit k of the input vector and bit k of the output vector share one height,
# so that abutting stages connect by straight wires across their channel.
proc vector_ports { side } {
  set names {}
  foreach field { data pass flags valid ready } {
    lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet ${side}_${field}*] { get_full_name $port }]]
  }
  return $names
}
set west_ports [vector_ports in]
set east_ports [vector_ports out]
if { [llength $west_ports] != [llength $east_ports] } {
  error "floorplan: [llength $west_ports] west and [llength $east_ports] east vector ports"
}

# Leave the south end of both edges free of vector pins
# The top places the monitor, its 6 um keep-out and its supply column in the
# gap between stages 2 and 3 at this height, so the stage 2 to 3 link must
# pass above it.
set monitor_clearance 58.0
set pin_span [expr {$die_height - 2 * $margin - $monitor_clearance}]
set pin_pitch [expr {$pin_span / [llength $west_ports]}]
foreach west $west_ports east $east_ports {
  set y [expr {$monitor_clearance + ([lsearch -exact $west_ports $west] + 0.5) * $pin_pitch}]
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# South pins
# The clock enters at the middle of the south edge and the control pins stand
# beside it, 40 tracks of M5 apart.
set south_pitch 1.92
set west_of_clock [lsort -dictionary [lmap port [get_ports {rst_n scan_en scan_in*}] { get_full_name $port }]]
set east_of_clock [lsort -dictionary [lmap port [get_ports {stage_id* scan_out*}] { get_full_name $port }]]
place_pin -pin_name clk -layer M5 -location [list $middle_x 0] -force_to_die_boundary
set step 0
foreach name $west_of_clock {
  incr step
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle_x - $step * $south_pitch}] 0] -force_to_die_boundary
}
set step 0
foreach name $east_of_clock {
  incr step
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle_x + $step * $south_pitch}] 0] -force_to_die_boundary
}

# Taps and row ends
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
