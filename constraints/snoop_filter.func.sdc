# functional mode: the layout's constraints with scan held idle
set scan_held 1
source constraints/snoop_filter.sdc
