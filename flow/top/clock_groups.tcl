# Clock arrival by group of sinks

# Mean of the early and late arrival of the rising clock at a pin, in ps
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock_groups: no clock arrival at [get_full_name $pin]"
}

# Sinks of the block's clock, by group
proc clock_sinks {} {
  set groups [dict create]
  dict set groups flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
  set inputs [get_ports {in_valid in_data* in_pass* in_flags* out_ready}]
  set outputs [get_ports {in_ready out_valid out_data* out_pass* out_flags*}]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if { ![get_property $pin is_port] } {
      set cell [get_cells -of_objects $pin]
      if { [string match SDFH* [get_property $cell ref_name]] } {
        lappend cells $cell
      }
    }
  }
  set registers [lsort -unique [lmap cell $cells { get_full_name $cell }]]
  dict set groups port_registers [get_pins -of_objects [get_cells $registers] -filter "name == CLK"]
  dict set groups stage_pins [get_pins -of_objects [get_cells -filter "ref_name == mau_stage" *] -filter "name == clk"]
  dict set groups ram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name =~ *clk"]
  dict set groups monitor_pin [get_pins u_monitor/clk]
  return $groups
}

# Least, mean and largest arrival of each group at each corner
proc clock_figures { groups corners } {
  set figures [dict create]
  dict for { group pins } $groups {
    foreach corner $corners {
      set times [lmap pin $pins { clock_arrival $pin $corner }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set figures $group $corner [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
  return $figures
}

# Mean arrival at every flip-flop of the block at one corner, in ps
# A stage's flip-flops are clocked at its pin plus the tree of its view, and
# count as many as its scan chains hold.
proc block_flop_mean { corner } {
  set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
  set total [tcl::mathop::+ {*}[lmap pin $flops { clock_arrival $pin $corner }]]
  set count [llength $flops]
  set chains [open $::env(STAGE_CHAINS)]
  set stage_flops 0
  foreach line [split [read $chains] \n] {
    if { [llength $line] > 2 } {
      incr stage_flops [lindex $line 2]
    }
  }
  close $chains
  set tree [clock_tree_path $::env(STAGE_VIEW_[string toupper $corner])]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mau_stage" *] -filter "name == clk"] {
    set total [expr {$total + $stage_flops * ([clock_arrival $pin $corner] + $tree)}]
    incr count $stage_flops
  }
  return [expr {$total / $count}]
}

# Table of the figures, with the monitor's internal clock 110 ps behind its pin
proc clock_table { figures } {
  set lines [list [format "%-16s %-6s %8s %8s %8s %6s" group corner least mean largest sinks]]
  dict for { group corners } $figures {
    dict for { corner values } $corners {
      lassign $values least mean largest count
      lappend lines [format "%-16s %-6s %8.1f %8.1f %8.1f %6d" $group $corner $least $mean $largest $count]
    }
  }
  foreach corner [dict keys [dict get $figures flops]] {
    set tree [clock_tree_path $::env(STAGE_VIEW_[string toupper $corner])]
    lassign [dict get $figures stage_pins $corner] least mean largest
    lappend lines [format "stage flip-flops at %s by the view's tree of %.1f ps: %.1f to %.1f ps" $corner $tree \
      [expr {$least + $tree}] [expr {$largest + $tree}]]
    set block [block_flop_mean $corner]
    set monitor [expr {[lindex [dict get $figures monitor_pin $corner] 1] + 110.0}]
    lappend lines [format "block flip-flops' mean at %s: %.1f ps; monitor internal clock %.1f ps, %+.1f ps from it" \
      $corner $block $monitor [expr {$monitor - $block}]]
  }
  return [join $lines \n]
}

# Clock tree delay that a block's Liberty gives behind its clock pin, in ps
# The mean of the least and the largest tree at the sharpest clock edge of the
# tables, or 0 where the view has none.
proc clock_tree_path { liberty } {
  set file [open $liberty]
  set text [read $file]
  close $file
  set figures {}
  foreach kind { min_clock_tree_path max_clock_tree_path } {
    set at [string first $kind $text]
    if { $at < 0 } {
      continue
    }
    set values [string first values $text $at]
    regexp -start $values {values\s*\(([^)]*)\)} $text -> numbers
    lappend figures [lindex [regexp -all -inline {[-0-9.eE]+} $numbers] 0]
  }
  if { [llength $figures] == 0 } {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$figures] + [tcl::mathfunc::max {*}$figures]) / 2.0}]
}
