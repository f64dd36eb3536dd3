source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# netlists
# The final netlist holds the logic alone. The LVS netlist keeps the supply pins and the
# taps, decaps and fillers, because the decaps hold devices that the chip's LVS counts.
if {$::env(HANDOFF_MODE) eq "func"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
}

# constraints of one mode, resolved against the routed clock tree
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_MODE_SDC)
