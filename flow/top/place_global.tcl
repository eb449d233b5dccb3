# Top global placement

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_grid.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# Fences where the channels pass the monitor gap
# The channel registers of the north and south halves of the return bus sit
# midway between the egress split and the queue, and the reset synchronizer
# sits in the middle of the south edge, as near the in_ready gate at the west
# edge as the out_valid gate at the east edge. The fences are kept small
# because the legalizer keeps every other cell out of them. They come after
# the scan swap, which builds the flip-flops anew.
set block [ord::get_db_block]
set die [$block getDieArea]
set stage_boxes [lsort -integer -index 0 [lmap cell [get_cells -hierarchical -filter "ref_name == mau_stage"] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set gap_left [lindex $stage_boxes 1 2]
set gap_right [lindex $stage_boxes 2 0]
set stage_bottom [lindex $stage_boxes 0 1]
set stage_top [lindex $stage_boxes 0 3]

proc fence { name box patterns } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  foreach pattern $patterns {
    set cells [get_cells $pattern]
    if { [llength $cells] == 0 } {
      error "place_global: no cells match $pattern"
    }
    foreach cell $cells {
      $region addInst [$block findInst [get_full_name $cell]]
    }
    puts "place_global: [llength $cells] cells of $pattern fenced into $name"
  }
}

fence north_middle [list $gap_left $stage_top $gap_right [$die yMax]] {u_return_north.*}
fence south_middle [list $gap_left [$die yMin] $gap_right $stage_bottom] {u_return_south.* u_reset.u_sync.*}

# Buffer the ports
buffer_ports

# Place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(LAYOUT_DIR)/4_global.odb
write_def $::env(LAYOUT_DIR)/4_global.def
