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
# Level the late gated branches on routed wires
# The tree step levels each register clock gate on estimated wires, where
# the spare groups' gates read at most 7.5 ps after the rest. These gates
# stand apart from the other loads of their leaves, and routed they came out
# 16 to 19 ps after the top's flip-flops in this step's extraction, and the
# latest 21.6 ps after them in sign-off's flat timing, over the 595 ps cap at
# SS (r24). So a gate whose registers are later than the rest by more than a
# third of its driver's delay moves to the driver's input, and a driver left
# without loads goes. The moved nets are routed again and extracted before
# the repair below, which covers the new hold paths of the scan shift.
source $::env(FLOW_DIR)/top/clock_groups.tcl
proc mean_arrival { pins corner } {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
set ram_gates [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    foreach name { wclk rclk } {
      set gate [net_driver [[$inst findITerm $name] getNet]]
      if { $gate ne "" } {
        dict set ram_gates [$gate getName] 1
      }
    }
  }
}
set gated [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if { [dict exists $ram_gates [get_full_name $gate]] } {
    continue
  }
  set sinks {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  if { $sinks ne {} } {
    dict set gated [get_full_name $gate] $sinks
  }
}
set gated_pins [concat {*}[dict values $gated]]
set free_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if { [lsearch -exact $gated_pins $pin] < 0 } {
    lappend free_pins $pin
  }
}
set free_mean [mean_arrival $free_pins ss]
set moves {}
dict for { name sinks } $gated {
  set inst [$block findInst $name]
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set late [expr {[mean_arrival $sinks ss] - $free_mean}]
  set step [expr {[clock_arrival [get_pins [$driver getName]/Y] ss] - [clock_arrival [get_pins [$driver getName]/A] ss]}]
  set move [expr {$late > $step / 3.0}]
  puts [format "eco: %s, %d registers %+.1f ps from the rest at SS, behind %s of %.1f ps%s" $name [llength $sinks] \
    $late [$driver getName] $step [expr {$move ? ", moves to its input" : ""}]]
  if { $move } {
    lappend moves $inst $driver
  }
}
set clock_nets [dict create]
if { [llength $moves] } {
  global_route -start_incremental
  foreach { inst driver } $moves {
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    set new [[$driver findITerm A] getNet]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $new
    $inst setDoNotTouch 1
    dict set clock_nets [$old getName] $old
    dict set clock_nets [$new getName] $new
  }
  set removed [dict create]
  foreach driver [lsort -unique [lmap { inst driver } $moves { $driver getName }]] {
    set driver [$block findInst $driver]
    set output [[$driver findITerm Y] getNet]
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      dict unset clock_nets [$output getName]
      dict set removed [$driver getName] 1
      $driver setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }
  dict for { name net } $clock_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength $moves] / 2}] gates moved, [dict size $removed] drivers removed, [dict size $clock_nets] clock nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_clock.rpt -verbose 1
  filler_placement {FILLER*_ASAP7_75t_*}
  global_connect
  extract 10_eco_clock
  timing_summary $reports/timing_clock.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt
}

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

# Bring every flip-flop and logic gate within reach of a spare group
# The groups go in after global placement, within 17 um of each cell then
# placed. Gates that a later repair makes can stand further off: in r25 the
# tree step's setup repair put an OA21 20.76 um from the nearest group, over
# the 20 um that the finished layout keeps to. Each such cell moves straight
# towards the centre of its nearest group until it stands 18 um from it, the
# other cells are locked while the moved ones are legalized, and the moved
# cells' nets are routed again.
source $::env(FLOW_DIR)/common/spares.tcl
set reach_limit 20.0
set reach_aim 18.0
set dbu [$block getDbUnitsPerMicron]
set group_cells [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^eco_spare_g(\d+)_} [$inst getName] -> group] } {
    dict lappend group_cells $group [spare_centre $inst]
  }
}
set centres [lmap { group points } $group_cells {
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}]
set far {}
foreach inst [spare_reach_cells] {
  lassign [spare_centre $inst] x y
  set best ""
  foreach centre $centres {
    lassign $centre gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $gx $gy]
    }
  }
  lassign $best distance gx gy
  if { $distance > $reach_limit } {
    lappend far $inst $distance $gx $gy
  }
}
if { [llength $far] } {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set reach_nets [dict create]
  foreach { inst distance gx gy } $far {
    lassign [spare_centre $inst] x y
    set scale [expr {$reach_aim / $distance}]
    set nx [expr {$gx + ($x - $gx) * $scale}]
    set ny [expr {$gy + ($y - $gy) * $scale}]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($nx * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round($ny * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    puts [format "eco: %s (%s) at %.2f %.2f stood %.2f um from the nearest group, moves towards it" \
      [$inst getName] [[$inst getMaster] getName] $x $y $distance]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set reach_nets [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach { inst distance gx gy } $far {
    lassign [spare_centre $inst] x y
    puts [format "eco: %s placed at %.2f %.2f, %.2f um from that group" [$inst getName] $x $y [expr {hypot($gx - $x, $gy - $y)}]]
  }
  dict for { name net } $reach_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_reach.rpt -verbose 1
  filler_placement {FILLER*_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}
puts "eco: [expr {[llength $far] / 4}] cells beyond $reach_limit um of a spare group moved"

# Write the spare map of the final layout
write_spare_map $::env(LAYOUT_DIR)/reports/spare_map.tsv
write_db $::env(LAYOUT_DIR)/10_eco.odb
write_def $::env(LAYOUT_DIR)/10_eco.def

# Time the result
extract 10_eco
timing_summary $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
