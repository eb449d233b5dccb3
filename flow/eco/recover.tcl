# Moves of the power recovery

# Cells that the recovery may change
# Clock network cells, macros, physical cells and cells kept by an earlier
# round are left alone.
proc recovery_cells {} {
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" } {
      continue
    }
    set master [$inst getMaster]
    if { [$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    if { [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
      continue
    }
    lappend cells $inst $cell
  }
  return $cells
}

# Cells on the clocks' paths
# The top's own clock trunk is built by hand, and its nets are not all
# clock nets in the database, so the cells that the clocks reach on their
# way to the registers are found by tracing, besides those of the clock
# nets. Registers stay free to change.
proc clock_path_cells {} {
  set cells [dict create]
  foreach inst [clock_network_cells] {
    dict set cells [$inst getName] $inst
  }
  foreach clock [all_clocks] {
    foreach cell [get_fanout -from [get_property $clock sources] -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if { $inst eq "NULL" || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Worst setup and hold slack over a cell's pins, in ps
proc cell_slack { cell } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    set value [get_property $pin slack_max]
    if { $value ne "INF" && $value < $setup } {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if { $value ne "INF" && $value < $hold } {
      set hold $value
    }
  }
  return [list $setup $hold]
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0 } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  return $master
}

# Next smaller drive of the same function
proc smaller_master { name } {
  if { ![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive fast vt] } {
    return ""
  }
  for { set size [expr { $drive - 1 }] } { $size >= 1 } { incr size -1 } {
    foreach suffix [list $fast ""] {
      set master [find_master ${base}x${size}${suffix}_ASAP7_75t_$vt]
      if { $master ne "" } {
        return $master
      }
    }
  }
  return ""
}

# Ends that break a guard and the changed cells on their worst paths
proc guard_breakers { changed setup_margin hold_floor } {
  set names [dict create]
  foreach inst $changed {
    dict set names [$inst getName] $inst
  }
  set found [dict create]
  set loads [dict create]
  set ends 0
  foreach { delay limit } [list max $setup_margin min $hold_floor] {
    if { $delay eq "max" } {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit \
                        -group_path_count 2000 -endpoint_path_count 1] {
      incr ends
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if { $inst ne "NULL" && [dict exists $names [$inst getName]] } {
          dict set found [$inst getName] $inst
        }

        # Note the changed cells that load the path's nets
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach other [get_pins -quiet -of_objects $net] {
            set load [sta::sta_to_db_inst [get_cells -of_objects $other]]
            if { $load ne "NULL" && [dict exists $names [$load getName]] } {
              dict set loads [$load getName] $load
            }
          }
        }
      }
    }
    if { $delay eq "max" } {
      unset_case_analysis [get_ports scan_en]
    }
  }

  # Where no changed cell lies on the paths, blame those that load them
  if { $ends > 0 && [dict size $found] == 0 } {
    set found $loads
  }
  return [list $ends [dict values $found]]
}

# Swap masters, then take back the swaps on paths that break a guard
proc swap_and_check { swaps setup_margin hold_floor } {
  set changed {}
  foreach { inst master } $swaps {
    set old [$inst getMaster]
    $inst swapMaster $master
    dict set ::recover_old [$inst getName] $old
    lappend changed $inst
  }
  for { set pass 1 } { $pass <= 8 } { incr pass } {
    # Take back the changed cells whose outputs come near the slew limit
    # The flow's extraction has no via resistance, and long nets came out
    # 15% slower at sign-off, so changed cells keep their outputs under
    # RECOVER_SLEW_LIMIT.
    set slow {}
    foreach inst $changed {
      foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if { [get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::env(RECOVER_SLEW_LIMIT) } {
          lappend slow $inst
          break
        }
      }
    }
    foreach inst $slow {
      $inst swapMaster [dict get $::recover_old [$inst getName]]
      set index [lsearch -exact $changed $inst]
      set changed [lreplace $changed $index $index]
    }
    lassign [guard_breakers $changed $setup_margin $hold_floor] ends breakers
    puts "eco: pass $pass, [llength $changed] cells changed, [llength $slow] taken back for slew,\
      $ends ends break a guard, [llength $breakers] changed cells on their paths"
    if { $ends == 0 } {
      break
    }
    if { [llength $breakers] == 0 } {
      set breakers $changed
    }
    foreach inst $breakers {
      $inst swapMaster [dict get $::recover_old [$inst getName]]
      set index [lsearch -exact $changed $inst]
      set changed [lreplace $changed $index $index]
    }
  }
  return $changed
}

# Higher threshold voltage, same footprint
proc recover_threshold { setup_margin hold_floor } {
  set swaps {}
  foreach { inst cell } [recovery_cells] {
    set name [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_(SL|L)$} $name {_ASAP7_75t_R} target] } {
      continue
    }
    set master [find_master $target]
    if { $master eq "" } {
      continue
    }
    lassign [cell_slack $cell] setup hold
    if { $setup >= $setup_margin + 10.0 } {
      lappend swaps $inst $master
    }
  }
  return [swap_and_check $swaps $setup_margin $hold_floor]
}

# Next smaller drive
# Some smaller drives are wider (XOR2x1 against XOR2x2), and those would
# overlap their neighbours, so a new master must be no wider. Cells need 40 ps of setup beyond the margin and 20 ps of hold beyond the
# floor, since routing the resized cells' nets again moved both by about
# 20 ps when every cell with 15 ps to spare was resized.
proc recover_size { setup_margin hold_floor } {
  set swaps {}
  foreach { inst cell } [recovery_cells] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $name] } {
      continue
    }
    set master [smaller_master $name]
    if { $master eq "" || [$master getWidth] > [[$inst getMaster] getWidth] } {
      continue
    }
    lassign [cell_slack $cell] setup hold
    if { $setup >= $setup_margin + 40.0 && $hold >= $hold_floor + 20.0 } {
      lappend swaps $inst $master
    }
  }
  return [swap_and_check $swaps $setup_margin $hold_floor]
}

# Buffers that timing no longer needs
# A buffer goes where it has 40 ps of setup and of hold in hand beyond the
# guards, and drives no port. Removals can't be taken back here: a round that
# then breaks a guard is left out as a whole.
proc recover_buffer { setup_margin hold_floor } {
  set names {}
  foreach { inst cell } [recovery_cells] {
    set master [$inst getMaster]
    if { ![regexp {^BUF} [$master getName]] } {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
        set port 1
      }
    }
    if { $port } {
      continue
    }
    lassign [cell_slack $cell] setup hold
    if { $setup >= $setup_margin + 40.0 && $hold >= $hold_floor + 40.0 } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] == 0 } {
    return {}
  }
  remove_buffers $names
  return $names
}
