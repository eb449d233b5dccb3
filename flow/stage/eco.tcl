# Stage timing ECO

source $::env(FLOW_DIR)/stage/corners.tcl
read_db $::env(LAYOUT_DIR)/9_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/stage/timing_report.tcl
set reports $::env(LAYOUT_DIR)/reports/10_eco
set block [ord::get_db_block]

# Time the routed stage on its extracted wires
read_spef $::env(LAYOUT_DIR)/9_route.spef
report_step_timing $reports/before

# Note each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Free the rows and open the routes for edits
remove_fillers
global_route -start_incremental

# Repair design rules, setup and hold on the extracted wires
# Repair starts only where an end misses: setup below 5 ps, or hold below
# 8 ps, the 4 to 6 ps that flat timing of the block takes and 2 ps between
# this extraction and sign-off's. Hold is then brought to 10 ps. Repair of a
# routed block that meets them would move wires for nothing.
proc worst_slack { delay } {
  tcl::mathfunc::min {*}[lmap corner { ss ff } {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12}
  }]
}
repair_design
if { [worst_slack max] < 5.0 } {
  repair_timing -setup -setup_margin 5
}
if { [worst_slack min] < 8.0 } {
  repair_hold 10
}

# Place new and resized cells alone
# Every other cell is locked while the gaps are legalized, and set free again
# after, so that no wire of an untouched net has to move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Fill the rows again and check the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# Time on extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(LAYOUT_DIR)/10_eco.spef
read_spef $::env(LAYOUT_DIR)/10_eco.spef
report_step_timing $reports
# Write the spare map of the final layout
source $::env(FLOW_DIR)/common/spares.tcl
write_spare_map $::env(LAYOUT_DIR)/reports/spare_map.tsv
write_db $::env(LAYOUT_DIR)/10_eco.odb
write_def $::env(LAYOUT_DIR)/10_eco.def
