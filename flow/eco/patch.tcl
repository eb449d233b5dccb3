# Functional ECO: patched cones into the routed layout

source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(CONES_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/11_patch
file mkdir $reports

# Note every start cell
set start_cells [$block getInsts]
puts "eco: [llength $start_cells] cells in the start layout"

# Free the rows for the new cells and open the routes for edits
# Fillers are start cells too. They are all taken out here and put back after
# routing, so the ECO's sign-off lists them as removed.
remove_fillers
global_route -start_incremental

# Create the copied cells and their nets
proc find_or_create_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set new_cells {}
set new_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net_name } $pins {
    [$inst findITerm $pin] connect [find_or_create_net $net_name]
  }
  lappend new_cells $inst
  dict set new_names $name 1
}
puts "eco: [llength $new_cells] cells copied from the patched netlist"

# Move each changed endpoint onto its new cone
# The nets that lose a pin here are routed again with the new ones.
set touched [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "eco: no endpoint $inst_name/$pin in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    dict set touched [$old_net getName] 1
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
puts "eco: [llength $eco_endpoints] endpoints moved"

# Sweep the logic that no longer drives anything
# A cell is dead when none of its outputs reaches a pin. Registers, clock
# gates, macros and cells without signal outputs stay.
set kept_masters {*DFF* SDF* ICG* DHL* DLL*}
proc drives_nothing { inst } {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        return 0
      }
    }
  }
  return [expr { $outputs > 0 }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

set removed {}
set waiting {}
foreach name [dict keys $touched] {
  lappend waiting [net_driver [$block findNet $name]]
}
while { [llength $waiting] > 0 } {
  set inst [$block findInst [lindex $waiting 0]]
  set waiting [lrange $waiting 1 end]
  if { $inst eq "NULL" } {
    continue
  }
  set master [$inst getMaster]
  set kept [$master isBlock]
  foreach pattern $kept_masters {
    if { [string match $pattern [$master getName]] } {
      set kept 1
    }
  }
  if { $kept || ![drives_nothing $inst] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
      if { [$iterm isInputSignal] } {
        lappend inputs $net
      }
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend waiting [net_driver $net]
  }
}
set out [open $reports/removed.txt w]
puts $out [join $removed "\n"]
close $out
puts "eco: [llength $removed] dead cells removed (reports/11_patch/removed.txt)"

# Drop nets left without pins
set empty 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $empty empty nets removed"

# Put each new cell where its pins pull it
# New cells start at the centre of their placed neighbours' pins. Cells that
# only meet other new cells follow in later rounds.
proc pin_centre { inst placed } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
            [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
for { set round 0 } { $round < 20 && [llength $waiting] > 0 } { incr round } {
  set later {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if { $centre eq {} } {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $later
}
if { [llength $waiting] > 0 } {
  error "eco: [llength $waiting] new cells have no placed neighbour"
}

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every touched net and every net of a new cell
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets to route, $rewired of them lost their old wires"

# Route the new and touched nets globally
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Keep the names of the start cells for the later steps
set out [open $reports/start_cells.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    puts $out [$inst getName]
  }
}
close $out

set out [open $reports/cells.txt w]
puts $out "cells copied [llength $new_cells]"
puts $out "cells removed [llength $removed]"
puts $out "endpoints moved [llength $eco_endpoints]"
puts $out "nets to route [dict size $touched]"
close $out

write_db $::env(LAYOUT_DIR)/11_patch.odb

# Hand the patch to the held routing
file mkdir $::env(LAYOUT_DIR)/held
write_def $::env(LAYOUT_DIR)/held/11_patch.def
write_guides $::env(LAYOUT_DIR)/held/11_patch.guide
