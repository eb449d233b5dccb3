# Top clock tree

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/top/clock_groups.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set clock_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set south_middle [$block findRegion south_middle]

# Targets at SS
# Every flip-flop of the block is clocked at 545 to 595 ps, at most 590 ps
# to leave margin under the chip's cap, and the port registers at 560 to
# 595 ps. The top's port registers spread from 7 to 13 ps before the top's
# mean to 7 to 10 ps after it, and its latest flip-flops 19 to 22 ps after
# it (r24, r25), so the top's mean should land near 572 ps in sign-off's
# flat timing. Flat timing reads it 5 to 11 ps later than this step's
# estimate once the tap is sized after repair (r24: 570.1 and 580.9 ps;
# r25: 564.4 and 569.4 ps), since sign-off's extraction gives the tree's
# nets 7 to 12% more capacitance than the layout tool's. The stage pins'
# hand-built branch lands within 2 ps of its aim. So the top's flip-flops
# aim at 565 ps and the stages at 568 ps. A stage's pin aims at that less
# the stage's own tree, as its view gives it.
set flop_target 565.0
set stage_aim 568.0
set stage_tree [clock_tree_path $::env(STAGE_VIEW_SS)]
set stage_target [expr {$stage_aim - $stage_tree}]
puts [format "cts: flip-flops at %.1f ps, stage pins at %.1f ps behind a stage tree of %.1f ps" \
  $flop_target $stage_target $stage_tree]

# Take the macros' clock pins off the net
# The tree builder would put the SRAMs and stages on a tree of their own,
# balanced poorly against the flip-flops, so they are hung on by script.
set stage_pins {}
set ram_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  switch [[$inst getMaster] getName] {
    mau_stage { lappend stage_pins $iterm }
    tv_monitor { set monitor_pin $iterm }
    default { lappend ram_pins $iterm }
  }
  $iterm disconnect
}

# Take the SRAM gates off the net
# Each SRAM clock pin runs through a gate of its own. The gates are hung on
# the tree by script, as the SRAMs were, and the SRAM pins behind them are
# what the tree balances.
set ram_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach name { wclk rclk } {
    set gate ""
    foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
      error "cts: [$inst getName]/$name has no clock gate in front of it"
    }
    set gate_clock [$gate findITerm CLK]
    if { [$gate_clock getNet] ne $port_net } {
      error "cts: gate [$gate getName] of [$inst getName]/$name is not on clk"
    }
    $gate_clock disconnect
    lappend ram_pins $gate_clock
    dict set ram_gates [$gate getName] [list [$inst getName] $name]
  }
}
puts "cts: [llength $stage_pins] stage pins, [llength $ram_pins] SRAM gates and the monitor held back"

# Build the flip-flops' tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

