# Stage and top synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Read the design
set options {}
foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
  lappend options -define $define
}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Keep every register of the RTL
# The rtl check of sign-off pairs registers by name, so none may be merged or
# dropped as constant, and the scan swap needs the true polarity of each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build choices as gates where the cells would else lose a value that the RTL
# knows from reset on, so that the netlist simulates in four states as the RTL
set_design_rules -needed_arms

# Tie cells and clock gates
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_clock_gating -off

# Constraints of the flow, which leave scan_en free
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the clock gates of the wrapper, also those that a constant opens
set gates [get_cells -hierarchical *u_icg]
if { [llength $gates] } {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_electrical.txt
report_memories > $out/synth_memories.txt
write_netlist $out/synth.v
