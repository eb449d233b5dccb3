# Top floorplan

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(LAYOUT_DIR)/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap { value pitch } {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc instances_of { master } {
  set names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]]
  return [lmap name $names { [ord::get_db_block] findInst $name }]
}

# Stage size from its abstract
set stages [instances_of mau_stage]
if { [llength $stages] != 4 } {
  error "floorplan: found [llength $stages] instances of mau_stage, not 4"
}
set stage_master [[lindex $stages 0] getMaster]
set stage_width [expr {[$stage_master getWidth] / double($dbu)}]
set stage_height [expr {[$stage_master getHeight] / double($dbu)}]
puts [format "floorplan: mau_stage is %.3f x %.3f um" $stage_width $stage_height]

# Outline
# Four stages stand in a row between the west and east regions, with plain
# channels of at most 12 um between stages 1-2 and 3-4 and along the north
# and south edges, and the 40 um monitor gap between stages 2 and 3. The
# regions take what the block's aspect of 2.2 to 1 leaves, two thirds of it
# in the west, but no less than the top's own cells need at about 40%
# (Kanjiroba-MAU implementation plan, section Floorplan).
set row 0.27
set site 0.054
set track 0.048
set margin 0.54
set channel 12.0
set gap 40.0
set aspect 2.2
set west_least 24.0
set east_least 12.0

# The margin keeps the ends of the M9 straps, which are the block's supply
# pins, inside the die.
set channel_rows [expr {int(floor(($channel - $margin - $track) / $row))}]
set rows [expr {2 * $channel_rows + int(ceil($stage_height / $row - 1e-6))}]
set block_height [expr {$rows * $row + 2 * $margin}]
set regions [expr {$aspect * $block_height - 4 * $stage_width - 2 * $channel - $gap}]
set west_width [expr {max($west_least, 2 * $regions / 3)}]
set east_width [expr {max($east_least, $regions / 3)}]

# Stages sit on M4 and M5 tracks, so that their pins meet the top's tracks.
set stage_y [snap [expr {$margin + $channel_rows * $row + $track}] $track]
set stage_x {}
set x [snap $west_width $track]
foreach space [list $channel $gap $channel 0] {
  lappend stage_x $x
  set x [snap [expr {$x + $stage_width + $space}] $track]
}
set sites [expr {int(ceil(([lindex $stage_x 3] + $stage_width + $east_width - $margin) / $site))}]
set block_width [expr {$sites * $site + 2 * $margin}]

initialize_floorplan -site $::env(KIT_SITE) -die_area [list 0 0 $block_width $block_height] \
  -core_area [list $margin $margin [expr {$block_width - $margin}] [expr {$block_height - $margin}]]
source $::env(KIT_TRACKS_TCL)
source $::env(FLOW_DIR)/common/constraints.tcl
puts [format "floorplan: block %.3f x %.3f um, %.2f to 1" $block_width $block_height [expr {$block_width / $block_height}]]

