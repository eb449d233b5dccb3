# Top global route

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(LAYOUT_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top/summary.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports/8_global_route
file mkdir $reports

# Route
# A quarter of each layer is kept back for the detailed router, as the kit's
# own flow does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# The flow leaves scan_en free so that hold repair covers the shift paths,
# which also times scan_en into the stages at the functional period. No mode
# does that, so setup is repaired with scan_en held low, as in func.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_hold 5 0 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# Report the tracks that the return bus takes in its channels
# The bus is every net into and out of a channel's registers, with the
# repeaters and hold buffers that carry it on alone. A net takes one track of a layer where its guides
# on that layer cross a cut across the channel, and cuts stand every 20 um.
# The bus may use M2 as well, which is counted beside M4 and M6.
proc bus_nets { prefix } {
  set block [ord::get_db_block]
  set found [dict create]
  set waiting {}
  foreach inst [$block getInsts] {
    if { [string match $prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
      foreach pin { D QN } {
        lappend waiting [[$inst findITerm $pin] getNet]
      }
    }
  }
  while { [llength $waiting] > 0 } {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    if { [llength [$net getITerms]] > 3 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        foreach other [$inst getITerms] {
          if { [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" } {
            lappend waiting [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc crossings { nets layer low high cut } {
  set count 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [$guide getLayer] eq $layer && [$box xMin] <= $cut && [$box xMax] >= $cut
           && [$box yMin] >= $low && [$box yMax] <= $high } {
        incr count
        break
      }
    }
  }
  return $count
}

set tech [ord::get_db_tech]
set stage_boxes [lmap cell [get_cells -filter "ref_name == mau_stage" *] {
  [$block findInst [get_full_name $cell]] getBBox
}]
set stage_bottom [tcl::mathfunc::min {*}[lmap box $stage_boxes { $box yMin }]]
set stage_top [tcl::mathfunc::max {*}[lmap box $stage_boxes { $box yMax }]]
set die [$block getDieArea]
set all_nets [lmap net [$block getNets] { expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]} }]
set out [open $reports/channel_tracks.txt w]
puts $out [format "%-8s %-6s %8s %8s %8s %8s %8s" channel layer cut_um bus_nets all_nets tracks bus_pct]
foreach { channel low high } [list north $stage_top [$die yMax] south [$die yMin] $stage_bottom] {
  set bus [bus_nets u_return_$channel.]
  foreach layer_name { M2 M4 M6 } {
    set layer [$tech findLayer $layer_name]
    set tracks [expr {int(($high - $low) / [$layer getPitchY])}]
    set worst 0
    set worst_all 0
    for { set cut 20.0 } { $cut < [$die xMax] / double($dbu) } { set cut [expr {$cut + 20.0}] } {
      set x [expr {round($cut * $dbu)}]
      set count [crossings $bus $layer $low $high $x]
      set count_all [crossings $all_nets $layer $low $high $x]
      puts $out [format "%-8s %-6s %8.1f %8d %8d %8d %8.1f" $channel $layer_name $cut $count $count_all $tracks \
        [expr {100.0 * $count / $tracks}]]
      set worst [expr {max($worst, $count)}]
      set worst_all [expr {max($worst_all, $count_all)}]
    }
    puts [format "route_global: %d return bus nets in the %s channel take at most %d of %d %s tracks (%.1f%%), all nets %d (%.1f%%)" \
      [llength $bus] $channel $worst $tracks $layer_name [expr {100.0 * $worst / $tracks}] $worst_all [expr {100.0 * $worst_all / $tracks}]]
  }
}
close $out

# Timing on routed wires
estimate_parasitics -global_routing
timing_summary $reports/timing.txt

write_db $::env(LAYOUT_DIR)/8_global_route.odb
write_def $::env(LAYOUT_DIR)/8_global_route.def
