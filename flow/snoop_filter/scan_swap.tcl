# scan flops
# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold voltage. Both give QN, so the
# function is kept and the chains invert from flop to flop. The synchronizers' flops have
# an asynchronous reset, which no scan flop has, and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::info FLW 990 "scan swap: $swapped flops"
