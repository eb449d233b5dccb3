# Scan flip-flops

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# Swap each plain flip-flop for its scan twin
# Synthesis maps every register to DFFHQN, whose twin SDFH has the same
# inverted output, so the swap keeps each register's name and function.
# SE and SI both sit on scan_en until placement stitches the chains: with
# scan_en low the cell loads D, and no tie cells are needed meanwhile.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan_swap: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin == "NULL" } {
    error "scan_swap: $name has no scan twin"
  }

  # Note the connections, then build the twin under the same name
  set inst_name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach { pin net } $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  foreach pin { SE SI } {
    [$scan_inst findITerm $pin] connect $scan_enable
  }
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $name] } {
    error "scan_swap: [$inst getName] ($name) is not a scan flip-flop"
  }
}

write_db $::env(LAYOUT_DIR)/2_scan.odb
