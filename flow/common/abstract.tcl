# Partition abstract and timing view

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/$::env(ABSTRACT_STEP).odb

# Constraints of the views, without input drivers
# The timing model would count the driver of the clock port into every arc,
# so the views come from constraints without set_driving_cell. The built
# tree is propagated, and the port budgets count from its mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
read_spef $::env(LAYOUT_DIR)/$::env(ABSTRACT_STEP).spef

# Timing view of this corner
# The tool's settings for views, where given, have it time the level as the
# sign-off timer does.
if { [info exists ::env(VIEWS_HOOK)] } {
  source $::env(VIEWS_HOOK)
}
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(LAYOUT_DIR)/abstract/$::env(DESIGN)_$corner.lib

# Layout view, once
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_DIR)/abstract/$::env(DESIGN).lef
}
