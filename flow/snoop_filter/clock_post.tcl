source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance

# top registers to the slices' mean insertion
# Each column's root is delayed by buffers while that brings its registers' mean arrival
# nearer to the slices' mean: the clock pin's arrival plus the view's clock tree path.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set target [slice_mean_arrival]
foreach column {0 1 2 3} {
  set added 0
  set mean [column_mean_arrival $column]
  while { $added < 16 && $mean < $target } {
    delay_root $column $delay_master
    estimate_parasitics -placement
    set later [column_mean_arrival $column]
    if { $later - $target > $target - $mean } {
      remove_delay $column
      estimate_parasitics -placement
      break
    }
    incr added
    set mean $later
  }
  utl::info FLW 975 [format "column %d: %d delay buffers, registers at %.1f ps, slices at %.1f ps" \
    $column $added $mean $target]
}
report_clock_balance

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# input hold margin
# Sign-off launches an input at its reference register's early clock, derated and without
# reconvergence credit, which at FF lies about 30 ps before what this repair sees: the routed top
# read the root port inputs 31 ps below this repair's estimate. The inputs get 35 ps more hold
# margin here. Their setup at SS had 50 to 60 ps to spare. The core clock's scan inputs get the
# same margin, since sign-off launches them in the same way: one of them missed hold at FF by
# 0.2 ps on a layout repaired without it.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min -35 [get_ports {rc*_req_valid rc*_req_data[*] rc*_cpl_credit \
  fab_in_valid fab_in_data[*] fab_snp_credit fab_snp_rsp_credit fab_mem_credit \
  ioc_binv_ready ioc_done_valid ioc_done_data[*]}]
for {set chain 0} {$chain < 39} {incr chain} {
  set_input_delay {*}$core -min -35 [get_ports "scan_in\[$chain\]"]
}
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