# Bring the gated branches level with the rest
# The builder hangs each clock gate on a leaf of the tree, so the registers
# behind it come a few cells late. A gate whose registers are late by more
# than half a cell moves up the tree, one level at a time.
estimate_parasitics -placement
set gated {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if { [dict exists $ram_gates [[$block findInst [get_full_name $gate]] getName]] } {
    continue
  }
  set sinks {}
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  if { $sinks eq {} } {
    error "cts: gate [get_full_name $gate] clocks no flip-flop"
  }
  dict set gated [get_full_name $gate] $sinks
}
set gated_pins [concat {*}[dict values $gated]]
set free_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if { [lsearch -exact $gated_pins $pin] < 0 } {
    lappend free_pins $pin
  }
}
proc mean_arrival { pins corner } {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set free_mean [mean_arrival $free_pins ss]
dict for { gate sinks } $gated {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  for { set level 0 } { $level < 4 } { incr level } {
    set late [expr {[mean_arrival $sinks ss] - $free_mean}]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set step [expr {[clock_arrival [get_pins [$driver getName]/Y] ss] - [clock_arrival [get_pins [$driver getName]/A] ss]}]
    if { $late < $step / 2 } {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
  puts [format "cts: %s moved up %d levels, its %d registers %+.1f ps from the rest" $gate $level [llength $sinks] \
    [expr {[mean_arrival $sinks ss] - $free_mean}]]
}

# Feed the flip-flops' tree through a tap buffer
# Every branch meets the delay line through a small buffer, so that moving a
# tap hardly changes the line's own delays.
set tap_x [expr {$clock_x + 3.0}]
set flop_tap_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$port_net getName] \
  -buffer_name clock_tap_flops -net_name flop_tree_feed -location [list $tap_x 2.0]]
set tree_roots [list [list $flop_tap_buffer A]]

# Place a buffer of the hand-built tree
proc clock_buffer { name master x y input output { region NULL } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if { $region ne "NULL" } {
    $region addInst $inst
  }
  return $inst
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Delay line from the clock pin
# Each branch taps the line where its own delay brings it to its target. The
# line stands beside the pin in the south middle fence, with the reset
# synchronizer.
set line_cell BUFx4_ASAP7_75t_L
set line_length 24
set line_nets [list $port_net]
for { set index 1 } { $index <= $line_length } { incr index } {
  set net [new_net clock_line_$index]
  set x [expr {$clock_x + ($index % 2 == 0 ? 1.5 : -1.5)}]
  set y [expr {1.0 + 0.54 * (($index - 1) / 2)}]
  clock_buffer clock_delay_$index $line_cell $x $y [lindex $line_nets end] $net $south_middle
  lappend line_nets $net
}

# Stage trunk
# The stages' clock pins stand on their south edges, symmetric about the gap,
# so a root beside the clock pin, one branch between stages 1 and 2 and one
# between 3 and 4, and a leaf under each pin give equal wires.
set stage_pins [lsort -real -index 0 [lmap iterm $stage_pins {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] $iterm
}]]
set stage_bottom [lindex $stage_pins 0 1]
set trunk_y [expr {$stage_bottom - 6.0}]
set trunk [new_net stage_trunk]
set stage_tap_net [new_net stage_feed]
set stage_root [clock_buffer clock_tap_stages BUFx4_ASAP7_75t_L [expr {$clock_x - 3.0}] 2.0 $port_net $stage_tap_net $south_middle]
clock_buffer stage_trunk_root BUFx12f_ASAP7_75t_L $clock_x [expr {$trunk_y + 2.0}] $stage_tap_net $trunk $south_middle
foreach side { west east } first { 0 2 } {
  set branch [new_net stage_trunk_$side]
  set x [expr {([lindex $stage_pins $first 0] + [lindex $stage_pins [expr {$first + 1}] 0]) / 2}]
  clock_buffer stage_branch_$side BUFx12f_ASAP7_75t_L $x $trunk_y $trunk $branch
  foreach pin [lrange $stage_pins $first [expr {$first + 1}]] {
    lassign $pin x y iterm
    set stage [[$iterm getInst] getName]
    set leaf [new_net stage_clock_$stage]
    clock_buffer stage_leaf_$stage BUFx16f_ASAP7_75t_L $x [expr {$y - 2.0}] $branch $leaf
    $iterm connect $leaf
  }
}

# Monitor branch
# The monitor's 110 ps behind its pin does not scale with the corner, while the
# tree does. A run of slow buffers, which scale more than the line, lets its
# pin's advance be chosen so that the errors at SS and FF are equal and
# opposite.
set pad_cell BUFx2_ASAP7_75t_R
set pad_length 14
set monitor_box [[$monitor_pin getInst] getBBox]
set pad_x [expr {[$monitor_box xMin] / double($dbu) + 2.0}]
set pad_nets [list $port_net]
for { set index 1 } { $index <= $pad_length } { incr index } {
  set net [new_net monitor_clock_$index]
  set y [expr {1.0 + 0.54 * (($index - 1) / 2)}]
  set x [expr {$pad_x + ($index % 2 == 0 ? 1.0 : 0.0)}]
  clock_buffer monitor_delay_$index $pad_cell $x $y [lindex $pad_nets end] $net $south_middle
  lappend pad_nets $net
}
set monitor_net [new_net monitor_clock]
set monitor_drive [clock_buffer monitor_clock_drive BUFx4_ASAP7_75t_L [expr {$pad_x + 2.0}] 4.0 \
  [lindex $pad_nets end] $monitor_net $south_middle]
$monitor_pin connect $monitor_net

# Give the long clock wires double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net { stage_trunk stage_trunk_west stage_trunk_east monitor_clock } {
  assign_ndr -ndr clock_trunk -net $net
}

