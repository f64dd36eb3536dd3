set block [ord::get_db_block]
set chains $::env(SLICE_SCAN_CHAINS)

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|ICG)} $master_name -> kind] } {
      set input [$inst findITerm [expr { $kind == "ICG" ? "CLK" : "A" }]]
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops of one stripe in a U: down the west half and up the east half,
# snaking across bands of 20 rows
proc order_stripe { flops } {
  set band [ord::microns_to_dbu 5.4]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set ordered {}
  foreach side {west east} part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr { $y / $band }]
      set step [expr { $side == "west" ? -$row : $row }]
      set across [expr { ($row % 2) ? -$x : $x }]
      lappend keyed [list $step $across $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the tie cell (and port buffer) that held a scan output at 0
proc remove_unloaded { net } {
  if { $net == "NULL" || [load_count $net] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# a buffer at the port, so that the port sees one known driver or load
proc port_buffer { bterm input output } {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_SCAN_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [$pin xMin] [expr { [[$block getCoreArea] yMax] - 2 * $row_height }]
  $buffer setPlacementStatus PLACED
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if { [string match "$::env(SLICE_SCAN_MASTER)*" [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
    dict set roots [clock_root [$inst findITerm CLK]] 1
  }
}
if { [dict size $roots] != 1 } {
  error "scan flops have [dict size $roots] clock roots ([dict keys $roots]), one expected"
}

# stripes of equal flop count, west to east, one chain each
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set first 0
set serial 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set order [order_stripe [lrange $flops $first $last]]
  set first [expr { $last + 1 }]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  port_buffer $scan_in [$scan_in getNet] $net

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_[incr serial]"]
      $output connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  set driver NULL
  if { $tied != "NULL" } {
    set driver [driver_of $tied]
  }
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    port_buffer $scan_out $net $port_net
  }
  remove_unloaded $tied
  puts "scan chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
