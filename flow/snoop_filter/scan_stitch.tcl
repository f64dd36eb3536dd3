# top scan chains
# The top's own chains take scan_in and scan_out from TOP_SCAN_FIRST_CHAIN on; the lower
# ones belong to the slices. Each clock gets chains in proportion to its flops, at least one,
# so that no chain mixes clocks, and each chain takes a stripe of its clock's flops from west
# to east, snaking across the band's rows.
set block [ord::get_db_block]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set chains $::env(TOP_SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == ""
         || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName] -> kind] } {
      return ""
    }
    set net [[$driver findITerm [expr {$kind == "ICG" ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# a buffer between a scan port and the chain
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [center [lindex [$bterm getBPins] 0]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# the tie cells that held an unstitched scan output at 0
proc remove_unloaded {net} {
  if { $net == "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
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

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    dict lappend by_clock [clock_root [$inst findITerm CLK]] [list $inst $x $y]
  }
}
if { [dict exists $by_clock ""] } {
  utl::error FLW 991 "[llength [dict get $by_clock {}]] scan flops have no clock port"
}

# chains per clock: one each, the rest by flop count
set total 0
dict for {clock flops} $by_clock {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $by_clock {
  set share [expr {max(1, int(round(($chains - [dict size $by_clock]) * \
    double([llength $flops]) / $total)) + 1)}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chains - $given}]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {20 * $row_height}]
set chain $first_chain
set serial 0
dict for {clock flops} $by_clock {
  set flops [lsort -integer -index 1 $flops]
  set count [dict get $shares $clock]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set last [expr {($part + 1) * [llength $flops] / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lindex $item 2
    }]
    set first [expr {$last + 1}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if { [$scan_in getNet] == "NULL" } {
      $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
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

    # A tie net can carry the port's name and feed other logic too. Once the port leaves
    # it, it is renamed, or the netlist would drive the port from the tie and the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if { $tied != "NULL" && [$tied getName] eq [$scan_out getName] } {
      $tied rename "scan_out_${chain}_tied"
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    port_buffer $scan_out $net $port_net
    remove_unloaded $tied
    utl::info FLW 992 "scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
}
global_connect