# Hang the SRAM gates on a branch of their own
# The five SRAMs stand in one column. Each gate stands beside its SRAM's clock
# pin, and a leaf beside each SRAM clocks its write and read gates. A feed
# buffer beside the column drives the leaves, and a trunk from a tap on the
# delay line drives the feed, so that the SRAMs load no net of the
# flip-flops' tree and their tap is set like the others.
set rams {}
foreach iterm $ram_pins {
  set gate [$iterm getInst]
  lassign [dict get $ram_gates [$gate getName]] ram_name pin_name
  set ram [$block findInst $ram_name]
  set box [[$ram findITerm $pin_name] getBBox]
  $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth] - round(0.5 * $dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / 2 - [[$gate getMaster] getHeight] / 2}]
  dict lappend rams $ram $iterm
}
set ram_boxes [concat {*}[lmap ram [dict keys $rams] { list [[$ram findITerm wclk] getBBox] [[$ram findITerm rclk] getBBox] }]]
set ram_x [expr {[tcl::mathfunc::min {*}[lmap box $ram_boxes { $box xMin }]] / double($dbu)}]
set ram_y [expr {([tcl::mathfunc::min {*}[lmap box $ram_boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $ram_boxes { $box yMax }]]) / 2.0 / $dbu}]
set ram_trunk [new_net ram_trunk]
set ram_tap [clock_buffer clock_tap_rams BUFx12f_ASAP7_75t_L [expr {$clock_x + 6.0}] 2.0 $port_net $ram_trunk $south_middle]
set ram_feed_net [new_net ram_feed]
set ram_feed [clock_buffer ram_feed_buffer BUFx8_ASAP7_75t_L [expr {$ram_x - 10.0}] $ram_y $ram_trunk $ram_feed_net]
dict for { ram iterms } $rams {
  set box [[$ram findITerm wclk] getBBox]
  set name [regsub -all {[^A-Za-z0-9_]+} [$ram getName] _]
  set net [new_net ram_clock_$name]
  clock_buffer ram_leaf_$name BUFx8_ASAP7_75t_L [expr {$ram_x - 8.0}] [expr {[$box yMin] / double($dbu)}] $ram_feed_net $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}
assign_ndr -ndr clock_trunk -net ram_trunk
puts "cts: [dict size $rams] SRAMs with [llength $ram_pins] gates on their own branch"

# Measure the line and the monitor branch
estimate_parasitics -placement
set corners { ss ff }
set flops [dict get [clock_sinks] flops]
set stage_sinks [get_pins u_stage*/clk]
foreach corner $corners {
  set line_step($corner) [expr {[clock_arrival [get_pins clock_delay_$line_length/Y] $corner] / $line_length}]
  set pad_step($corner) [expr {[clock_arrival [get_pins monitor_delay_$pad_length/Y] $corner] / $pad_length}]
  puts [format "cts: at %s a line cell takes %.1f ps and a monitor buffer %.1f ps" $corner $line_step($corner) $pad_step($corner)]
}

