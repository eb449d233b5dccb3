# Start cells of an ECO

# Read each start cell's master and place
proc read_start_cells { path } {
  set start [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name master x y
    dict set start $name [list $master $x $y]
  }
  close $handle
  return $start
}

# Keep every start cell in its rows
# Each row holds the spans of the start cells that stand on it, so that a
# resized start cell can be checked against its neighbours in place.
proc start_rows { start } {
  set rows [dict create]
  dict for { name figures } $start {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
  }
  return $rows
}

proc fits_in_place { inst rows } {
  set box [$inst getBBox]
  set core_right [[[ord::get_db_block] getCoreArea] xMax]
  if { [$box xMax] > $core_right || ![dict exists $rows [$box yMin]] } {
    return 0
  }
  foreach span [dict get $rows [$box yMin]] {
    lassign $span left right name
    if { $name ne [$inst getName] && $left < [$box xMax] && $right > [$box xMin] } {
      return 0
    }
  }
  return 1
}

# Take back each change of a start cell that moved it or does not fit
# where it stands. The cell gets its old master and place back and is left
# alone by later repairs, so that new buffers take its part.
proc restore_start_cells { start rows kept_file } {
  set restored 0
  set block [ord::get_db_block]
  dict for { name figures } $start {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    lassign $figures master x y
    set same_place [expr { [$inst getLocation] eq [list $x $y] }]
    if { $same_place && ([[$inst getMaster] getName] eq $master || [fits_in_place $inst $rows]) } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    set handle [open $kept_file a]
    puts $handle $name
    close $handle
    incr restored
  }
  return $restored
}

# Keep the cells restored in earlier rounds out of repair
proc keep_restored_cells { kept_file } {
  if { ![file exists $kept_file] } {
    return 0
  }
  set handle [open $kept_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if { $name ne "" && $inst ne "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  return [llength $names]
}

# Count the start cells that moved or took another master
proc start_cell_changes { start } {
  set moved 0
  set resized 0
  set block [ord::get_db_block]
  dict for { name figures } $start {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    if { [$inst getLocation] ne [lrange $figures 1 2] } {
      incr moved
      puts "eco: start cell $name moved"
    }
    if { [[$inst getMaster] getName] ne [lindex $figures 0] } {
      incr resized
    }
  }
  return [list $moved $resized]
}

# Take the wires off every net whose cells changed since the start
# With same_footprint, a start cell that only took another threshold flavour
# keeps its wires, since its pins stand where they stood. Clock nets are never
# unrouted: a change that reaches one is an error.
proc footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}

proc unroute_changed_nets { start { same_footprint 0 } } {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $start $name] } {
      lassign [dict get $start $name] start_master x y
      if { [$inst getLocation] eq [list $x $y] && ($master eq $start_master || \
             ($same_footprint && [footprint $master] eq [footprint $start_master])) } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" } {
        error "eco: clock net [$net getName] would lose its wires (cell $name)"
      }
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $touched]
}
