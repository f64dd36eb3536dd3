source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# wires as the stage knows them
switch $::env(SLICE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(SLICE_STAGE)_stage.spef
    read_spef $::env(RESULTS_DIR)/$::env(SLICE_STAGE)_stage.spef
  }
}

set report $::env(REPORTS_DIR)/$::env(SLICE_STAGE)_stage.rpt
set out [open $report w]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts $out [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $setup $setup_tns $hold $hold_tns]
}
close $out

# insertion at the slow corner, late, from the slice's clock pin
proc spread { pins } {
  set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [format "%d pins, %.1f to %.1f ps, mean %.1f ps" [llength $values] \
    [lindex $values 0] [lindex $values end] [expr { $sum / [llength $values] }]]
}
set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "is_clock == 1"]
set macros [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set out [open $report a]
puts $out "insertion, registers: [spread $registers]"
puts $out "insertion, SRAMs: [spread $macros]"
close $out

# clock tree at each corner
foreach corner {slow fast} {
  report_clock_skew -corner $corner >> $report
  report_clock_latency -corner $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec cat $report]
