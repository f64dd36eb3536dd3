# times in ps, loads in fF

set period 10000
set outside_max [expr {0.40 * $period}]
set bound 1052

# clocks, shifting
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift
# shift mode holds the shift enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test mode high
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# core clock ports at the tester's share of the period
set core_in [get_ports {rc*_req_valid rc*_req_data[*] rc*_cpl_credit fab_in_valid fab_in_data[*] fab_snp_credit fab_snp_rsp_credit fab_mem_credit ioc_binv_ready ioc_done_valid ioc_done_data[*] scan_en test_mode}]
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max $outside_max $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {rc*_req_ready rc*_cpl_valid rc*_cpl_data[*] fab_in_ready fab_snp_valid fab_snp_data[*] fab_mem_valid fab_mem_data[*] ioc_binv_valid ioc_binv_data[*]}]
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core -max $outside_max $core_out
set_output_delay {*}$core -min 0 $core_out

# register port, with chain 39 of the register port's flops
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[39]}]
set_input_delay {*}$reg -max $outside_max $register_in
set_input_delay {*}$reg -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set_output_delay {*}$reg -max $outside_max $register_out
set_output_delay {*}$reg -min 0 $register_out

# resets
# In test mode both resets pass their synchronizers and reach the registers straight, so each
# keeps the functional bound of one core period instead of a port budget, and no hold check.
set_max_delay $bound -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]
# same bound for the register port's reset
set_max_delay $bound -ignore_clock_latency -from [get_ports reg_rst_n]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between the two clocks
# No chain mixes the clocks, so only the register bridge and the Gray-coded error counts cross,
# and they keep the functional bound of one core period.
set_max_delay $bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the same bound from the core to the register port
set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
