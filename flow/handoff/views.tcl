source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# sign-off extraction of this corner, read after the SDC's loads
read_spef $::env(HANDOFF_SPEF)

# the timer's own settings for views
if { [info exists ::env(VIEW_TIMING_HOOK)] && $::env(VIEW_TIMING_HOOK) ne "" } {
  source $::env(VIEW_TIMING_HOOK)
}

# arcs carry the clock pin's insertion, and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

report_clock_latency
report_worst_slack -max
report_worst_slack -min