# Stages in a row, all R0
foreach inst $stages x $stage_x {
  place_macro -macro_name [$inst getName] -location [list $x $stage_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set gap_left [expr {[lindex $stage_x 1] + $stage_width}]
set gap_right [lindex $stage_x 2]
puts [format "floorplan: channels south %.3f, north %.3f, stages 1-2 %.3f, 3-4 %.3f um; gap %.3f um" \
  $stage_y [expr {$block_height - $stage_y - $stage_height}] \
  [expr {[lindex $stage_x 1] - [lindex $stage_x 0] - $stage_width}] \
  [expr {[lindex $stage_x 3] - [lindex $stage_x 2] - $stage_width}] \
  [expr {$gap_right - $gap_left}]]

# Queue SRAMs
# The five SRAMs stand in one column beside stage 1, spread over its height
# with their pins facing west to the queue logic, RAM 0 at the north end.
set queue_rams [instances_of fakeregfile_64x64]
set ram_master [[lindex $queue_rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_x [snap [expr {[lindex $stage_x 0] - 3.0 - $ram_width}] $site]
set ram_step [expr {$stage_height / [llength $queue_rams]}]
set ram_y [expr {$stage_y + $stage_height - ($ram_step + $ram_height) / 2}]
foreach inst $queue_rams {
  place_macro -macro_name [$inst getName] -location [list $ram_x [snap $ram_y 2.16]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set ram_y [expr {$ram_y - $ram_step}]
}

# Vector ports of the stage
set vector_low $stage_height
set vector_high 0
foreach mterm [$stage_master getMTerms] {
  if { [regexp {^(in|out)_} [$mterm getName]] } {
    set box [$mterm getBBox]
    set vector_low [expr {min($vector_low, [$box yMin] / double($dbu))}]
    set vector_high [expr {max($vector_high, [$box yMax] / double($dbu))}]
  }
}
puts [format "floorplan: stage vector ports from %.2f to %.2f um above its origin" $vector_low $vector_high]

# Monitor
# The monitor takes the larger stretch of the gap that the vector ports leave
# free, so that the stage 2 to 3 link passes beside its keep-out. Its supply
# column, from a bump 25 um below its centre to one 25 um above, stays within
# the stages' height.
set keepout 6.0
set bump_offset 25.0
set bump_size 16.0
set monitor [lindex [instances_of tv_monitor] 0]
set monitor_size [expr {[[$monitor getMaster] getWidth] / double($dbu)}]
set reach [expr {$bump_offset + $bump_size / 2 + 1.0}]
set clear [expr {$monitor_size / 2 + $keepout + 2.0}]
set below $vector_low
set above [expr {$stage_height - $vector_high}]
if { $below >= $above } {
  set lowest [expr {$stage_y + $reach}]
  set highest [expr {$stage_y + $below - $clear}]
  set centre [expr {$stage_y + $below / 2}]
} else {
  set lowest [expr {$stage_y + $vector_high + $clear}]
  set highest [expr {$stage_y + $stage_height - $reach}]
  set centre [expr {$stage_y + $vector_high + $above / 2}]
}
if { $lowest <= $highest } {
  set centre [expr {min(max($centre, $lowest), $highest)}]
} else {
  set centre [expr {$stage_y + $reach}]
  puts [format "floorplan: WARNING the vector ports leave %.2f um of the gap free, less than the monitor, its keep-out and its supply column need; the stage 2 to 3 link crosses the keep-out's height" \
    [expr {max($below, $above)}]]
}
set monitor_y [expr {$centre - $monitor_size / 2}]

# Put the monitor on the tracks of its pins
set monitor_x [snap [expr {($gap_left + $gap_right - $monitor_size) / 2}] 0.192]
set monitor_y [expr {ceil($monitor_y / 0.064 - 1e-6) * 0.064}]
place_macro -macro_name [$monitor getName] -location [list $monitor_x $monitor_y] -orientation R0 -exact
$monitor setPlacementStatus FIRM

# Keep cells and low routes out of the ring around the monitor
set keepout_box [list [expr {$monitor_x - $keepout}] [expr {$monitor_y - $keepout}] \
  [expr {$monitor_x + $monitor_size + $keepout}] [expr {$monitor_y + $monitor_size + $keepout}]]
create_blockage -region $keepout_box
foreach layer { M1 M2 M3 M4 } {
  create_obstruction -region $keepout_box -layer $layer
}
puts [format "floorplan: monitor at %.3f %.3f, keep-out %.3f %.3f %.3f %.3f" $monitor_x $monitor_y {*}$keepout_box]

# Clear the monitor's supply column
# VDDA comes from its two bumps on straps of its own, so the gap has no rows
# over the bumps either. The halo also sets the area where the power grid
# keeps the core mesh away.
set column_bottom [expr {$monitor_y + $monitor_size / 2 - $reach}]
set column_top [expr {$monitor_y + $monitor_size / 2 + $reach}]
odb::dbBox_create $monitor [expr {round($keepout * $dbu)}] [expr {round(($monitor_y - $column_bottom) * $dbu)}] \
  [expr {round($keepout * $dbu)}] [expr {round(($column_top - $monitor_y - $monitor_size) * $dbu)}]
puts [format "floorplan: monitor supply column from %.3f to %.3f um" $column_bottom $column_top]

# Halos of the stages and SRAMs
set halo [expr {round(0.54 * $dbu)}]
foreach inst [concat $stages $queue_rams] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Taps and row ends
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 2.0

# Place the ports as in release 1.0
# Vector in and in_ready sit on the west edge, vector out on the east edge,
# and clk and rst_n in the middle of the south edge under the gap, with
# scan. Each pin takes its place and shape from the released LEF, so that the
# chip only swaps views. The shapes are drawn in the database, since the pin
# placer snapped the centre of a 0.069 um M6 pin and widened it to 0.070 um.
proc set_pin_shape { name layer x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "floorplan: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/top/pins.tcl
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } && [llength [$bterm getBPins]] > 0 } {
    incr placed
  }
}
puts "floorplan: $placed signal pins placed"

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
