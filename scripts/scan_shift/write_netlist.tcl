read_db $::env(SCAN_LAYOUT)
write_verilog $::env(SCAN_NETLIST)
