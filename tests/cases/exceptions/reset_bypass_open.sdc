# test mode left free in functional mode: the reset bypass opens and the reset bound reaches
# every register behind the synchronizer
source constraints/snoop_filter.func.sdc
unset_case_analysis [get_ports test_mode]
