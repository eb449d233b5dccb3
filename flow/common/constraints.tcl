# Constraints and wire values

read_sdc $::env(SDC_FILE)
source $::env(KIT_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Estimates of the layout tool, where the flow gives it settings
if { [info exists ::env(ESTIMATES_HOOK)] } {
  source $::env(ESTIMATES_HOOK)
}

# Repair hold with the delay cells freed
# The delay cells give more delay for their area than the smallest buffer, and
# the stage's rows need the room. They stay barred from every other repair,
# and the top, with room to spare, repairs with buffers alone.
#
# Nets on a path with less than 40 ps of setup slack are kept from the
# repair. Hold repair delays a net for all of its loads that need it, and a
# trunk whose loads include a setup-critical branch would delay that branch
# too (in 2.0, out_ready through a delay cell to the output skid's gate
# enable), so the delay goes onto the hold branch beyond the trunk instead.
proc repair_hold { margin { delay_cells 1 } { setup_guard 40 } } {
  set guarded {}
  if { $setup_guard > 0 } {
    # Judge setup as in func, since the flow leaves scan_en free
    set_case_analysis 0 [get_ports scan_en]
    set critical {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 100000 -endpoint_path_count 1] {
      set net ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { $net ne "" } {
          dict set critical [get_full_name $pin] 1
          set net ""
        }
        if { [get_property $pin direction] eq "output" || [get_ports -quiet [get_full_name $pin]] ne "" } {
          set net [get_nets -quiet -of_objects $pin]
          if { $net ne "" && ![[[ord::get_db_block] findNet [get_full_name $net]] isDoNotTouch] } {
            dict set guarded [get_full_name $net] $net
          } else {
            set net ""
          }
        }
      }
    }
    unset_case_analysis [get_ports scan_en]

    # Give the loads that need hold delay a branch of their own
    set split 0
    foreach net [dict values $guarded] {
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if { ![dict exists $critical [get_full_name $pin]] && [get_property $pin slack_min] < $margin } {
          lappend loads $pin
        }
      }
      if { $loads ne {} } {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name hold_branch -net_name hold_branch
        incr split
      }
    }
    set_dont_touch [dict values $guarded]
    puts "repair_hold: [dict size $guarded] nets on paths within $setup_guard ps of setup kept from the repair, $split hold branches split off"
  }
  if { $delay_cells } {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  }
  repair_timing -hold -hold_margin $margin
  if { $delay_cells } {
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  }
  if { [dict size $guarded] > 0 } {
    unset_dont_touch [dict values $guarded]
  }
}
