# times in ps, loads in fF

set core_period 1052
set reg_period 10000
set scan_share 0.40

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan idle
# Synthesis and the layout flow read this file alone, with scan_en and test_mode free, so that
# the shift paths get hold repair as well. snoop_filter.func.sdc holds them for sign-off.
if {[info exists scan_held] && $scan_held} {
    # functional operation holds the shift enable low
    set_case_analysis 0 [get_ports scan_en]
    # functional operation holds test mode low
    set_case_analysis 0 [get_ports test_mode]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# root ports, south edge
set root_in [get_ports {rc*_req_valid rc*_req_data[*] rc*_cpl_credit}]
set_input_delay {*}$core -max 530 $root_in
set_input_delay {*}$core -min 0 $root_in
set root_out [get_ports {rc*_req_ready rc*_cpl_valid rc*_cpl_data[*]}]
set_output_delay {*}$core -max 530 $root_out
set_output_delay {*}$core -min 0 $root_out

# fabric, north edge
set fabric_in [get_ports {fab_in_valid fab_in_data[*] fab_snp_credit fab_snp_rsp_credit fab_mem_credit}]
set_input_delay {*}$core -max 420 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set fabric_out [get_ports {fab_in_ready fab_snp_valid fab_snp_data[*] fab_mem_valid fab_mem_data[*]}]
set_output_delay {*}$core -max 420 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# I/O cache, east edge
set cache_in [get_ports {ioc_binv_ready ioc_done_valid ioc_done_data[*]}]
set_input_delay {*}$core -max 470 $cache_in
set_input_delay {*}$core -min 0 $cache_in
set cache_out [get_ports {ioc_binv_valid ioc_binv_data[*]}]
set_output_delay {*}$core -max 470 $cache_out
set_output_delay {*}$core -min 0 $cache_out

# register port, west edge
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 5000 $register_in
set_input_delay {*}$reg -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 5000 $register_out
set_output_delay {*}$reg -min 0 $register_out

# test: chain 39 holds the register port's flops, every other chain core clock flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max [expr {$scan_share * $reg_period}] [get_ports {scan_in[39]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reg -max [expr {$scan_share * $reg_period}] [get_ports {scan_out[39]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[39]}]
set test_controls [get_ports {scan_en test_mode}]
if {[info exists scan_held] && $scan_held} {
    set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $test_controls
    set_input_delay {*}$core -min 0 $test_controls
} else {
    # The test controls are static and reach registers of both clocks, so where they are left
    # free they get the asynchronous inputs' bound instead of a core clock budget.
    set_max_delay $core_period -ignore_clock_latency -from $test_controls
    # static test controls have no hold relation to either clock
    set_false_path -hold -from $test_controls
}

# resets
# Both resets are asserted asynchronously and released through synchronizers, so each gets a
# bound of one core period instead of a port budget, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]
# same bound for the register port's reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between the two clocks
# Only the register bridge (request and done toggles, the held address, write and read words,
# the reset handshake) and the Gray-coded error counts cross. Each is bounded to one core
# period, so that a held word has settled before its toggle leaves the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the same bound from the core to the register port
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
