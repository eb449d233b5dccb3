# Top scan chains

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/spares.tcl
read_db $::env(LAYOUT_DIR)/4_global.odb
source $::env(FLOW_DIR)/common/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Insert the spare groups
# Groups keep clear of the macros and of the monitor by its keep-out. A group
# in a fence joins the fence, whose legalizer admits only its own cells.
set keep_out {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set margin $::env(SPARE_MACRO_MARGIN)
  if { [[$inst getMaster] getName] eq "tv_monitor" } {
    set margin $::env(SPARE_MONITOR_MARGIN)
  }
  set margin [expr {round($margin * $dbu)}]
  set box [$inst getBBox]
  lappend keep_out [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] { expr {$value / double($dbu)} }]
}
insert_spares $::env(SPARE_MIX) $::env(SPARE_REACH) $::env(SPARE_SHARE) $keep_out $::env(LAYOUT_DIR)/spares

proc centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Collect the scan flip-flops
# Each synchronizer's two flip-flops go into a chain as one unit, first stage
# then second, so that the first stage's output still reaches only the second
# stage and never a port or another register.
set units {}
set paired {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *.meta*] {
  set first [$block findInst [get_full_name $cell]]
  set second_name [string map {.meta .sync_out} [$first getName]]
  set second [$block findInst $second_name]
  if { $second eq "NULL" } {
    error "scan_stitch: [$first getName] has no second stage $second_name"
  }
  lappend units [list [centre $first] [list $first $second]]
  dict set paired [$first getName] 1
  dict set paired $second_name 1
}
puts "scan_stitch: [llength $units] synchronizers kept in order"
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $paired [$inst getName]] } {
    lappend units [list [centre $inst] [list $inst]]
  }
}
set flops 0
foreach unit $units {
  incr flops [llength [lindex $unit 1]]
}
puts "scan_stitch: $flops scan flip-flops"

# Split the block into four groups from west to east
set units [lsort -integer -index {0 0} $units]
set size [expr {int(ceil([llength $units] / double($chains)))}]
set groups {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend groups [lrange $units [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}

# Order each group from its scan_in pin by nearest neighbour
set orders {}
set chain 0
foreach group $groups {
  set here [port_centre "scan_in\[$chain\]"]
  set left $group
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance [distance $here [lindex $left 0 0]]
    for { set index 1 } { $index < [llength $left] } { incr index } {
      set gap [distance $here [lindex $left $index 0]]
      if { $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    set unit [lindex $left $best]
    lappend order {*}[lindex $unit 1]
    set here [lindex $unit 0]
    set left [lreplace $left $best $best]
  }
  lappend orders $order
  incr chain
}

# Put a buffer at a scan port, inside the core
proc port_buffer { name port input output } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  lassign [port_centre $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch
# SDFH has only QN, so every link inverts and a chain of odd length ends
# inverted. The scan shift simulation counts the inversions.
set chain 0
set wire 0
set chain_lines {}
foreach order $orders {
  set head [odb::dbNet_create $block scan_head_$chain]
  port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" [[$block findBTerm "scan_in\[$chain\]"] getNet] $head
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set output [[$inst findITerm QN] getNet]
    if { $output eq "NULL" } {
      set output [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }

  # Take the scan_out port off its tie cell and drive it from the last flip-flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" $previous $port_net

  for { set index 1 } { $index < [llength $order] } { incr index } {
    set wire [expr {$wire + [distance [centre [lindex $order [expr {$index - 1}]]] [centre [lindex $order $index]]]}]
  }
  puts [format "scan_stitch: chain %d, %d flip-flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  lappend chain_lines [join [list "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $order] {*}[lmap inst $order { $inst getName }]]]
  incr chain
}

# Write the chains, one line each: ports, length and flip-flops from scan_in to scan_out
set out [open $::env(LAYOUT_DIR)/scan_chains_placed.txt w]
puts $out [join $chain_lines \n]
close $out
puts [format "scan_stitch: %.0f um of links by Manhattan distance" [expr {$wire / double($dbu)}]]

# Check that every scan input follows a flip-flop or a scan_in buffer
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
  set net [[[$block findInst [get_full_name $cell]] findITerm SI] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if { ![string match SDFH* $driver] && ![string match BUFx4* $driver] } {
    error "scan_stitch: [get_full_name $cell] takes SI from [$net getName]"
  }
}

# Remove the scan_en buffers that only fed scan inputs
# The spare buffers drive nothing by design and stay.
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match eco_spare_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "scan_stitch: $removed buffers without loads removed"

write_spare_map $::env(LAYOUT_DIR)/reports/5_stitch/spare_map.tsv
write_db $::env(LAYOUT_DIR)/5_stitch.odb
write_def $::env(LAYOUT_DIR)/5_stitch.def
