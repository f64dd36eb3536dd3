# endpoints that each exception may reach, by level and mode; the report flags any other
# endpoint, a startpoint outside "from", and a path inside one clock that has no proof

set scan_pins {*/SI */SE scan_out*}

set reset_func {
    to {*u_core_reset.stage1*/D *u_core_reset.u_pin_pass/B *u_reg_core.u_*_sync.stage*/RESETN
        *u_reg_side.u_done_sync.stage*/RESETN *u_reg_side.u_core_up_sync.stage*/RESETN *u_reg_side.u_echo_sync.stage*/RESETN}
    reason "asserted asynchronously and sampled only by its two-flop reset synchronizer and the synchronizer clears of both halves of the bridge, so it has no clock to be timed against"
    proof "case analysis on test_mode cuts the bypass; crossings item of the sign-off run, reset scheme"
}
set reg_reset_func {
    to {*u_reg_reset.stage1*/D *u_reg_reset.u_pin_pass/B *u_reg_side.u_*_sync.stage*/RESETN *u_reg_side.g_gray*.u_sync.stage*/RESETN
        *u_reg_core.u_reg_port_sync.stage1*/D}
    reason "asserted asynchronously and sampled only by its two-flop reset synchronizer, the bridge's synchronizer clears and the core half's two-flop synchronizer of the pin"
    proof "case analysis on test_mode cuts the bypass; crossings item of the sign-off run, reset scheme"
}
set reset_shift [list \
    to {*} not $scan_pins \
    reason "test mode passes the reset around its synchronizer to every register for scan capture, bounded to one core period" \
    proof "shift paths (SI, SE, scan_out) are outside it"]

set register_to_core {
    to {*u_reg_core.u_req_sync.stage1*/D *u_reg_core.u_reg_up_sync.stage1*/D *u_reg_core.u_echo_sync.stage1*/D
        *u_reg_core.rdata*/D *u_reg_core.alloc_en*/D *u_reg_core.way_disable*/D *u_reg_core.err_inject*/D
        *u_reg_core.log_valid_q*/D *u_reg_core.log_set_q*/D *u_reg_core.log_way_q*/D}
    from {*u_reg_side.req_toggle* *u_reg_side.reg_up* *u_reg_side.u_core_up_sync.stage2*
        *u_reg_side.req_write* *u_reg_side.req_addr* *u_reg_side.req_wdata*}
    reason "the bridge's request toggle and reset handshake into their synchronizers, and the held request words, sampled only after the synchronized toggle"
    proof "asynchronous clocks; crossings item of the sign-off run, synchroniser and qualified schemes"
}
set core_to_register {
    to {*u_reg_side.u_done_sync.stage1*/D *u_reg_side.u_core_up_sync.stage1*/D *u_reg_side.u_echo_sync.stage1*/D
        *u_reg_side.g_gray*.u_sync.stage1*/D *u_reg_side.reg_rdata*/D}
    from {*u_reg_core.done_toggle* *u_reg_core.core_up* *u_reg_core.u_reg_up_sync.stage2*
        *u_reg_core.perr_gray* *u_reg_core.rdata*}
    reason "the done toggle, reset handshake and Gray-coded error counts into their synchronizers, and the held read word, sampled only after the synchronized toggle"
    proof "asynchronous clocks; crossings item of the sign-off run, synchroniser and qualified schemes"
}

set exception_scope [dict create]

dict set exception_scope filter_slice func [list \
    {set_case_analysis 0 \[scan_en\]} [list to {*/SE} \
        reason "functional operation holds the shift enable low, so only the scan flops' enable pins lose their checks" \
        proof "equivalence and the rtl item with scan_en at 0"] \
    {set_case_analysis 0 \[test_mode\]} [list to {} \
        reason "test_mode is unread in the slice, so holding it low changes no check" proof ""] \
]

dict set exception_scope filter_slice shift [list \
    {set_case_analysis 1 \[scan_en\]} [list to {*/SE} \
        reason "shift holds the enable high, so only the scan flops' enable pins lose their checks, and the clock gates stay open" \
        proof "scan-shift check of the placed slice"] \
    {set_case_analysis 1 \[test_mode\]} [list to {} \
        reason "test_mode is unread in the slice, so holding it high changes no check" proof ""] \
]

dict set exception_scope snoop_filter func [list \
    {set_case_analysis 0 \[scan_en\]} [list to {*/SE u_slice*/scan_en} \
        reason "functional operation holds the shift enable low, so only the scan flops' and clock gates' enable pins lose their checks" \
        proof "equivalence with scan_en at 0"] \
    {set_case_analysis 0 \[test_mode\]} [list to {} \
        reason "functional operation holds test mode low, which blocks both reset bypasses" \
        proof "reset rows of this mode reach only the synchronizers"] \
    {set_max_delay * -from \[core_rst_n\]} $reset_func \
    {set_false_path -hold -from \[core_rst_n\]} $reset_func \
    {set_max_delay * -from \[reg_rst_n\]} $reg_reset_func \
    {set_false_path -hold -from \[reg_rst_n\]} $reg_reset_func \
    {set_max_delay * -from \[clock:reg_clk\] -to \[clock:core_clk\]} $register_to_core \
    {set_false_path -hold -from \[clock:reg_clk\] -to \[clock:core_clk\]} $register_to_core \
    {set_max_delay * -from \[clock:core_clk\] -to \[clock:reg_clk\]} $core_to_register \
    {set_false_path -hold -from \[clock:core_clk\] -to \[clock:reg_clk\]} $core_to_register \
]

dict set exception_scope snoop_filter shift [list \
    {set_case_analysis 1 \[scan_en\]} [list to {*/SE u_slice*/scan_en} \
        reason "shift holds the enable high, so only the scan flops' enable pins lose their checks, and the clock gates stay open" \
        proof "scan-shift check of the top"] \
    {set_case_analysis 1 \[test_mode\]} [list to {u_slice*/core_rst_n} \
        reason "test mode hands the reset pin around its synchronizer, so the slices' reset pins are timed from the port by the reset bound" \
        proof "reset rows of this mode"] \
    {set_max_delay * -from \[core_rst_n\]} $reset_shift \
    {set_false_path -hold -from \[core_rst_n\]} $reset_shift \
    {set_max_delay * -from \[reg_rst_n\]} $reset_shift \
    {set_false_path -hold -from \[reg_rst_n\]} $reset_shift \
    {set_max_delay * -from \[clock:reg_clk\] -to \[clock:core_clk\]} $register_to_core \
    {set_false_path -hold -from \[clock:reg_clk\] -to \[clock:core_clk\]} $register_to_core \
    {set_max_delay * -from \[clock:core_clk\] -to \[clock:reg_clk\]} $core_to_register \
    {set_false_path -hold -from \[clock:core_clk\] -to \[clock:reg_clk\]} $core_to_register \
]
