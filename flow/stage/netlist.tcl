# Netlist of a layout step

read_db $::env(LAYOUT_DIR)/$::env(NETLIST_STEP).odb
write_verilog -remove_cells $::env(TAP_CELL) $::env(LAYOUT_DIR)/$::env(NETLIST_STEP).v
