# times in ps, loads in fF

set period 10000
set outside_max [expr {0.40 * $period}]

# core clock, shifting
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

# scan shift
# shift mode holds the shift enable high
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test mode high
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port at the tester's share of the period
set_input_delay {*}$outside -max $outside_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
