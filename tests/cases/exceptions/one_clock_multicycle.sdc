# a multicycle path inside the core clock with no proof: the register words into the slices
source constraints/snoop_filter.func.sdc
# configuration words are quasi-static
set_multicycle_path 2 -setup -from [get_pins {u_reg_core.way_disable*/QN}]
