# Top detailed placement

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_stitch.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# Repair slew, capacitance and fan-out on placed wires
estimate_parasitics -placement
repair_design

# Repair setup on placed wires
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_DIR)/6_place.odb
write_def $::env(LAYOUT_DIR)/6_place.def
