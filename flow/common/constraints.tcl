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
# the stage's rows need the room. They stay barred from every other repair.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
