# a buffer at every port that switches
# Repair takes out port buffers that cost slack, which leaves the port's net on logic.
# Each data port without a buffer of its own gets one here, and every port buffer is held
# by dont_touch through the later repairs.
set port_buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
set clock_ports [list core_clk reg_clk]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" || [lsearch -exact $clock_ports $name] >= 0
       || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if { [llength $cells] == 0 || [string match TIE* [lindex $cells 0]] } {
    continue
  }
  if { [llength $cells] == 1 && [string match BUF* [lindex $cells 0]] } {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    continue
  }
  if { [$bterm getIoType] == "OUTPUT" && [llength $cells] != 1 } {
    utl::warn FLW 980 "output $name has [llength $cells] cells on its net, left as it is"
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ base
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$base -net_name port_net_$base]
  set_dont_touch $buffer
  utl::info FLW 981 "port $name buffered by [get_full_name $buffer]"
}
