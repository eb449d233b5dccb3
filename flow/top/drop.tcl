# Top static drop, an estimate

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/$::env(DROP_STEP).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
set reports $::env(LAYOUT_DIR)/reports/$::env(DROP_STEP)
file mkdir $reports

# Layer resistance of the analysis
# The analysis reads each layer's sheet resistance from the database, which
# has none from the LEF. It is worked out from the kit's wire values (per
# micron of a least-width wire) and its via values, and M8 and M9, which the
# kit leaves out, take M7's.
set tech [ord::get_db_tech]
set file [open $::env(KIT_RC_TCL)]
foreach line [split [read $file] \n] {
  if { [regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer kohms] } {
    set layer_object [$tech findLayer $layer]
    set square($layer) [expr {$kohms * 1000.0 * [$layer_object getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif { [regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer kohms] } {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $file
set square(M8) $square(M7)
set square(M9) $square(M7)
foreach layer [array names square] {
  [$tech findLayer $layer] setResistance $square($layer)
}

# Power of the cells at the default activity, and of the macros
# A queue SRAM draws what its Liberty gives and 1.2 mW on top, the monitor
# 0.4 mW. A stage draws what its own sign-off run measured, or the plan's
# 30 mW when there is no such run.
set_power_activity -global -activity 0.1
estimate_parasitics -placement
set stage_mw 30.0
set stage_source "the plan"
if { [file exists $::env(STAGE_REPORT)] } {
  set file [open $::env(STAGE_REPORT)]
  if { [regexp {"power_mw":\s*([0-9.eE+-]+)} [read $file] -> figure] } {
    set stage_mw $figure
    set stage_source $::env(STAGE_REPORT)
  }
  close $file
}
puts [format "drop: %.1f mW per stage from %s" $stage_mw $stage_source]
foreach cell [get_cells -filter "ref_name == mau_stage" *] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$stage_mw / 1000.0}]
}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  with_output_to_variable text { report_power -instances $cell -digits 6 }
  set figures [regexp -all -inline {[0-9.]+e[-+][0-9]+} $text]
  if { [llength $figures] == 0 } {
    error "drop: no power for [get_full_name $cell]"
  }
  set watts [expr {[lindex $figures end] + 0.0012}]
  set_pdnsim_inst_power -inst [get_full_name $cell] -power $watts
}
set_pdnsim_inst_power -inst u_monitor -power 0.0004

# Drop of each supply from the feed points under the bumps
set out [open $reports/drop.txt w]
foreach net { VDD VSS VDDA } {
  set supply [expr {$net eq "VSS" ? 0.0 : 0.7}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -vsrc $::env(LAYOUT_DIR)/$net.vsrc -voltage_file $reports/ir_$net.csv
  set worst 0.0
  set place ""
  set voltages [open $reports/ir_$net.csv]
  gets $voltages
  while { [gets $voltages line] >= 0 } {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $supply)}]
    if { $drop > $worst } {
      set worst $drop
      set place "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4]"
    }
  }
  close $voltages
  puts $out [format "ir_drop_%s_pct\t%.2f\t%s" $net [expr {100 * $worst / 0.7}] $place]
}
close $out
puts [read [open $reports/drop.txt]]