# Move a branch's connection to a net of the line
proc connect_tap { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
set flop_pin [$flop_tap_buffer findITerm A]
set stage_pin [$stage_root findITerm A]
set pad_pin [[$block findInst monitor_delay_1] findITerm A]
set flop_tap 0
set stage_tap 0
set monitor_tap 0
set monitor_pads $pad_length

# Set the flip-flops' and the stages' taps
# A tap's delay depends on what the branches load it with, so each tap moves
# until its branch lies within half a line cell of its target, and the best
# pair seen is kept.
proc settle_taps { last } {
  global flop_tap stage_tap flop_target stage_target flops stage_sinks line_step line_nets flop_pin stage_pin
  set best ""
  for { set round 1 } { $round <= 6 } { incr round } {
    estimate_parasitics -placement
    set flop_mean [mean_arrival $flops ss]
    set stage_mean [mean_arrival $stage_sinks ss]
    puts [format "cts: flip-flops at %.1f ps from tap %d, stage pins at %.1f ps from tap %d" \
      $flop_mean $flop_tap $stage_mean $stage_tap]
    set miss [expr {abs($flop_target - $flop_mean) + abs($stage_target - $stage_mean)}]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $flop_tap $stage_tap]
    }
    set flop_move [expr {round(($flop_target - $flop_mean) / $line_step(ss))}]
    set stage_move [expr {round(($stage_target - $stage_mean) / $line_step(ss))}]
    set flop_tap [expr {min(max($flop_tap + $flop_move, 0), $last)}]
    set stage_tap [expr {min(max($stage_tap + $stage_move, 0), $last)}]
    if { $flop_tap == [lindex $best 1] && $stage_tap == [lindex $best 2] && $round > 1 } {
      break
    }
    connect_tap [list $flop_pin] [lindex $line_nets $flop_tap]
    connect_tap [list $stage_pin] [lindex $line_nets $stage_tap]
  }
  lassign $best miss flop_tap stage_tap
  connect_tap [list $flop_pin] [lindex $line_nets $flop_tap]
  connect_tap [list $stage_pin] [lindex $line_nets $stage_tap]
}

# Set the monitor's tap and buffers
# The monitor's internal clock is held to the mean of every flip-flop of the
# block, the stages' included. A step along the line and one more buffer move
# the errors at SS and FF by different amounts, so the pair that leaves the
# smaller error wins.
proc settle_monitor { last_tap last_pad } {
  global monitor_tap monitor_pads flops line_step pad_step line_nets pad_nets pad_pin monitor_drive corners
  set kept ""
  for { set round 1 } { $round <= 6 } { incr round } {
    estimate_parasitics -placement
    set errors {}
    foreach corner $corners {
      lappend errors [expr {[clock_arrival [get_pins u_monitor/clk] $corner] + 110.0 - [block_flop_mean $corner]}]
    }
    lassign $errors monitor_ss monitor_ff
    puts [format "cts: monitor from tap %d through %d buffers, %+.1f ps at SS and %+.1f ps at FF" \
      $monitor_tap $monitor_pads $monitor_ss $monitor_ff]
    set worst [expr {max(abs($monitor_ss), abs($monitor_ff))}]
    if { $kept eq "" || $worst < [lindex $kept 0] } {
      set kept [list $worst $monitor_tap $monitor_pads]
    }
    set best [list $worst 0 0]
    for { set tap_move -4 } { $tap_move <= 4 } { incr tap_move } {
      for { set pad_move -4 } { $pad_move <= 4 } { incr pad_move } {
        set tap [expr {$monitor_tap + $tap_move}]
        set pads [expr {$monitor_pads + $pad_move}]
        if { $tap < 0 || $tap > $last_tap || $pads < 0 || $pads > $last_pad } {
          continue
        }
        set ss [expr {$monitor_ss + $tap_move * $line_step(ss) + $pad_move * $pad_step(ss)}]
        set ff [expr {$monitor_ff + $tap_move * $line_step(ff) + $pad_move * $pad_step(ff)}]
        set worst [expr {max(abs($ss), abs($ff))}]
        if { $worst < [lindex $best 0] - 1.0 } {
          set best [list $worst $tap_move $pad_move]
        }
      }
    }
    lassign $best worst tap_move pad_move
    if { $tap_move == 0 && $pad_move == 0 } {
      break
    }
    incr monitor_tap $tap_move
    incr monitor_pads $pad_move
    connect_tap [list $pad_pin] [lindex $line_nets $monitor_tap]
    connect_tap [list [$monitor_drive findITerm A]] [lindex $pad_nets $monitor_pads]
  }
  lassign $kept worst monitor_tap monitor_pads
  connect_tap [list $pad_pin] [lindex $line_nets $monitor_tap]
  connect_tap [list [$monitor_drive findITerm A]] [lindex $pad_nets $monitor_pads]
}

