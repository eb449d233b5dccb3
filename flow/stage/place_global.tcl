# Stage global placement

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_grid.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# Buffer the ports
buffer_ports

# Place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(LAYOUT_DIR)/4_global.odb
write_def $::env(LAYOUT_DIR)/4_global.def
