proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# true when a clock net reaches the port through buffers alone
proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# register-tree leaves: nets from a clock buffer straight to flops, not
# behind a clock gate
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "$::env(SLICE_SCAN_MASTER)*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![dict exists $leaves $net]
         && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [ungated $net] } {
      dict set leaves $net [pin_center $iterm]
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# input of the nearest leaf buffer, so that it is clocked with the registers
# and not at the far end of a leaf's wire. The buffer is the tree's largest,
# because an SRAM clock pin loads about 25 fF.
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set block [ord::get_db_block]
set serial 0
foreach inst $::slice_macros {
  set clock_pin [$inst findITerm clk]
  lassign [pin_center $clock_pin] x y
  set nearest ""
  set best 0
  dict for {net at} $leaves {
    set distance [expr { abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$nearest getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set name "sram_clock_[incr serial]"
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set outward [ord::microns_to_dbu [expr { [$inst getOrient] in {MY R180} ? 3.0 : -3.0 }]]
  $buffer setLocation [expr { $x + $outward }] $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked by [$buffer getName] from [[[$leaf_buffer findITerm A] getNet] getName],\
    beside leaf [$leaf_buffer getName] [ord::dbu_to_microns $best] um away"
}
global_connect

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
