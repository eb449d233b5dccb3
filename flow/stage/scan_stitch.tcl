# Scan chain stitching

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/spares.tcl
read_db $::env(LAYOUT_DIR)/4_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Insert the spare groups, clear of the banks
set keep_out {}
set margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] { expr {$value / double($dbu)} }]
  }
}
insert_spares $::env(SPARE_MIX) $::env(SPARE_REACH) $::env(SPARE_SHARE) $keep_out $::env(LAYOUT_DIR)/spares
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $port_buffer == "NULL" } {
  error "scan_stitch: no cell $::env(SCAN_PORT_BUFFER)"
}

# Chain ports
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if { ![regexp {^scan_in(\[\d+\])?$} [$bterm getName]] } continue
  $bterm getName
}]]
set chains [llength $scan_inputs]
if { $chains == 0 } {
  error "scan_stitch: no scan_in ports"
}

# Scan flip-flops with their places
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [llength $flops]
puts "scan_stitch: $total scan flip-flops, $chains chains"

# Order a group of flip-flops along rows of bands, alternating direction
proc serpentine { flops band upward } {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set keys [lreverse $keys]
  }
  set order {}
  set step 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if { $step % 2 } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr step
  }
  return $order
}

# Split the flip-flops into stripes of equal count from west to east
# Each chain runs up the west half of its stripe and down the east half, so
# that both of its ends lie at the south edge beside the scan pins.
set band 2.16
set by_x [lsort -real -index 1 $flops]
set first 0
set orders {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set stripe [lrange $by_x $first [expr {$first + $count - 1}]]
  incr first $count
  set half [expr {$count / 2}]
  set order [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]
  lappend order {*}[serpentine [lrange $stripe $half end] $band 0]
  lappend orders $order
}

# Output net of a flip-flop, made if the register's output is unread
proc output_net { block inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan_stitch: [$inst getName] has no output"
}

# Wire each chain
set chain_file [open $::env(LAYOUT_DIR)/scan_chains_placed.txt w]
foreach scan_input $scan_inputs order $orders {
  set index [string trim [string range $scan_input 7 end] {[]}]
  set scan_output [expr {$index eq "" ? "scan_out" : "scan_out\[$index\]"}]

  # Connect the first flip-flop to the scan input and buffer the port
  set input_term [$block findBTerm $scan_input]
  set input_net [$input_term getNet]
  set head [lindex $order 0 0]
  set si [$head findITerm SI]
  $si disconnect
  $si connect $input_net
  set pin_box [$input_term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [$port_buffer getName] -net $scan_input \
    -location [list $pin_x [expr {$pin_y + 2.0}]] \
    -buffer_name scan_input_$index -net_name scan_input_$index

  # Link each flip-flop to the output of the one before
  set length 0.0
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect [output_net $block [lindex $previous 0]]
    set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
  }

  # Drive the scan output's port buffer from the last flip-flop
  # The port buffer was driven by a tie cell, which goes once it drives nothing.
  set output_net [[$block findBTerm $scan_output] getNet]
  set buffer ""
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set buffer_inputs {}
  if { $buffer ne "" } {
    set buffer_inputs [lmap iterm [$buffer getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
  }
  if { [llength $buffer_inputs] != 1 } {
    error "scan_stitch: $scan_output has no port buffer"
  }
  set buffer_input [lindex $buffer_inputs 0]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [output_net $block [lindex $previous 0]]
  if { $tie_net != "NULL" } {
    set loads [lmap iterm [$tie_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
    if { [llength $loads] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "scan_stitch: %s to %s, %d flip-flops, %.0f um between them" \
    $scan_input $scan_output [llength $order] $length]
  puts $chain_file [join [list $scan_input $scan_output [llength $order] {*}[lmap flop $order { [lindex $flop 0] getName }]] " "]
}
close $chain_file
write_spare_map $::env(LAYOUT_DIR)/reports/5_stitch/spare_map.tsv

# Check that no scan input is left on the enable
foreach flop $flops {
  set inst [lindex $flop 0]
  if { [[$inst findITerm SI] getNet] == [[$inst findITerm SE] getNet] } {
    error "scan_stitch: [$inst getName] has SI and SE on one net"
  }
}

write_db $::env(LAYOUT_DIR)/5_stitch.odb
