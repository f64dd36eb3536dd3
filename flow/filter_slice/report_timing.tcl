source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_$::env(SLICE_CORNER).rpt
report_units > $report
report_clock_properties >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# clock gate enables and the macros' read paths
set gates [get_cells -filter "ref_name =~ ICG*"]
report_checks -path_delay max -to [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] \
  -group_path_count 5 -format end >> $report
set macros [get_cells -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -from $macros -group_path_count 5 -format end >> $report
report_checks -path_delay max -to $macros -group_path_count 5 -format end >> $report
puts "placed timing at $::env(SLICE_CORNER): $report"
report_worst_slack -max
report_tns
report_worst_slack -min
