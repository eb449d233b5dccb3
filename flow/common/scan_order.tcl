# Scan chains in clock order

# Stitch the chains again once the tree is built
# Each chain visits the leaves of the tree one after the other, so that a step
# onto a later-clocked flip-flop falls only between leaves, and within a band
# of rows the leaves run from the latest clock at FF to the earliest. The
# chains keep their ports and the parity of their lengths. Arrivals are read
# with both corners loaded: the late arrival is the slow corner's, the early
# one the fast corner's, each taken back to the middle by its 5% derate.
proc stitch_in_clock_order { layout_dir parity } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set work $layout_dir/scan_order
  file mkdir $work

  # Read the chains of the stitch step
  set chains {}
  set stream [open $layout_dir/scan_chains_placed.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    lappend chains [lrange $fields 0 1] [lrange $fields 3 end]
  }
  close $stream

  # Write the flip-flops and ports for the ordering
  set table [open $work/flops.txt w]
  set heads {}
  set tails {}
  foreach { ports names } $chains {
    foreach name $names {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set clock [[$inst findITerm CLK] getNet]
      set pin [get_pins $name/CLK]
      puts $table [format "%s %.3f %.3f %s %.2f %.2f" $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$clock getName] [expr {[get_property $pin arrival_min_rise] / 0.95}] \
        [expr {[get_property $pin arrival_max_rise] / 1.05}]]
    }
    dict set heads [lindex $ports 0] [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
    dict set tails [lindex $ports 0] [list [scan_tail_input [lindex $ports 1]]]
  }
  close $table
  set ports [open $work/ports.txt w]
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_(in|out)} [$bterm getName]] } {
      set box [$bterm getBBox]
      puts $ports [format "%s %.3f %.3f" [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $ports

  # Order the chains
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python $::env(FLOW_DIR)/common/scan_order.py --flops $work/flops.txt \
    --chains $layout_dir/scan_chains_placed.txt --ports $work/ports.txt --parity $parity --out $work/chains.txt]

  # Take every scan input off its net
  set old_nets {}
  foreach { ports names } $chains {
    foreach name $names {
      set si [[$block findInst $name] findITerm SI]
      dict set old_nets [[$si getNet] getName] 1
      $si disconnect
    }
  }
  foreach loads [dict values $tails] {
    foreach iterm $loads {
      $iterm disconnect
    }
  }

  # Link the flip-flops in their new order
  set stream [open $work/chains.txt]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set names [lrange $fields 3 end]
    set previous [dict get $heads [lindex $fields 0]]
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    foreach iterm [dict get $tails [lindex $fields 0]] {
      $iterm connect $previous
    }
  }

  # Remove the buffers and nets that fed only the old links
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach name [dict keys $old_nets] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        dict unset old_nets $name
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![string match eco_spare_* [$driver getName]] } {
        dict set old_nets [[[$driver findITerm A] getNet] getName] 1
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set again 1
      } elseif { $driver eq "" || [regexp {(_scan|scan_link_\d+_\d+)$} $name] } {
        odb::dbNet_destroy $net
      }
      dict unset old_nets $name
    }
  }
  puts "scan_order: $removed buffers of the old links removed"

  file copy -force $work/chains.txt $layout_dir/scan_chains.txt
}

# Output net of a flip-flop, made if the register's output is unread
proc scan_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan_order: [$inst getName] has no output"
}

# Input that carries a chain's last flip-flop to its scan_out port
# The walk goes back from the port through buffers that feed nothing else,
# so that a buffer that repair shared with functional loads stays where it
# is.
proc scan_tail_input { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer [scan_driver $net]
  if { $buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] } {
    error "scan_order: $port has no port buffer"
  }
  while { 1 } {
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    set driver [scan_driver $upstream]
    set loads [llength [lmap iterm [$upstream getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1
         || [llength [$upstream getBTerms]] > 0 } {
      return $input
    }
    set buffer $driver
  }
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
