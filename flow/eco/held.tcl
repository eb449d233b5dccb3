# Sessions of an ECO that holds the clock routing

# Load the layout that the last routing step wrote
# The routed state of an ECO passes from step to step as DEF, since the
# routing runs in a scratch design of its own (flow/eco/held_route.tcl).
proc held_load {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
  read_def $::env(ECO_IN_DEF)

  # Supply the cells again, as the grid step did
  # DEF keeps no rules of global connection, and cells placed in a session
  # started from DEF would be left without supply pins.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  if { [[ord::get_db_block] findNet VDDA] ne "NULL" } {
    add_global_connection -net VDDA -inst_pattern {^u_monitor$} -pin_pattern {^VDDA$} -power
  }
  global_connect
  if { [info exists ::env(ECO_IN_GUIDES)] && $::env(ECO_IN_GUIDES) ne "" } {
    read_guides $::env(ECO_IN_GUIDES)
  }
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/common/constraints.tcl
  set_propagated_clock [all_clocks]
}

# Time the layout on its extracted wires
proc held_extract { spef } {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Hand the layout and its guides to the held routing
proc held_export {} {
  set name $::env(ECO_EXPORT)
  file mkdir [file dirname $name]
  write_def $name.def
  write_guides $name.guide
  puts "eco: $name.def written for routing"
}

# Cells of the clock networks
# Every cell with a pin on a clock net, the clock tree's buffers and gates and
# the registers' clock pins among them, is kept out of every repair.
proc clock_network_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match "*DFF*" [[$inst getMaster] getName]] && \
             ![string match "SDF*" [[$inst getMaster] getName]] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}
