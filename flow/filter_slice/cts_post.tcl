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

# each SRAM on the nearest leaf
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
  $clock_pin connect $nearest
  puts "[$inst getName] clocked from [$nearest getName], [ord::dbu_to_microns $best] um away"
}

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
