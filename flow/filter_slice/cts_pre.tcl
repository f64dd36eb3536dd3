# the tree is routed on M5, not at the platform's average clock wire
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off here and hung on
# the register tree's leaves after the build.
set ::slice_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set clock_pin [$inst findITerm clk]
    lappend ::slice_macro_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}
