source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SLICE_VIEWS)/filter_slice_$::env(SLICE_VIEW_MODE).sdc
set_propagated_clock [all_clocks]

# extracted wires of the routed slice
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final_$::env(SLICE_VIEW_MODE)_$::env(SLICE_CORNER).spef
write_spef $spef
read_spef $spef

# the top balances its tree against the model, so leave source latency out
set_clock_latency -source 0 [all_clocks]
if { $::env(SLICE_VIEW_MODE) == "func" } {
  write_timing_model $::env(SLICE_VIEWS)/filter_slice_$::env(SLICE_CORNER).lib
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/filter_slice.lef
} else {
  write_timing_model -library_name filter_slice_$::env(SLICE_VIEW_MODE)_$::env(SLICE_CORNER) \
    $::env(SLICE_VIEWS)/filter_slice_$::env(SLICE_VIEW_MODE)_$::env(SLICE_CORNER).lib
}

report_clock_min_period
report_clock_latency
