# Netlist of a layout step

read_db $::env(LAYOUT_DIR)/$::env(NETLIST_STEP).odb

# Leave out taps, fillers and decaps, which have no function
set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match FILLER* $master] && ![string match DECAP* $master] } continue
  set master
}]]
write_verilog -remove_cells [concat $::env(TAP_CELL) $fillers] $::env(LAYOUT_DIR)/$::env(NETLIST_STEP).v