# Remove the unused ends of the line and the monitor branch
proc trim { prefix from to } {
  set block [ord::get_db_block]
  for { set index $from } { $index > $to } { incr index -1 } {
    set inst [$block findInst $prefix$index]
    if { $inst ne "NULL" } {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# Set the SRAMs' tap
# The SRAM pins are timed through their gates, so each gate's clock pin
# stands ahead of the flip-flops by the gate's delay. This branch of large
# buffers and wide wires lands 0 to 4 ps before its aim in sign-off's flat
# timing, while the flip-flops land 5 to 11 ps after theirs (r24: queue SRAM
# pins at 558.8 to 564.6 ps for an aim of 568 ps, 22.1 ps ahead of the
# flip-flops' mean of 580.9 ps against a limit of 20; r25: 571.4 to 577.7 ps
# for an aim of 576 ps, behind a mean of 569.4 ps). So the pins aim at
# 576 ps, within 10 ps of the flip-flops' mean either way. The SRAMs' own
# paths have room: writes meet setup by 43.8 ps, reads by 610.9 ps, and
# hold by 100.9 ps and more (r24).
set ram_sinks [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name =~ *clk"]
set ram_target 576.0
set ram_tap_index 0
proc settle_rams { last } {
  global ram_tap ram_sinks ram_target line_nets ram_tap_index
  set best ""
  for { set tap 0 } { $tap <= $last } { incr tap } {
    connect_tap [list [$ram_tap findITerm A]] [lindex $line_nets $tap]
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $ram_sinks ss] - $ram_target)}]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $tap]
    }
  }
  set ram_tap_index [lindex $best 1]
  connect_tap [list [$ram_tap findITerm A]] [lindex $line_nets $ram_tap_index]
  puts [format "cts: SRAMs on tap %d, %.1f ps from their target" $ram_tap_index [lindex $best 0]]
}

# Settle, trim and settle again on the final loads
settle_taps [expr {$line_length - 1}]
settle_monitor [expr {$line_length - 1}] $pad_length
settle_rams [expr {$line_length - 1}]
set line_used [tcl::mathfunc::max $flop_tap $stage_tap $monitor_tap $ram_tap_index]
trim clock_delay_ $line_length $line_used
trim monitor_delay_ $pad_length $monitor_pads
settle_taps $line_used
settle_monitor $line_used $monitor_pads
settle_rams $line_used
trim clock_delay_ $line_used [tcl::mathfunc::max $flop_tap $stage_tap $monitor_tap $ram_tap_index]
set line_used [tcl::mathfunc::max $flop_tap $stage_tap $monitor_tap $ram_tap_index]
trim monitor_delay_ $pad_length $monitor_pads
puts [format "cts: taps %d for the flip-flops, %d for the stages, %d for the SRAMs, %d with %d buffers for the monitor" \
  $flop_tap $stage_tap $ram_tap_index $monitor_tap $monitor_pads]

# Size a tap buffer to bring its branch nearest its target
# A line cell moves a branch by about 26 ps at SS, and the tap buffer's size
# and Vt on this tap or the next cover the steps in between.
# The regular-Vt cells are slower and fill the steps between the low-Vt sizes.
proc size_tap { inst pins target } {
  set best ""
  foreach size { BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f } {
    foreach flavour { L R } {
      set master ${size}_ASAP7_75t_$flavour
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $pins ss] - $target)}]
      if { $best eq "" || $miss < [lindex $best 0] } {
        set best [list $miss $master]
      }
    }
  }
  return $best
}
foreach { buffer pins target tap_name } [list $flop_tap_buffer $flops $flop_target flop_tap \
                                             $stage_root $stage_sinks $stage_target stage_tap \
                                             $ram_tap $ram_sinks $ram_target ram_tap_index] {
  set kept ""
  set tap [set $tap_name]
  foreach candidate [list $tap [expr {$tap + 1}] [expr {$tap - 1}]] {
    if { $candidate < 0 || $candidate > $line_used } {
      continue
    }
    connect_tap [list [$buffer findITerm A]] [lindex $line_nets $candidate]
    set result [size_tap $buffer $pins $target]
    if { $kept eq "" || [lindex $result 0] < [lindex $kept 0] } {
      set kept [list {*}$result $candidate]
    }
  }
  lassign $kept miss size tap
  connect_tap [list [$buffer findITerm A]] [lindex $line_nets $tap]
  $buffer swapMaster [[ord::get_db] findMaster $size]
  set $tap_name $tap
  puts [format "cts: %s on tap %d, sized %s, %.1f ps from its target" [$buffer getName] $tap $size $miss]
}
settle_monitor $line_used $monitor_pads

