# Netlist and estimated parasitics of a placed level

foreach lef $::env(PLACED_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
source $::env(KIT_RC_TCL)

# Write the netlist beside the parasitics, so that their names agree
set out $::env(PLACED_OUT)
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $::env(TAP_CELL) $out/layout/final.v

# Estimate the wires from the placement
# One estimate serves every corner, since the kit's layer values are the only
# ones that the estimate takes.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "placed views: $out"
