# Constraints and wire values

read_sdc $::env(SDC_FILE)
source $::env(KIT_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Estimates of the layout tool, where the flow gives it settings
if { [info exists ::env(ESTIMATES_HOOK)] } {
  source $::env(ESTIMATES_HOOK)
}
