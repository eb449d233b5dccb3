# Spare cells

# Cells that the spares stand beside
# Repeaters, delay cells, clock cells, taps and fill are left out, so that
# the groups follow the flip-flops and logic gates.
proc spare_reach_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$master isBlock] } {
      continue
    }
    if { [regexp {^(BUF|HB|TAP|FILL|DECAP|TIE)} [$master getName]] || [string match eco_spare_* [$inst getName]] } {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Insert the spare groups
# mix is a list of role, master and count. Each group has its own tie cells
# and register clock gate. The gate's enable is tied high and its test enable
# is on the scan enable tree, so that an ECO in metal can move the enable onto
# a rank's enable. The flip-flops take D from the group's tie-low cell and are
# stitched into the chains like every other flip-flop.
proc insert_spares { mix reach share keep_out work } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $work

  # Write the cells and boxes for the placing
  # The tree step moves each SRAM's clock gate beside the SRAM's clock pin,
  # so a gate is counted there.
  set cells [spare_reach_cells]
  set stream [open $work/cells.txt w]
  foreach inst $cells {
    set place [spare_centre $inst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set box [$iterm getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
    puts $stream [join $place]
  }
  close $stream
  set stream [open $work/keep_out.txt w]
  foreach box $keep_out {
    puts $stream [join $box]
  }
  close $stream

  # Size one group and the cells before the spares
  set group_area 0.0
  foreach { role master_name count } $mix {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spares: no cell $master_name"
    }
    set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE" && ![$master isBlock] && ![regexp {^(TAP|FILL|DECAP)} [$master getName]] } {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "spares: group of %.2f um2, %.1f um2 of standard cells before the spares" $group_area $cell_area]

  # Place the groups
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python $::env(FLOW_DIR)/common/spare_sites.py --cells $work/cells.txt --keep-out $work/keep_out.txt \
    --reach $reach --group-area $group_area --cell-area $cell_area --share $share --out $work/sites.txt]
  set stream [open $work/sites.txt]
  set sites [split [string trim [read $stream]] "\n"]
  close $stream

  # Nets that every group joins
  set clock [[$block findBTerm clk] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  set group 0
  foreach site $sites {
    lassign $site x y
    set prefix [format "eco_spare_g%02d" $group]

    # Take scan enable from the nearest flip-flop's branch
    set nearest ""
    foreach inst $flops {
      lassign [spare_centre $inst] fx fy
      set gap [expr {abs($fx - $x) + abs($fy - $y)}]
      if { $nearest eq "" || $gap < [lindex $nearest 0] } {
        set nearest [list $gap $inst]
      }
    }
    set scan_enable [[[lindex $nearest 1] findITerm SE] getNet]

    set fence "NULL"
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { $x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
          set fence $region
        }
      }
    }

    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set gated [odb::dbNet_create $block ${prefix}_clock]

    # Make the cells in rows of about 5 um beside the site
    set fixed {}
    set row_x 0.0
    set row 0
    foreach { role master_name count } $mix {
      set master [$db findMaster $master_name]
      for { set index 0 } { $index < $count } { incr index } {
        set inst [odb::dbInst_create $block $master ${prefix}_$role$index]
        set width [expr {[$master getWidth] / double($dbu)}]
        if { $row_x + $width > 5.0 } {
          set row_x 0.0
          incr row
        }
        $inst setLocation [expr {round(($x - 2.5 + $row_x) * $dbu)}] \
          [expr {round(($y + 0.27 * ($row - 1)) * $dbu)}]
        $inst setPlacementStatus PLACED
        if { $fence ne "NULL" } {
          $fence addInst $inst
        }
        set row_x [expr {$row_x + $width}]

        switch $role {
          ff {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $gated
          }
          cg {
            [$inst findITerm ENA] connect $high
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $clock
            [$inst findITerm GCLK] connect $gated
          }
          tiehi {
            [$inst findITerm H] connect $high
            lappend fixed $inst
          }
          tielo {
            [$inst findITerm L] connect $low
            lappend fixed $inst
          }
          default {
            foreach iterm [$inst getITerms] {
              if { [$iterm isInputSignal] } {
                $iterm connect $low
              }
            }
            lappend fixed $inst
          }
        }
      }
    }

    # Keep the gates, tie cells and tie nets from repair
    foreach inst $fixed {
      $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr group
  }
  global_connect
  puts "spares: $group groups inserted"
}

# Write the spare map: group, cell, master and centre
proc write_spare_map { path } {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream "group\tcell\tmaster\tx_um\ty_um"
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if { ![regexp {^eco_spare_g(\d+)_} [$inst getName] -> group] } {
      continue
    }
    lassign [spare_centre $inst] x y
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] $x $y]
    incr count
  }
  close $stream
  puts "spares: map of $count cells in $path"
}
