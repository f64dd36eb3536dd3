source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# a trial global route of the placed slice, not saved
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
