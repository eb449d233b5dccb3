# Power recovery: fill, checks and timing

source $::env(FLOW_DIR)/eco/held.tcl
source $::env(FLOW_DIR)/eco/timing.tcl
source $::env(FLOW_DIR)/eco/start_cells.tcl
held_load
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/14_power
file mkdir $reports

# Count the changes against the read-back step and the start layout
set start [read_start_cells $::env(LAYOUT_DIR)/reports/start_cells.tsv]
lassign [start_cell_changes $start] moved resized_start
set before [read_start_cells $::env(LAYOUT_DIR)/reports/eco_cells.tsv]
set swapped 0
set resized 0
set removed {}
dict for { name figures } $before {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend removed "$name [lindex $figures 0]"
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master ne [lindex $figures 0] } {
    if { [footprint $master] eq [footprint [lindex $figures 0]] } {
      incr swapped
    } else {
      incr resized
    }
  }
}
set out [open $reports/removed.txt w]
puts $out [join $removed "\n"]
close $out
puts "eco: $swapped cells to another threshold, $resized resized, [llength $removed] removed;\
  $moved start cells moved, $resized_start resized in place"

# Fill the rows again and check the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# Time on extracted wires
held_extract $::env(LAYOUT_DIR)/14_power.spef
eco_timing $reports
set out [open $reports/cells.txt w]
puts $out "cells to another threshold $swapped"
puts $out "cells resized $resized"
puts $out "cells removed [llength $removed]"
puts $out "start cells moved $moved"
puts $out "start cells resized in place $resized_start"
puts $out "cells [llength [$block getInsts]]"
close $out
write_guides $::env(LAYOUT_DIR)/14_power.guide
write_db $::env(LAYOUT_DIR)/14_power.odb
write_def $::env(LAYOUT_DIR)/14_power.def
