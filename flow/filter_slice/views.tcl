source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SLICE_VIEWS)/filter_slice_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the top balances its tree against the model, so leave source latency out
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(SLICE_VIEWS)/filter_slice_$::env(SLICE_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/filter_slice.lef
