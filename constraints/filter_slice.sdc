# times in ps, loads in fF

# port budget of the slice
# Every port is registered inside the slice and again beside it in the top's band. Of the
# 1052 ps period, 631 ps (60%) are given to the outside: the top register's clock to output,
# the band's wire and repeaters to the slice edge, and the skew between the top's tree and the
# slice's. The slice keeps 421 ps, less the 35 ps of uncertainty, for its pin buffer, the wire to
# its input register and that register's setup, and the same for an output register's clock to
# output and its wire to the pin. At 1176 ps the split was the same 60% (700 ps). Release 1.1's
# layouts timed at 1052 ps: the slice's longest input path (req_valid to the request register's
# enable) took 338 ps inside, and no path from the top into a slice missed in flat timing, so
# the share is kept. The fastest outside path may be 0 ps, so hold is closed here.
set period 1052
set outside_max 631
set scan_share 0.40

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have only a typical view, so they carry twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan idle
# Synthesis and the layout flow read this file alone, with scan_en and test_mode free, so that
# the shift paths get hold repair as well. filter_slice.func.sdc holds them for sign-off.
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
set outside [at_mean_arrival core_clk]

# lookups from the crossbar
set lookup_in [get_ports {req_valid req_data[*] fsnp_valid fsnp_data[*]}]
set_input_delay {*}$outside -max $outside_max $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set lookup_out [get_ports {req_credit fsnp_credit}]
set_output_delay {*}$outside -max $outside_max $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# snoop-dones and I/O cache dones
set done_in [get_ports {sdone_valid sdone_entry[*] idone_valid idone_entry[*]}]
set_input_delay {*}$outside -max $outside_max $done_in
set_input_delay {*}$outside -min 0 $done_in

# outputs to the top's arbiters
set message_out [get_ports {snp_valid snp_data[*] ans_valid ans_data[*] binv_valid binv_data[*] cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max $outside_max $message_out
set_output_delay {*}$outside -min 0 $message_out
set credit_in [get_ports {snp_credit ans_credit binv_credit cpl_credit}]
set_input_delay {*}$outside -max $outside_max $credit_in
set_input_delay {*}$outside -min 0 $credit_in

# registers and error log
set config_in [get_ports {cfg_alloc_en cfg_way_disable[*] cfg_err_inject}]
set_input_delay {*}$outside -max $outside_max $config_in
set_input_delay {*}$outside -min 0 $config_in
set status_out [get_ports {err_inject_used init_done perr_valid perr_set[*] perr_way[*]}]
set_output_delay {*}$outside -max $outside_max $status_out
set_output_delay {*}$outside -min 0 $status_out

# reset, synchronized in the top
set_input_delay {*}$outside -max $outside_max [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_share * $period}] $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
