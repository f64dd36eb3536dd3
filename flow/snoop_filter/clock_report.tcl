source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc
source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set_propagated_clock [all_clocks]
if { [file exists $::env(RESULTS_DIR)/6_final.spef] && $::env(CLOCK_STAGE) == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
report_clock_balance
