# Top repair on the routed layout

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(LAYOUT_DIR)/9_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top/summary.tcl

set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/10_eco
file mkdir $reports

# Time on extracted wires
proc extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LAYOUT_DIR)/$name.spef
  read_spef $::env(LAYOUT_DIR)/$name.spef
}
extract 10_eco_before
timing_summary $reports/timing_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt
# Repair below a margin of 5 ps
# Sign-off's extraction read a clock gate's enable from out_ready 1.8 ps
# below this step's own, so a path that passes here by less than the margin
# is repaired too.
set margin 5.0
set misses 0
foreach corner { ss ff } {
  foreach side { max min } {
    if { [worst_slack_at $corner $side] < $margin } {
      incr misses
    }
  }
}
set electrical [file size $reports/electrical_before.txt]
puts "eco: $misses corner checks under the margin, [expr {$electrical > 0 ? {limits broken} : {limits met}}]"

# Repair what the route left
# Setup is repaired with scan_en held low, as in func (see the global route step).
# Fillers make way for the new cells. Every cell that is new, moved or
# resized loses the wires of its nets, which are routed again afterwards.
if { $misses > 0 || $electrical > 0 } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin
  unset_case_analysis [get_ports scan_en]
  repair_hold $margin 0 40
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  # Decaps placed over routed wires can break spacing, so fillers alone close the rows.
  filler_placement {FILLER*_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "eco: $antennas antenna violations"
}

# Write the spare map of the final layout
source $::env(FLOW_DIR)/common/spares.tcl
write_spare_map $::env(LAYOUT_DIR)/reports/spare_map.tsv
write_db $::env(LAYOUT_DIR)/10_eco.odb
write_def $::env(LAYOUT_DIR)/10_eco.def

# Time the result
extract 10_eco
timing_summary $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
