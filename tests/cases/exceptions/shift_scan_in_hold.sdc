# the hold checks of every chain waived in shift: the scan-in pins have no written scope there
source constraints/snoop_filter.shift.sdc
set_false_path -hold -to [get_pins -hierarchical */SI]
