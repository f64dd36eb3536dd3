source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] layout.tcl]
set reports $::env(REPORTS_DIR)

# power of the top's own cells at the slow corner, default activity
estimate_parasitics -placement
report_power -corner slow > $reports/top_place_power.rpt
set corner [sta::find_corner slow]
lassign [sta::design_power $corner] internal switching leakage top_power
set top_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [sta::instance_power [get_cells [$inst getName]] $corner] internal switching leakage power
    set top_power [expr {$top_power - $power}]
  } else {
    incr top_cells
  }
}

# Each slice is taken at 13 mW for its macros (3 mW for each 256x64, 1 mW for the 64x28)
# and its logic at the top's power a cell, until the slice's own power is known.
set slice_power [expr {0.013 + $top_power / $top_cells * $::env(SLICE_CELLS)}]
foreach inst [dict values [slice_instances]] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_power -corner slow
}
utl::info FLW 960 [format "top cells %.1f mW, each slice %.1f mW" [expr {$top_power * 1e3}] \
  [expr {$slice_power * 1e3}]]

# static drop from the bumps' feed points
# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -vsrc $::env(RESULTS_DIR)/bumps_$net_name.csv \
    -voltage_file $reports/top_ir_$net_name.csv
}