# Keep the hand-built tree as it is
set hand_built [concat [get_cells clock_delay_*] [get_cells clock_tap_*] [get_cells stage_trunk_*] [get_cells stage_branch_*] \
  [get_cells stage_leaf_*] [get_cells monitor_delay_*] [get_cells monitor_clock_drive] [get_cells ram_*]]
set_dont_touch $hand_built
foreach inst $hand_built {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
}

# Stitch the chains again in clock order
# The tree is complete here and nothing has been repaired, so hold repair
# sees only the new links.
estimate_parasitics -placement
stitch_in_clock_order $::env(LAYOUT_DIR) $::env(SCAN_PARITY)

# Report the tree
estimate_parasitics -placement
set reports $::env(LAYOUT_DIR)/reports/7_cts
file mkdir $reports
set table [clock_table [clock_figures [clock_sinks] $corners]]
set out [open $reports/clock_groups.txt w]
puts $out $table
close $out
puts $table

# Keep the built tree, the clock gates and the spare flip-flops as they are
# Setup repair sizes every cell that it may, and in the first builds of 2.1
# it shrank the register gates until the top's flip-flops landed 13 to 24 ps
# after this step's estimate, so the tree is settled here.
set tree_cells [concat [get_cells -quiet clkbuf_*] [get_cells -quiet clkload*] \
  [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet eco_spare_*_ff*]]
set_dont_touch $tree_cells
puts "cts: [llength $tree_cells] cells of the built tree and spare gates kept from repair"

# Time with the tree and repair at both corners
# The port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
# The flow leaves scan_en free so that hold repair covers the shift paths,
# which also times scan_en into the stages at the functional period. No mode
# does that, so setup is repaired with scan_en held low, as in func.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_hold 10 0 40

# Size the flip-flops' tap again after repair
# Repair moved the flip-flops' mean 11 to 24 ps later than the tree's
# estimate in the first builds of 2.1, without touching a cell of the tree,
# so the tap is chosen again on the repaired netlist. Later hold repair
# covers the shift.
estimate_parasitics -placement
set tap_nets [get_nets [lmap net [lrange $line_nets 0 $line_used] { $net getName }]]
unset_dont_touch [concat [get_cells [$flop_tap_buffer getName]] $tap_nets]
set kept ""
foreach candidate [list $flop_tap [expr {$flop_tap - 1}] [expr {$flop_tap + 1}]] {
  if { $candidate < 0 || $candidate > $line_used } {
    continue
  }
  connect_tap [list [$flop_tap_buffer findITerm A]] [lindex $line_nets $candidate]
  set result [size_tap $flop_tap_buffer $flops $flop_target]
  if { $kept eq "" || [lindex $result 0] < [lindex $kept 0] } {
    set kept [list {*}$result $candidate]
  }
}
lassign $kept miss size flop_tap
connect_tap [list [$flop_tap_buffer findITerm A]] [lindex $line_nets $flop_tap]
$flop_tap_buffer swapMaster [[ord::get_db] findMaster $size]
set_dont_touch [concat [get_cells [$flop_tap_buffer getName]] $tap_nets]
estimate_parasitics -placement
puts [format "cts: after repair, flip-flops on tap %d through %s, mean %.1f ps at SS" $flop_tap $size \
  [mean_arrival $flops ss]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(LAYOUT_DIR)/7_cts.odb
write_def $::env(LAYOUT_DIR)/7_cts.def
