# Stage clock tree

source $::env(FLOW_DIR)/stage/corners.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/stage/timing_report.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl

# Price clock wires on M5, where the trunks run
# A layout tool that foretells extraction from its rules keeps those instead.
set_wire_rc -clock -layer M5
if { [info exists ::env(ESTIMATES_HOOK)] } {
  source $::env(ESTIMATES_HOOK)
}

# Take the bank gates off the clock net
# Each bank is clocked through a gate of its own. The tree builder would land
# the gate's clock pin with the flip-flops and the bank a gate delay later, so
# the gates are hung on the built tree instead, a gate delay ahead.
set block [ord::get_db_block]
set bank_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BANK_RAM) } {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "cts: bank [$inst getName] has no clock gate in front of its clock pin"
  }
  set gate_clock [$gate findITerm CLK]
  if { [[$gate_clock getNet] getName] ne "clk" } {
    error "cts: gate [$gate getName] of bank [$inst getName] is not on clk"
  }
  $gate_clock disconnect
  lappend bank_gates [list $gate $inst]
}
puts "cts: [llength $bank_gates] bank gates held back"

# Build the tree of low-threshold buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20
estimate_parasitics -placement

# Hang the bank gates on the tree
# Each gate stands beside its bank's clock pin. A leaf buffer beside each
# column of banks drives the column's four gates and takes the clock from the
# tree at the level that brings the banks nearest their aim, 10 ps behind the
# flip-flops' mean at SS. The routed banks come about 6 ps earlier than this
# estimate, and the gate's smaller share of the delay at FF takes them 11 ps
# earlier still, against a limit of 20 ps ahead of the flip-flops.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc ungated { net } {
  while { [set driver [driver_of $net]] ne "" } {
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
proc bank_miss { banks } {
  set arrivals [clock_arrivals [lmap bank $banks { get_pins [$bank getName]/clk }] ss]
  expr {[mean $arrivals] - [flop_clock_mean ss] - 10.0}
}
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set columns {}
foreach item $bank_gates {
  lassign $item gate bank
  set box [[$bank findITerm clk] getBBox]
  set west [expr {[$box xMin] < $middle}]
  set width [[$gate getMaster] getWidth]
  set x [expr {$west ? [$box xMin] - $width - round(0.5 * $dbu) : [$box xMax] + round(0.5 * $dbu)}]
  $gate setLocation $x [expr {[$box yMin] - round(1.0 * $dbu)}]
  dict lappend columns [expr {$west ? "west" : "east"}] $item
}
set free_leaves {}
foreach pin [dict get [clock_sink_groups] flops] {
  set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
  set leaf [driver_of $net]
  if { $leaf ne "" && [ungated $net] } {
    dict set free_leaves [$leaf getName] $leaf
  }
}
dict for { column items } $columns {
  set gates [lmap item $items { lindex $item 0 }]
  set banks [lmap item $items { lindex $item 1 }]
  set xs [lmap gate $gates { lindex [$gate getLocation] 0 }]
  set ys [lmap gate $gates { lindex [$gate getLocation] 1 }]
  set x [expr {$column eq "west" ? [tcl::mathfunc::min {*}$xs] - round(2.0 * $dbu) : [tcl::mathfunc::max {*}$xs] + round(2.0 * $dbu)}]
  set y [expr {round([mean $ys])}]
  set best ""
  foreach leaf [dict values $free_leaves] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $leaf]
    }
  }
  set net [odb::dbNet_create $block bank_clock_$column]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] bank_leaf_$column]
  [$buffer findITerm A] connect [[[lindex $best 1] findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }

  # Climb the tree while that brings the banks nearer their aim
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set miss [bank_miss $banks]
  for { set level 0 } { $level < 8 } { incr level } {
    set driver [driver_of [$input getNet]]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if { [$upper getName] eq "clk" } {
      break
    }
    set lower [$input getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set next [bank_miss $banks]
    if { abs($next) >= abs($miss) } {
      $input disconnect
      $input connect $lower
      break
    }
    set miss $next
  }

  # Size the leaf to bring the banks nearest their aim
  # The leaf keeps the tree's low Vt, because a regular-Vt leaf scales more
  # from FF to SS and left its column 10 ps earlier than the other at FF.
  set kept ""
  foreach size { BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f } {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set miss [bank_miss $banks]
    if { $kept eq "" || abs($miss) < abs([lindex $kept 0]) } {
      set kept [list $miss ${size}_ASAP7_75t_L]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $kept 1]]
  puts [format "cts: %s banks from %s through %s, %+.1f ps from their aim" $column [[$input getNet] getName] \
    [lindex $kept 1] [lindex $kept 0]]
}
set bank_tree [concat [get_cells bank_leaf_*] [get_cells -of_objects [get_pins -of_objects [get_nets bank_clock_*] -filter "direction == input"]]]
estimate_parasitics -placement
report_clock_arrivals

# Delay the root until the flip-flops' mean reaches 293 ps at SS
# The block is balanced at 595 ps, and the stage's share is 275 to 300 ps.
# Sign-off's extraction of the routed tree read the mean 5 to 8 ps below
# this estimate, so the line aims that much above the middle of the window.
# Each new cell of the line, and then the tree's root, takes the size and
# flavour that brings the mean nearest the aim. Line and root are kept from
# repair.
set target 293.0
set tolerance 2.0
set line_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set root_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}

proc nearest_cell { cell masters target } {
  set best ""
  foreach master $masters {
    replace_cell $cell $master
    estimate_parasitics -placement
    set mean [flop_clock_mean ss]
    if { $best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target) } {
      set best [list $master $mean]
    }
  }
  replace_cell $cell [lindex $best 0]
  estimate_parasitics -placement
  return $best
}

set root [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set clock_box [[[ord::get_db_block] findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set mean [flop_clock_mean ss]
set line {}
while { $mean < $target - $tolerance && [llength $line] < 6 } {
  set index [llength $line]
  set cell [insert_buffer -buffer_cell [lindex $line_cells 0] -net clk \
    -location [list [expr {$clock_x + 1.0}] [expr {1.5 + 0.54 * $index}]] \
    -buffer_name clock_delay_$index -net_name clock_delay_$index]
  lappend line $cell
  lassign [nearest_cell $cell $line_cells $target] master mean
  puts [format "cts: delay line of %d cells, last %s, flip-flops' mean %.1f ps" [llength $line] $master $mean]
  if { abs($mean - $target) > $tolerance } {
    lassign [nearest_cell $root $root_cells $target] master mean
    puts [format "cts: root %s, flip-flops' mean %.1f ps" $master $mean]
  }
}
set_dont_touch [concat $line $root $bank_tree]

# Stitch the chains again in clock order
# The tree is complete here and nothing has been repaired, so hold repair
# sees only the new links.
stitch_in_clock_order $::env(LAYOUT_DIR) $::env(SCAN_PARITY)
estimate_parasitics -placement

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair setup and hold at both corners
# Hold keeps 10 ps in hand, since hold inside the stage reads 4 to 6 ps worse
# in flat timing of the block.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_step_timing $::env(LAYOUT_DIR)/reports/7_cts
write_db $::env(LAYOUT_DIR)/7_cts.odb
write_def $::env(LAYOUT_DIR)/7_cts.def
