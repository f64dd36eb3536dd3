# the tree is routed on M5, not at the platform's average clock wire
set_wire_rc -clock -layer M5

# the tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers, so their clock pins come off here and hang on the
# register tree's leaves after the build
set ::slice_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::slice_macros $inst
    [$inst findITerm clk] disconnect
  }
}
