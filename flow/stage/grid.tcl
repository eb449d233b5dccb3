# Stage power grid

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the rows
# The M6 straps are the stage's supply pins, which the top reaches from M7.
define_pdn_grid -name stage -voltage_domains CORE -pins M6
add_pdn_stripe -grid stage -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stage -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid stage -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stage -layers {M1 M2}
add_pdn_connect -grid stage -layers {M2 M5}
add_pdn_connect -grid stage -layers {M5 M6}

# Straps over the banks
# The banks' supply pins are horizontal M4 bars across the whole macro, so M5
# straps over each bank reach all of them and rise to the M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(BANK_RAM) -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

write_db $::env(LAYOUT_DIR)/3_grid.odb
