set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded { name } {
  foreach pattern $::env(SLICE_SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both give QN,
# so the function is kept and the chains invert from flop to flop.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF)} $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [excluded $name]
       || ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> size vt] } {
    lappend kept "$name $master_name"
    continue
  }
  set scan_master [$db findMaster "$::env(SLICE_SCAN_MASTER)x${size}_ASAP7_75t_$vt"]
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# new instances miss the grid's supply rules until connected again
global_connect

puts "scan swap: $swapped flops to $::env(SLICE_SCAN_MASTER), [llength $kept] kept"
foreach item $kept {
  puts "  kept $item"
}
